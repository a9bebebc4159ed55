Bistre-SC specification
=======================

Bistre-SC is the socket snoop combiner of a chiplet server's I/O die. The
I/O die carries four of them, one for each address-interleaved home slice.
For every snoop that the global home sends to the compute dies, each die
answers with a partial response, and the owner of a dirty line adds the
line. Bistre-SC merges the partials of a snoop into one record and, when all
expected dies have answered, sends one summary and any line to the home.

The block is built in ASAP7 as one flat hardened level, ``bistre_sc``, with
a core clock of 1.0 GHz (rate A) or 750 MHz (rate B) and an egress link
clock of 1.125 GHz. Its ports, formats, registers and protocol rules are
given in *Bistre-SC interface*. This document gives the design behind them.

Function
--------

Eight die ports bring 128-bit flits. Each port registers its flit at the
pin and holds it in a short skid buffer. The head of each port is decoded:
a partial is offered to the allocator, a configuration packet on port 0
goes to the register block, and other headers are dropped and counted. A
partial with a line first takes a line pointer from the dirty-buffer free
list, and its four data beats follow it out of the port into the dirty
buffer.

The allocator gives each of the four record banks one partial a cycle,
round-robin among the ports whose head targets that bank. Bank b serves the
snoop IDs whose bits 1:0 equal b, and bits 8:2 index its 128 records, so
four partials to four banks pass in one cycle. Each bank merges partials
into its record SRAM in a read-merge-write pipeline and queues a summary
when a record is complete.

The egress arbiter takes one summary a cycle from the heads of the four
completion queues and the register block's read responses, reads the line
of a summary that has one from the dirty buffer, and writes the words into
a two-clock FIFO. The FIFO's read side sends one word for each credit that
the home returns.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - instances
   * - die port ingress and skid buffer
     - ``die_ingress``
     - 8
   * - allocator and partial crossbar
     - ``partial_xbar``
     - 1
   * - record bank with completion queue
     - ``record_bank``
     - 4
   * - dirty buffer lanes and free list
     - ``dirty_buffer``
     - 1
   * - egress arbiter
     - ``egress_arbiter``
     - 1
   * - egress FIFO and credit counter
     - ``egress_fifo``
     - 1
   * - registers and counters
     - ``config_regs``
     - 1
   * - rate switch sequencer
     - ``rate_sequencer``
     - 1
   * - rate mux and clock gates
     - ``clock_rate_mux``
     - 1
   * - reset synchronizers
     - ``reset_ctrl``
     - 1

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organisation
   * - records
     - ``fakeregfile_128x64``
     - 4
     - one bank each, 128 records of 64 bits, one read and one write port
   * - dirty lines
     - ``fakeram_256x64``
     - 4
     - two 128-bit lanes of two macros, single port
   * - egress FIFO
     - ``fakeregfile_64x64``
     - 4
     - 64 words of 256 bits, written on ``clk_core``, read on ``clk_xs``

The sizes follow from the protocol. 512 records cover the 9-bit snoop ID.
128 lines of 64 bytes are 8 KiB, which four 256x64 macros hold at 2 KiB
each. Lane 0 (macros 0 and 1) holds beats 0 and 2 of every line and lane 1
(macros 2 and 3) beats 1 and 3, at row {pointer, beat bit 1}. A beat write
uses one lane, so two beats of different lines can be written in one cycle,
and an egress read of both lanes at one row gives a 256-bit half line. The
egress FIFO has 64 words, the depth of the home's buffer. The arbiter starts
a record only when four words were free after the previous cycle's write, so
that a three-word record always fits, and the FIFO can fill all 64 words. It
fills only while the home withholds credits. The SRAM views are the
platform's abstract models with typical timing only, so every figure that
depends on them is an estimate.

Record layout
-------------

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - status (idle, open, done)
     - 2
   * - epoch
     - 4
   * - requester
     - 16
   * - expected mask, received mask
     - 8 + 8
   * - merged state
     - 3
   * - line pointer, line valid
     - 7 + 1
   * - unused, written as zero
     - 15

