Bistre-SC clock tree
====================

Bistre-SC has two clock trees. The core tree hangs below the OR cell of the
rate mux (``u_rate_mux.u_or/Y``, the source of ``clk_core``), so ``clk_a``,
``clk_b`` and ``clk_scan`` share every buffer of it, and skew is the same in
both rates. The ``clk_xs`` tree hangs below the rate mux's second OR cell
(``u_rate_mux.u_or_xs/Y``). Both are built by the flow's clock tree step
with LVT buffers only, and every SRAM clock pin hangs on the register tree.
All figures below are from run L11 (*Bistre-SC runs*), at the ss corner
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
     - 477 and 32 clock gates
     - 5, with the 32 ingress clock gates at level 3
   * - ``clk_xs``
     - OR2x6 LVT
     - 295 flops, 4 SRAM read clock pins
     - 14
     - 1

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
     - 26.1
     - 18.7
     - 105.8
   * - 2
     - 3 BUFx12
     - 29.2 to 32.8
     - 22.5 to 27.0
     - 140.2 to 142.8
   * - 3
     - 32 ICGx1, 16 BUFx8, 3 BUFx12
     - 62.6 to 83.7
     - 46.4 to 68.7
     - 198.4 to 206.5
   * - 4
     - 110 BUFx12, 32 BUFx16f, 1 BUFx8
     - 23.9 to 83.2
     - 17.1 to 68.0
     - 230.8 to 279.3
   * - 5
     - 301 BUFx8, 10 BUFx4
     - 19.7 to 25.3
     - 14.5 to 19.2
     - 262.8 to 274.5

The arrival counts from the ``clk_a`` port, through the clock gate and the
OR cell (103.4 ps at its output). Level 4 drives 5,954 sinks directly, and
level 5 the 4,160 sinks behind the ingress clock gates. The largest slew at
a clock pin is 56.2 ps at ss and 41.7 ps at tt, against the limit of 60 ps
at tt.

The ``clk_xs`` OR cell drives its 14 leaf buffers directly, with 71.7 to
87.6 ps of input slew at ss (51.1 to 72.2 ps at tt).

Trunk transitions
-----------------

The builder aims one slew, 55 ps, at the clock pins, and sets the trunk's
transitions itself. The trunk nets into levels 1 and 2 carry 26 to 33 ps at
ss, and the nets into levels 3 and 4, which cross the block, up to 84 ps. The graded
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

The hook means to take the leaf nearest to each pin, but it recognizes a leaf
by a flop whose cell name contains ``DFF``, which the SDFH scan flops do not.
It therefore chooses among the few leaves that drive unscanned flops, and in
run L11 the SRAM buffers are fed from nets whose drivers stand 17 to 111 um
away (the ``clk_xs`` ones from the OR cell itself). The SRAM clock pins still
lie within the skew below, but the wires are longer than planned. Matching
any flop clock pin that is not a clock gate's would correct it. That change
has not been run.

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
     - 249.5
     - 339.6
     - 43.5
     - 196.4
     - 30.5
   * - rate_a
     - ``clk_xs``
     - 141.6
     - 184.0
     - 13.7
     - 105.9
     - 14.6
   * - rate_b
     - ``clk_core`` from ``clk_b``
     - 248.4
     - 337.4
     - 43.4
     - 195.6
     - 30.5
   * - scan_shift
     - ``clk_scan``, both trees
     - 250.5
     - 339.8
     - 43.5
     - 196.8
     - 30.5

The latest arrivals include the constraints' 5% late derate, and the earliest
the early one, so the skew column (the spread of late arrivals) is below the
difference of the two. The core tree meets the limit of 350 ps and lies up to
20 ps above the plan of 320 ps. Run L10, with the M7 to M9 straps 20 um
apart, had 321.4 ps and 32.3 ps of skew. The cause of the difference was not
looked into. The check is ``scripts/clock_check.py``
(*Bistre-SC project checks*).

The tree builder balances all sinks of a clock, the rate mux's own flops on
the clock ports included. It therefore delays ``clk_a``, ``clk_b`` and
``clk_xs`` on their way to the enable and reset synchronizer flops of the rate
mux to the trees' insertion (311 to 319 ps at ss on ``clk_a``, ``clk_b`` and
``clk_scan``, 171 ps on ``clk_xs``), and ``clk_scan`` on its way
to the ``clk_xs`` scan gate by what the core tree is deeper (191.8 ps there,
60.5 ps at the core scan gate, after the tree at ss). In scan shift, where
``clk_scan`` drives both trees, the ``clk_xs`` tree thus comes out at the core
tree's insertion, and the skew over both trees is 43.5 ps. No delay is added
below the ``clk_xs`` OR cell, where it would part the ``clk_xs`` tree from the
rate mux's own ``clk_xs`` flops in the rate modes (run L5).

Timing repair after the tree reads the constraints again with the tree
built, so the port budgets count from the mean clock arrival. Hold repair
adds 4,284 buffers after the tree, 825 at global route and 7 in the ECO, most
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
skew at every corner) passed on run L10 and was not run on L11.
