Bistre-SC clock tree
====================

Bistre-SC has two clock trees. The core tree hangs below the OR cell of the
rate mux (``u_rate_mux.u_or/Y``, the source of ``clk_core``), so ``clk_a``,
``clk_b`` and ``clk_scan`` share every buffer of it, and skew is the same in
both rates. The ``clk_xs`` tree hangs below the rate mux's second OR cell
(``u_rate_mux.u_or_xs/Y``). Both are built by the flow's clock tree step
with LVT buffers only, and every SRAM clock pin hangs on the register tree.
All figures below are from run L12 (*Bistre-SC runs*), at the ss corner
unless stated, with the flow's own extraction of the routed layout. Paths to
and from the SRAMs rest on their abstract timing views and are estimates.

Structure
---------

.. list-table::
   :header-rows: 1

   * - tree
     - root driver
     - sinks
     - buffers
     - levels below the root
   * - core
     - OR3x4 LVT, then one BUFx16f
     - 10,098 flops, 16 SRAM clock pins
     - 469 and 32 clock gates
     - 5, with the 32 ingress clock gates at level 3
   * - ``clk_xs``
     - OR2x6 LVT
     - 295 flops, 4 SRAM read clock pins
     - 19
     - 2

The rate mux's OR cells are drawn as OR3x1 and OR2x2 in the source. The flow
swaps them for the largest LVT cell of the same function before the tree and
keeps them from later sizing, which would otherwise take SLVT cells (run L7).
The clock gates of the rate mux are kept as drawn. The builder's options are
a skew bound of 50 ps, a slew aim of 55 ps at the clock pins, no inverters
and no copies of clock gates (``tools/flow.mk``). The clock wires are sized
for M5.

.. list-table:: Core tree by level, rate A
   :header-rows: 1

   * - level
     - cells
     - input slew, ss (ps)
     - input slew, tt (ps)
     - arrival, ss (ps)
   * - 1
     - 1 BUFx16f
     - 37.1
     - 27.1
     - 114.5
   * - 2
     - 4 BUFx12, 1 BUFx8
     - 39.8 to 43.5
     - 31.6 to 36.0
     - 156.7 to 159.0
   * - 3
     - 32 ICGx1, 9 BUFx12, 5 BUFx8, 2 BUFx4
     - 39.5 to 51.2
     - 29.3 to 38.8
     - 208.2 to 211.5
   * - 4
     - 112 BUFx12, 32 BUFx16f
     - 28.1 to 54.0
     - 20.1 to 42.5
     - 238.2 to 270.0
   * - 5
     - 296 BUFx8, 6 BUFx12, 1 BUFx4
     - 18.7 to 27.5
     - 13.8 to 21.3
     - 270.1 to 277.1

The arrival counts from the ``clk_a`` port, through the clock gate and the
OR cell (110.1 ps at its output). Level 4 drives 5,954 sinks directly, and
level 5 the 4,160 sinks behind the ingress clock gates. The largest slew at
a clock pin is 53.7 ps at ss and 39.9 ps at tt, against the limit of 60 ps
at tt.

The ``clk_xs`` OR cell (93.7 ps at its output at ss) drives two BUFx12,
which drive 17 leaf buffers (21.9 to 30.1 ps of input slew at ss, 15.8 to
22.8 ps at tt).

Trunk transitions
-----------------

The builder aims one slew, 55 ps, at the clock pins, and sets the trunk's
transitions itself. The trunk nets into levels 1 to 3 carry 37 to 51 ps at
ss, and the nets into level 4, which cross the block, up to 54 ps. The graded
trunk targets of "Clock Distribution Networks with Gradual Signal Transition
Time Relaxation for Reduced Power Consumption" (Tawfik and Kursun), Section 3,
were not applied, so no figures with them are given.

SRAM clock pins
---------------

The tree builder would balance SRAM clock pins apart from the flops. Before
the tree is built, every SRAM clock pin is taken off its net
(``flow/pre_cts.tcl``). After it, each pin gets a buffer of its own, of the
size of the leaf buffer chosen for it, fed from that leaf buffer's input net
and placed in the pin channel (``flow/post_cts.tcl``). The SRAM then sees the
insertion delay of the flops, and its 25 fF clock pin does not load a leaf.
Only leaves reached through buffers are chosen, never one behind a clock
gate. The 16 write and read clock pins of the banks and the dirty buffer, and
the four write clock pins of the egress FIFO, hang on the core tree, and the
FIFO's four read clock pins on the ``clk_xs`` tree.