Bank pipeline
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - edge (no contention)
     - work
   * - I0
     - 1
     - the header is registered at the pin
   * - B0
     - 2
     - allocator grant, bank input register, SRAM read address
   * - R
     - 3
     - the SRAM captures the read address
   * - B1
     - 4
     - the record is captured, with forwarding from the B2 and W registers
   * - B2
     - 5
     - merge into the B2 register, with forwarding from itself; completion
       queue write
   * - W
     - 6
     - the B2 register is written to the SRAM; the W register keeps it

The merge is a one-cycle loop. The B2 register, the index compare with the
partial in B1, the select between the forwarded and the captured record,
the mask update, the state merge and the completion detect lie between the
B2 register's output and its input. Back-to-back partials to one record
find the newest record as follows.

.. list-table::
   :header-rows: 1

   * - spacing (cycles)
     - newest copy taken from
   * - 1
     - the B2 register, forwarded into the merge
   * - 2
     - the B2 register, captured into B1 (written to the SRAM at the next
       edge)
   * - 3
     - the W register, captured into B1 (the SRAM read of that address at
       the write edge is undefined)
   * - 4 or more
     - the SRAM

Nothing stalls inside the pipeline, so a partial that enters B0 leaves W
four cycles later. A bank takes a partial only when its completion queue has
room for that partial and for every partial in B0, R and B1, crediting an
entry that leaves in the same cycle. After a core reset every bank writes
idle records to its 128 addresses before the die ports open, which takes
128 cycles.

Line pointers
-------------

A pointer is allocated at the port head, carried with the header, and ends
in one of three ways: the record keeps it and it leaves with the summary,
which frees it after the second half is written to the FIFO; the bank
releases it (repeat, stale, protocol error, second line, or a reopened open
record); or an egress reset drops the summary that carries it. A released
pointer returns to the free list only once its line-whole bit is set,
which the write of beat 3 does, so no line is read or reused half written.

At most 20 pointers are held by headers that no bank has judged yet: one at
each port head or draining its beats (8), and three in each bank's pipeline
(B0, R and B1, 12). Every other held pointer belongs to an open record of
the current epoch or to a summary not yet sent. With the home's limit of
108 line-capable snoops outstanding, 108 + 20 = 128, so the free list is
never empty while a partial that is needed for progress waits. The bound
is part of the interface.

Latency and throughput
----------------------

Without contention the last partial's header is registered at I0 on edge 1,
reaches B0 on edge 2 and B2 on edge 5, which also writes the completion
queue. The arbiter's summary register takes it on edge 6, and the summary
is written into the egress FIFO on edge 7, two cycles inside the budget of
nine. A line header waits one cycle at the port head for its pointer, and
each beat passes a lane register before its SRAM write, because the lanes
lie about 100 um from the ports. The line-whole bit is therefore set two
cycles after beat 3 leaves the port, and the summary and the two halves
follow on the next three edges. The interface states the bound for a line
record from its last beat. The testbench's latency run measured at most
9.55 ns from a dataless record's last header to its summary at the egress
port, and 10.38 ns from a line's last beat, against a bound of 13.44 ns
(nine core cycles and five ``clk_xs`` cycles, rate A).

Each bank takes one partial a cycle, so four banks give 4,000 partials per
thousand cycles when the traffic spreads across banks. The egress arbiter
writes one summary word a cycle, 1,000 dataless summaries per thousand
cycles. The read side runs at 1.125 GHz and sends one word a cycle when
credits allow, which is 1.125 words per core cycle at rate A and 1.5 at
rate B, so the FIFO does not limit a stream of dataless summaries.

Registers
---------

The register block takes configuration packets from the head of port 0, and
the drop events of the ports and the repeat, stale, freed and protocol
events of the banks. Every access waits one cycle in a request register. A
write takes effect at the end of the cycle after it is accepted, and a read
takes the values of that cycle, after every earlier write and counted event
and before any later write. Read responses wait in a two-entry queue for the
egress arbiter, and a read is accepted only when the queue has room for it
and for a read still in the request register. Each event is registered once
before it is counted, and ``DROPPED`` adds the drops of all eight ports in
one cycle. The registers are given in *Bistre-SC interface*, section
Registers.

