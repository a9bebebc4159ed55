T1: release 1.2 timed at speed grade 1125
==========================================

Release 1.2's layout (L20, the clean build of commit ``2e6acf8``) was timed
with the constraints of speed grade 1125, which put rate A at 888.9 ps with
26.7 ps of setup uncertainty, the die ports at 400 ps and the clock
controller handshake at 444.5 ps. ``make path-classes`` grouped the failing
setup endpoints of each mode at SS by path class, once on the routed and
extracted database and once on the placed database of the same build
(placement parasitics, ideal clocks). Rate B and scan shift keep their
periods and have no failing endpoint in either.

Rate A, routed database, 132 endpoints below 0 ps, worst -36.7 ps, total
-1,528.5 ps::

    class arbiter and credit loop    endpoints    67  worst   -30.8 ps  g_bank[3].u_bank.queue[6][9] -> u_arbiter.word[52]
      launch clk_core latency 295.4, capture clk_core latency 255.8, clock uncertainty -26.7, clock reconvergence pessimism 25.7, library setup time -24.4
    class counter                    endpoints    58  worst   -36.7 ps  u_regs.bank_counter[131] -> u_regs.bank_counter[159]
      launch clk_core latency 296.0, capture clk_core latency 253.7, clock uncertainty -26.7, clock reconvergence pessimism 32.8, library setup time -14.3
    class crossbar                   endpoints     7  worst   -21.7 ps  g_port[0].u_ingress.skid_count[1] -> g_bank[1].u_bank.b0_partial[7]
      launch clk_core latency 298.8, capture clk_core latency 254.7, clock uncertainty -26.7, clock reconvergence pessimism 19.1, library setup time -12.8

Rate A, placed database, 30 endpoints below 0 ps, worst -51.9 ps::

    class arbiter and credit loop    endpoints     4  worst   -11.0 ps  g_bank[1].u_bank.queue_head[2] -> g_port[4].u_ingress.write_slot[1]
    class counter                    endpoints    25  worst   -51.9 ps  u_regs.bank_counter[387] -> u_regs.bank_counter[415]
    class crossbar                   endpoints     1  worst    -0.8 ps  g_port[0].u_ingress.read_slot[1] -> u_dirty.lane_data[232]

No SRAM read or write path, die port or handshake path, clock-gate enable
or scan shift path fails in any mode. The classes follow the register names
(``scripts/path_classes.tcl``): the arbiter and credit loop class holds the
egress arbiter's word and pointer registers and the ingress slot and ready
registers, which the bank queues steer.

Causes
------

Counters. The register block's 32-bit event counters (``bank_counter``,
16 of them) and the ``dropped`` accumulator were synthesized as a carry
ripple through 20 OR stages behind the counter flop, 750 ps of logic at SS.
They fail by 52 ps with ideal clocks, so the cause is logic depth, not
distance or the clock.

Arbiter and credit loops. The egress arbiter picks a bank's queue head and
loads the record word through about 20 cells, and the ingress slot
registers depend on the bank queue heads across the block. Both fail only
after routing, by up to 31 ps, and pass at placement but for 11 ps on the
slot registers, so the loss is in wire and buffering as much as depth.

Crossbar. Seven endpoints from the ingress skid counters into the bank
partial registers fail by up to 22 ps after routing and pass at placement.

Clock terms. Launch insertion is 295 to 301 ps and capture 251 to 256 ps at
SS, because the 5% derates move the two apart by about 45 ps, of which the
common path's pessimism removal gives back 19 to 33 ps. The clock terms
therefore cost each class 10 to 25 ps, about the same in every class, and
do not decide which class fails.

Fixes
-----

Every class is set by a netlist that was built and repaired for 1,000 ps.
The next layouts are synthesized and repaired at the grade's period (the
flow's constraints name grade 1125), and the counters are written so that
each byte steps on a wide AND of the bits below it (*L21*). The results are
in *L21*.