The hook takes the leaf nearest to each pin among those that drive plain or
scan flops. Up to run L11 it recognized a leaf only by a flop whose cell
name contains ``DFF``, which the SDFH scan flops do not, so it chose among
the few leaves that drive unscanned flops, and the SRAM buffers were fed
from nets whose drivers stood 17 to 111 um away (the ``clk_xs`` ones from
the OR cell itself). From run L12 it also takes scan flops; the core tree's
skew fell from 43.5 to 23.4 ps and its latest arrival from 339.6 to 324.2 ps
at ss.

Insertion and skew
------------------

.. list-table:: Insertion delay from the clock port and skew at every flop and SRAM clock pin
   :header-rows: 1

   * - mode
     - clock
     - ss earliest (ps)
     - ss latest (ps)
     - ss skew (ps)
     - ff latest (ps)
     - ff skew (ps)
   * - rate_a
     - ``clk_core`` from ``clk_a``
     - 256.1
     - 324.2
     - 23.4
     - 185.2
     - 15.5
   * - rate_a
     - ``clk_xs``
     - 150.5
     - 192.4
     - 14.7
     - 108.9
     - 7.9
   * - rate_b
     - ``clk_core`` from ``clk_b``
     - 255.1
     - 322.3
     - 23.5
     - 184.4
     - 15.4
   * - scan_shift
     - ``clk_scan``, both trees
     - 255.4
     - 322.5
     - 23.4
     - 184.6
     - 15.4

The latest arrivals include the constraints' 5% late derate, and the earliest
the early one, so the skew column (the spread of late arrivals) is below the
difference of the two. The core tree meets the limit of 350 ps and lies up to
4 ps above the plan of 320 ps. Runs L10 and L11 had 321.4 and 339.6 ps, with
32.3 and 43.5 ps of skew; the cause of the difference between those two was
not looked into. The check is ``scripts/clock_check.py``
(*Bistre-SC project checks*).

The tree builder balances all sinks of a clock, the rate mux's own flops on
the clock ports included. It therefore delays ``clk_a``, ``clk_b`` and
``clk_xs`` on their way to the enable and reset synchronizer flops of the rate
mux to the trees' insertion (278 to 317 ps at ss on ``clk_a``, ``clk_b`` and
``clk_scan``), and ``clk_scan`` on its way
to the ``clk_xs`` scan gate by what the core tree is deeper (162.4 ps there,
60.5 ps at the core scan gate, after the tree at ss). In scan shift, where
``clk_scan`` drives both trees, the ``clk_xs`` tree thus comes out near the
core tree's insertion, and the skew over both trees is 23.4 ps. No delay is added
below the ``clk_xs`` OR cell, where it would part the ``clk_xs`` tree from the
rate mux's own ``clk_xs`` flops in the rate modes (run L5).

Timing repair after the tree reads the constraints again with the tree
built, so the port budgets count from the mean clock arrival. Hold repair
adds 3,818 buffers after the tree, 319 at global route and 1 in the ECO, most
of them on the die port inputs, whose minimum input delay of 0 ps counts from
that mean arrival.

Reproducing the figures
-----------------------

.. code-block:: sh

   make clock-tree-report
   make check-clocks CTS_DEF=build/flow/final.def \
     CTS_SPEF_SS=$PWD/build/flow/results/asap7/bistre_sc/eco/6_final.spef \
     CTS_SPEF_FF=$PWD/build/flow/results/asap7/bistre_sc/eco/6_final.spef

The first writes ``build/flow/reports/clock_tree_ss.txt`` and
``clock_tree_tt.txt`` with ``flow/report_clock_tree.tcl``. The clock check
reads one extraction for both corners, because the kit has one set of RC
rules. The sign-off command's own clock check (clock-pin slew at tt, port
skew at every corner) is part of its whole run on L12 (*L12* in *Bistre-SC
runs*).