``DROP_PORTS`` (0x50) was added in release 1.4. Its eight flags take the
ports' drop signals without the event register, and a flag is therefore set
one cycle before ``DROPPED`` counts the drop. A write clears the flags of its
set bits at the end of its access cycle, and a drop in that cycle keeps its
flag set. The flags are scan flops on the chains like every other
functional flop. Release 1.3 has no register at 0x50. The address reads as
zero there and ignores writes, as every unmapped address does.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - setup uncertainty (ps)
     - source
   * - ``clk_a``
     - 1.000
     - 30
     - port, PLL output A
   * - ``clk_b``
     - 1.3333
     - 40
     - port, PLL output B, asynchronous to ``clk_a``
   * - ``clk_core``
     - that of ``clk_a`` or ``clk_b``
     -
     - rate mux output
   * - ``clk_xs``
     - 0.8889
     - 26.7
     - port, asynchronous to both
   * - ``clk_scan``
     - 10.0
     - 300
     - port, test controller

The table gives the base grade. The same layout is also signed off at speed
grade 1125, for dies whose links run 12.5% faster, where rate A runs at
1.125 GHz. Every other clock, and rate B, is the base grade's.

.. list-table:: Speed grades
   :header-rows: 1

   * - figure
     - base grade
     - grade 1125
   * - ``clk_a`` and ``clk_core`` in rate A, period
     - 1.000 ns
     - 0.8889 ns
   * - setup uncertainty in rate A
     - 30 ps
     - 26.7 ps
   * - die ports in rate A, input and output delay (45%)
     - 450 ps
     - 400 ps
   * - clock controller handshake in rate A (50%)
     - 500 ps
     - 444.45 ps
   * - shortest ``clk_core`` phase in rate A
     - 500 ps
     - 444 ps
   * - constraints of each mode
     - ``constraints/MODE.sdc``
     - ``constraints/MODE_g1125.sdc``
   * - sign-off configuration
     - ``signoff/bistre_sc.toml``
     - ``signoff/bistre_sc_g1125.toml``

Each mode's constraints take rate A's period and uncertainty from a grade
file (``constraints/grade_base.sdc`` or ``grade_1125.sdc``), and the port
budgets follow as shares of the period. The layout flow closes grade 1125,
and the base grade has 111 ps more in rate A.

Hold uncertainty is 8 ps on every clock. The rate mux has three clock gates
(``clk_a``, ``clk_b``, ``clk_scan``) and two SLVT OR cells, all instantiated
in the wrapper's source, the gates as LVT cells. ``u_or_b_scan`` (OR2x2) joins the
``clk_b`` and ``clk_scan`` gates, and the output OR ``u_or`` (OR2x6) takes
that result on one input and the ``clk_a`` gate alone on the other, and
drives ``clk_core``. Each rate gate's enable passes two flops of its own
clock, and a side enables only after the other side's enable has fallen, as
seen through its own two flops. The output therefore stays low between the
last pulse of one clock and the first of the other, and every pulse is a
whole high phase of its source, at least 500 ps. The scan gate passes
``clk_scan`` when ``scan_mode`` is high, while both rate gates are held off.
``clk_xs`` has the same structure with two gates (``clk_xs`` and
``clk_scan``) into one OR (``u_or_xs``), which the layout flow makes an
OR2x6 LVT. Every clock-gate enable comes from a flop, so no case analysis
holds an enable constant.

The layout keeps ``clk_core``'s two ORs as the source gives them, because
the SLVT cells have the closest rise and fall delays, and keeps them and the
gates from later sizing. ``clk_a`` passes one two-input OR alone, so its
falling edge meets a two-high PMOS stack. The plan had a single three-input
OR, which release 1.0 built as an OR3x4 LVT. Its three-high stack fell about
31 ps slower than it rose, and the rate switch on the routed layout measured
a ``clk_core`` low phase of 466 ps at SS and 483 ps at FF at the mux output
(release 1.0, layout L13). Release 1.1 replaced that OR by the present two
cells as an ECO on L13's database (*ECO1* in *Bistre-SC runs*), and since
release 1.2 the RTL holds them. This is a change to the RTL after its
freeze, made because the layout showed the rate mux to miss its pulse limit.
The layout builds the core tree of f buffers, whose rise and fall delays lie
closer together at SS than those of the plain buffers. It takes the
``clk_a`` gate at RVT, whose output rises later than it falls, against the
OR cell, whose output falls behind its rise, and ``clk_a``'s root buffer at
RVT, which falls less behind its rise than the SLVT root cells of the other
clocks (*Bistre-SC clock tree*, section Structure). On layout L27 the
shortest phase at the mux output is 499 ps at SS and 498 ps at FF at the
base grade, against 500 ps, and 443 ps at SS and 442 ps at FF at grade 1125,
against 444 ps, and 496 ps and 439 ps at the leaf at SS (``make
own-checks`` on L27). The rate switch on the routed layout therefore still
fails, although no switch shortens a phase
(*Bistre-SC project checks*, section Rate switch on the routed layout).

One clock tree is built below each output OR gate. Both rates share every
buffer of the core tree, so its skew is the same in both rates, and only the
path from the clock pin to the output OR gate differs. Every SRAM clock pin
hangs on the register tree. The insertion target is 320 ps from the clock
pin, 30 ps inside the 350 ps limit, and the ``clk_xs`` tree is built to the
core tree's insertion so that skew also holds in scan shift, where
``clk_scan`` drives both trees.

The rate sequencer follows the four-phase exchange of the interface. While
``clk_core`` is stopped for a switch (about two cycles of each clock), no
die port can transfer, because the readies fell before the select changed.

A core reset may arrive at any step of the exchange, and the block then
abandons it. The reset clears the ``clk_b`` enable flops at once, and the
``clk_b`` gate closes at the end of the high phase in progress. The ``clk_a``
side requests its clock whatever the select, and its gate opens at the third
``clk_a`` edge after it has seen the ``clk_b`` enable low. ``clk_core``
therefore ends on ``clk_a`` at every step, with whole phases only, and the
sequencer returns to rate A at its first ``clk_core`` edges in reset.

.. list-table:: Core reset during a rate switch
   :header-rows: 1

   * - step when ``rst_core_n`` falls
     - ``clk_core`` at that time
     - ``clk_core`` in and after the reset
   * - request seen, readies falling
     - old rate clock
     - ``clk_a``, after a stop of two to three ``clk_a`` cycles where
       ``clk_core`` was on ``clk_b``
   * - select changed, old gate still open
     - old rate clock
     - as in the first row
   * - both gates closed
     - stopped
     - ``clk_a`` from the third ``clk_a`` edge
   * - new gate open, ``ccu_rate_ack`` unchanged
     - new rate clock
     - as in the first row
   * - ``ccu_rate_ack`` changed, fabric not yet moved
     - new rate clock
     - as in the first row
   * - ``ccu_fabric_rate`` changed, readies still low
     - new rate clock
     - as in the first row

The readies are low from the assertion, ``ccu_rate_ack`` is low after the
first ``clk_core`` edges of the reset, and the block starts as after any core
reset. The clock controller must treat the exchange as ended: while
``die_reset`` is high it moves the fabric to ``clk_a`` and sets
``ccu_fabric_rate`` low, whichever step it had reached. It may set
``ccu_rate_req`` to either rate. If it names rate B, the block switches after
the reset by the normal exchange, and the readies rise only once the three
signals agree. After the reset the readies rise on ``clk_a``, and each port
takes a flit in the first cycle in which its ready is high.

``scan_mode`` changes only with both resets asserted. When it rises, the
last pulse of each rate gate starts at the second edge of its own clock, the
``clk_xs`` gate closes at once, and the scan gates pass ``clk_scan`` only from
its third rising edge. Both trees therefore stay low between the last rate
pulse and the first scan pulse, whether ``clk_scan`` runs or not. When
``scan_mode`` falls, the scan gates' enables clear at once, but each gate's
latch holds a pulse in progress to its end, up to 5 ns. ``clk_scan`` must
therefore be held low before ``scan_mode`` falls, or that pulse can meet the
first ``clk_a`` or ``clk_xs`` pulse and leave a short phase on either tree.

.. list-table:: Changes of ``scan_mode``
   :header-rows: 1

   * - change
     - test controller
     - clocks
     - state
   * - ``scan_mode`` rises
     - asserts ``rst_core_n`` and ``rst_xs_n`` first, so that the readies and
       ``egr_valid`` are low
     - the running rate clock (``clk_a`` in a core reset) stops after its
       second edge and ``clk_xs`` at once, and both trees follow ``clk_scan``
       from its third rising edge
     - held, then replaced by shift data
   * - ``scan_mode`` falls
     - holds ``clk_scan`` low, keeps both resets asserted and ``clk_a``
       running, and releases the resets at least 10 ns later
     - ``clk_core`` runs on ``clk_a`` from the third ``clk_a`` edge and the
       ``clk_xs`` tree from the third ``clk_xs`` edge
     - reset, then as after any core reset, on rate A

Without the resets a rise of ``scan_mode`` still stops the rate clock
cleanly, but the readies and ``egr_valid`` keep their last values while the
dies and the home go on sampling them, so transfers are lost or repeated.

Resets
------

``rst_core_n`` and ``rst_xs_n`` assert asynchronously and release through
two-flop reset synchronizers in each clock that they serve: ``clk_a`` and
``clk_b`` for the rate mux flops, ``clk_core`` and ``clk_xs``. Functional
flops take a synchronous reset from their domain's synchronizer, because
ASAP7's scan flops have no asynchronous reset. Every ready and valid output
is forced low by the asynchronously asserted reset after its register.

The rate mux's enable flops reset to ``clk_a`` running, so ``clk_core``
runs during a core reset and every synchronous reset takes effect. ``clk_a``
must run while ``rst_core_n`` is asserted.

The egress write side (``clk_core``) is reset by either reset. The
assertion of ``rst_xs_n`` reaches it through a reset synchronizer followed
by two plain flops, so the arbiter, the free list and the write pointer see
the assertion in the same cycle, and a pulse shorter than a cycle is still
caught. The read side (``clk_xs``) is reset by either reset and held until
the write side has been reset and released. The write side is in turn held
until the read side has been seen in reset at a ``clk_xs`` edge after the
release, because the read side's registers take their reset only at a
``clk_xs`` edge and ``clk_xs`` may be stopped. A reset of either domain
therefore empties the FIFO on both sides, and neither side moves until both
are out of reset.

Counted from the release of the later reset, a ``clk_xs`` flag records the
read side in reset at the third ``clk_xs`` edge and passes a ``clk_core``
reset synchronizer. The write side leaves reset at the fourth ``clk_core``
edge after the flag is set. The read side's release is registered at the
fifth, and passes its synchronizer at the second ``clk_xs`` edge after that,
where ``egr_reset`` falls. A synchronizer that resolves late adds a cycle, so
these are the earliest edges. From the first cycle after the write side's
release the egress arbiter starts a record in every cycle in which no line
is being written, as in normal operation, because the FIFO is empty and has
room.

Scan
----

Functional flops are muxed-D scan flops (SDFH) on 16 chains, each within one
clock tree, so no chain needs a lockup latch: 15 on the core tree and one on
the ``clk_xs`` tree. The die ports' clock gates take ``scan_en`` on their
test enable, and the rate mux's gates have it tied low. The rate mux flops,
the reset synchronizers and the data synchronizers are left off the chains,
and no chain ends on a synchronizer's first stage. Each flop is swapped for
its scan twin in place after the floorplan, and the chains are stitched once global placement has given the cells their places. The
stitch sorts each tree's flops into a serpentine over 6 um bands and cuts
the core tree's flops into 15 chains of equal length.

After the clock tree is built, each chain is ordered again with the same
flops. It starts at the flop nearest its ``scan_in`` pin and ends at the flop
nearest its ``scan_out`` pin, because the chain ends are also timed in the
rate modes. Each next flop is the nearest one, where a flop on another clock
leaf counts as 20 um further away, plus 3 um for every ps by which its clock
arrives later than 5 ps before the current flop's. Shift paths therefore
mostly join flops of one leaf, which have no skew between them and need no
hold cell. The order after global placement is written to
``build/flow/scan_chains.txt``, which the floorplan check in CI reads, and
the order after the tree to ``build/flow/scan_chains_cts.txt``, which the
scan shift check on the final layout reads.

The scan ports are in the RTL, with ``scan_out`` tied low in the source. The
stitch removes that constant and the buffers behind it, and drives each
``scan_out`` port through a buffer of its own (``scan_out_buffer_N``,
BUFx4 RVT) placed beside the chain's last flop and kept from later repair.
Layout L19 had left a port's old buffer on the net of the last flop, which
shorted that flop's output to the constant (*L19* in *Bistre-SC runs*).

Timing repair
-------------

Setup repair aims at 60 ps of slack in the flow's constraints, which put
rate A at grade 1125's period. Repair stops
at its aim and gives back what lies above it, and sign-off came out 10 to
12 ps above the flow's last figure on L13 and L14. Synthesis and every
repair step share one list of barred cells. It holds the platform's weak
``xp`` cells other than the delay cells, the scan flops and clock gates,
which come from the swap and the source, ``DFFHQx4``, which has no scan
twin, and ``FAx1``. The full adder is barred because its carry to sum arc
starts at an output pin, which the timing models leave out (*L14* in
*Bistre-SC runs*). Trial L14 barred it on release 1.0's flow and lost 58 ps
of setup. The loss lay not in the adders but in the setup repair after
global routing, which then aimed at 0 ps. L13 entered that repair at
-2.2 ps and left it near +88 ps, and L14 entered at +5.0 ps and left at
+8.7 ps. Synthesis also bars the delay cells (HB1xp67 to HB4xp67), which
hold repair alone may use.

The register block's 32-bit event counters and the ``dropped`` accumulator
step byte by byte. The lowest byte adds the event, and each upper byte steps
on a flag, registered a cycle ahead, that every bit below it is one, so no
path ripples through the 32 bits. A plain 32-bit increment was a ripple of
20 OR stages that missed grade 1125's period by 52 ps with ideal clocks
(*T1* in *Bistre-SC runs*). The counters read the same values in every
cycle as a plain count. Assertions in the source state the flags and the
step, and a proof by induction holds them for every value (``make
counter-proof``).

Hold is repaired after the tree with a margin of 5 ps, the margin of the
routed round, which repairs hold on the extracted layout in every mode at SS
and FF, and also rate A at grade 1125. On L27 the round found no hold miss
under its margin (the worst +6.1 ps, at a die input register), added 38 hold
buffers at endpoints that met hold narrowly, and routed 80 nets again
(``build/flow/reports/eco.log``). L27's sign-off runs then gave +117.8 ps
of setup at the base grade (the egress credit input on ``clk_xs``),
+82.5 ps at grade 1125 (``clk_core``, from a read slot of die port 1 to the
crossbar's priority mask of bank 0), and +7.6 ps of hold (a scan input of
bank 1's initialization counter, at FF in every mode).
These are estimates, since paths to and from the SRAMs rest on their
abstract typical views.

Each die data input (``dieN_data``, 1,024 pins) is buffered after the tree
by an HB4xp67 RVT delay cell, which is kept from later repair. The input's
hold check at FF needs about 39.5 ps between the port and the register
(*Bistre-SC timing constraints*, section Port budgets), and the delay cell
gives about 23 ps more at FF than the BUFx2 that it replaces, so one hold
cell an input remains. In release 1.1 (ECO1) the input analysed
(``die3_data[17]``) had three. On L27 the worst hold paths of the 1,032 die
inputs pass 1,012 hold cells (``make die-input-hold``). In layout L19, the
last run before L20 with the same scheme, about 1,250 hold cells sat at the
die data inputs, one an input, and about 500 after flops. By their load they
ended on flop D pins (1,213, mostly the die input registers), on SRAM pins
(525), on SI pins (182) and elsewhere (62).

Constant pins are driven by tie cells. After the floorplan, ties of one kind
whose single load is on the same SRAM or in the same module are joined, up
to eight pins a cell, and the joined nets are kept whole, because
placement's repair would give each pin its own tie again. L27 has 90 tie
cells outside the spare clusters, 69 of which drive eight pins (``make
layout-figures``). Release 1.1 (ECO1) had 615: 512 TIEHI cells on the
register files' write-mask pins, one a pin, 60 TIELO cells on constant
``b2_record`` bits, and 16 that drove nothing.

Power grid
----------

The rails on M1 and M2 follow the platform. M5 straps stand every 2.7 um,
half the platform's pitch, because the 18 nm rails on M1 and M2 carry the
current only a short way to the nearest tap. M6 follows the platform, and M8
and M9 carry the block's mesh, with its pins on M9. In ASAP7 both M6 and M8
run east to west, so via stacks alone join the lower and upper grids only
where their straps happen to cross. M7 therefore carries one strap for each
rail every 5 um, and signals route on M1 to M7 in the remaining 78% of the
M7 tracks outside the SRAMs. Over each SRAM a macro grid of close M5, M6 and
M7 straps joins the SRAM's supply bars to the M8 mesh, since the platform's
M5 straps meet the bars at only one or two places a rail. The static drop is
at most 2% on each rail. The SRAMs are taken at 3 mW for each 256x64, 2 mW
for each 128x64 and 1.5 mW for each 64x64 macro, 26 mW together. Sign-off
takes each register file at the power that its timing view states, which is
above these figures, and each 256x64 RAM at its view's power with the 3 mW
added. The grid is judged with feed points 40 um apart on each rail's M9
straps, which stand for the I/O die's bumps above the block. No bump stands
over the notch, so the drop gathers along its edges, and the bump array
stands 5 um east and 5 um north of the checkerboard centred on the outline,
which puts the nearest bumps of each rail 5 to 25 um from those edges. The
chip's bump map must give the block that alignment. In L27's sign-off runs
the workload draws 86.65 mW at the base grade and 94.16 mW at grade 1125,
and the worst drop is 1.49% on VDD and 1.54% on VSS at the base grade and
1.63% on VDD and 1.64% on VSS at grade 1125 (estimates, on the abstract SRAM models).
The floorplan, grid pitches, supply sources and the placement of each unit
are given in *Bistre-SC floorplan*.

The same function is also laid out as Bistre-SC-R, a rectangle of
127.116 x 168.480 um with the L's west edge, for an I/O die floorplan that
gives each home slice a rectangle. Its die ports stand where the L's stand,
its egress port, ``clk_xs`` and ``rst_xs_n`` leave by the east edge, and its
grid is the L's over the rectangle with a bump alignment of its own. Its
floorplan is given in *Bistre-SC floorplan*, section Bistre-SC-R.

Size
----

The plan estimated 48,000 placed cells, of which 33,100 would come from
synthesis and 14,900 from scan, timing repair and the clock trees. At the
skid depth of 4, the largest of the accepted range, synthesis gives 32,485
cells with the units kept apart for the count by unit, within 2% of its
estimate. The flat netlist that layout L27 starts from holds 31,935 standard
cells and the 12 SRAMs. Layout adds far fewer cells than planned, because
each flop is swapped for its scan twin in place and scan adds only the 16
port buffers, and because the delay cells at the die inputs and the chain
order after the tree leave few hold cells. Layout L27 places 37,972 standard
cells and the 12 SRAMs, of which 495 are spare cells and their tie cells.

.. list-table:: Placed cells by origin, L27
   :header-rows: 1

   * - origin
     - cells
   * - logic from synthesis, after repair removed or merged some
     - 31,479
   * - tie cells
     - 90
   * - hold buffers
     - 1,925
   * - timing repair (buffers on long nets and at the ports, remapped cells)
     - 3,469
   * - clock tree buffers and SRAM clock buffers
     - 498
   * - scan output buffers
     - 16
   * - spare cells and their tie cells
     - 495
   * - placed in all, without tap, fill and decap cells
     - 37,972
   * - cell area (um2)
     - 6,507.1

Nothing is padded to reach the estimate, and no function is left out. The
cells are counted from L27's routed DEF by ``scripts/layout_figures.py``
(``make layout-figures`` in ``make own-checks``), and the cell area is that
of L27's sign-off runs (*L26, R6, L27 and R7* in *Bistre-SC runs*).
