Bistre-SC clock tree
====================

Bistre-SC has two clock trees. The core tree hangs below the output OR cell
of the rate mux (``u_rate_mux.u_or/Y``, the source of ``clk_core``), so
``clk_a``, ``clk_b`` and ``clk_scan`` share every buffer of it, and skew is
the same in both rates. The ``clk_xs`` tree hangs below the rate mux's
``clk_xs`` OR cell (``u_rate_mux.u_or_xs/Y``). Both are built by the flow's
clock tree step with LVT buffers only, and every SRAM clock pin hangs on the
register tree.

Release 1.1 is an ECO on the routed database of run L13 (*ECO1* in
*Bistre-SC runs*). It replaced the core tree's root OR cell and left every
buffer of both trees as it was. Its figures are given in section Release 1.1
ECO. The other figures below are from run L13 (*L13* in *Bistre-SC runs*),
the routed layout of release 1.0, with the flow's own extraction of it.
They are for rate A at the ss corner unless a table or sentence says
otherwise, and figures of run L12 are named as such. Paths to and from the
SRAMs rest on the abstract SRAM timing views, so every arrival at an SRAM
clock pin is an estimate.

Structure
---------

Each clock port drives one BUFx16f placed by the tree builder. It feeds the
port's gate in the rate mux (ICGx1, LVT) and a chain of buffers to the rate
mux's own flops (see Insertion and skew). The ``clk_a`` gate drives one
input of an OR2x6 SLVT cell (``u_rate_mux.u_or``), the root of the core
tree, and an OR2x2 SLVT cell (``u_rate_mux.u_or_b_scan``) joins the
``clk_b`` and ``clk_scan`` gates into its other input. The gates of
``clk_xs`` and ``clk_scan`` meet in an OR2x6 LVT cell. In L13 the three rate
gates met in one OR3x4 LVT cell, whose falling output passed a three-high
PMOS stack and shortened the low phase of ``clk_core`` (*Bistre-SC project
checks*, section Rate switch on the routed layout). In rate A at ss on L13,
``clk_a`` reaches its gate at 58.3 ps, the OR cell's input at 76.1 ps and
its output at 110.2 ps.

.. list-table:: Clock trees of release 1.1 (the buffers and sinks of run L13)
   :header-rows: 1

   * - tree
     - root driver
     - sinks
     - buffers
     - levels below the OR cell
   * - core
     - OR2x6 SLVT, with the OR2x2 SLVT of ``clk_b`` and ``clk_scan`` on
       its other input (OR3x4 LVT in L13), then one BUFx16f
     - 10,098 flops, 16 SRAM clock pins
     - 399, 16 SRAM buffers and 32 clock gates
     - 5, with the 32 ingress clock gates at level 3
   * - ``clk_xs``
     - OR2x6 LVT, then one BUFx16f
     - 295 flops, 4 SRAM read clock pins
     - 14 and 4 SRAM buffers
     - 2
   * - port paths
     - the BUFx16f at each clock port
     - the gates and flops of the rate mux, the ``clk_a`` and ``clk_b``
       reset synchronizers
     - 40 (11 each on ``clk_a``, ``clk_b`` and ``clk_scan``, 7 on
       ``clk_xs``)
     -

The tree builder placed 453 buffers, and the step after it 20 more for the
SRAM clock pins (see SRAM clock pins), so the clock network holds 473
buffers.

The rate mux's OR cells are drawn as OR3x1 and OR2x2 in the frozen source.
The flow swaps them for the largest LVT cell of the same function before the
tree and keeps them from later sizing, which would otherwise take SLVT cells
(run L7). The ECO's patch of the wrapper draws the core tree's two OR cells
as OR2x2 and OR2x6 SLVT, and ``flow/eco1.tcl`` places these cells on the
database and marks them untouchable. The clock gates of the rate mux are
kept as drawn. The builder's options are a skew bound of 50 ps, a slew aim
of 55 ps, no inverters and no copies of clock gates (``tools/flow.mk``).

.. list-table:: Core tree by level, rate A, run L13
   :header-rows: 1

   * - level
     - cells
     - input transition, ss (ps)
     - input transition, tt (ps)
     - input transition, ff (ps)
     - arrival, ss (ps)
   * - 1
     - 1 BUFx16f
     - 48.0
     - 35.0
     - 28.9
     - 115.5
   * - 2
     - 4 BUFx12, 2 BUFx8
     - 38.1 to 46.9
     - 29.3 to 39.9
     - 25.2 to 37.0
     - 156.2 to 161.6
   * - 3
     - 32 ICGx1, 11 BUFx12, 1 BUFx8
     - 34.1 to 49.0
     - 24.4 to 36.6
     - 19.6 to 32.2
     - 205.3 to 211.6
   * - 4
     - 32 BUFx16f behind the clock gates, 140 BUFx8, 4 BUFx12, 16 BUFx8
       for SRAMs
     - 31.7 to 73.5
     - 22.0 to 59.2
     - 17.2 to 53.5
     - 235.9 to 273.1
   * - 5
     - 204 BUFx8
     - 16.0 to 21.1
     - 11.6 to 16.0
     - 9.6 to 13.8
     - 267.1 to 273.8

Transitions are the larger of the rising and falling edge, and arrivals are
rising-edge arrivals with the 5% late derate, counted from the ``clk_a``
port. The 144 leaf buffers of level 4 drive 5,938 flops directly, with 31 to
44 loads each, and the 204 buffers of level 5 drive the 4,160 flops
behind the ingress clock gates, with 12 to 26 loads each.

The ``clk_xs`` OR cell (93.9 ps at its output) drives one BUFx16f, which
drives 13 leaf buffers and 4 SRAM buffers (9 and 2 BUFx8, 4 and 2 BUFx12).
Their input transitions are 41.7 to 59.1 ps at ss, 30.5 to 52.3 ps at tt
and 24.8 to 50.4 ps at ff, and they switch at 145.5 to 157.2 ps at ss.

The trunk nets of the core tree are routed 41% on M6, 28% on M7, 19% on M5
and 10% on M4, and the leaf nets 94% on M2 to M4.

Insertion and skew
------------------

.. list-table:: Insertion delay from the clock port and skew at every flop and SRAM clock pin, run L13
   :header-rows: 1

   * - mode
     - clock
     - ss earliest (ps)
     - ss latest (ps)
     - ss skew (ps)
     - tt latest (ps)
     - tt skew (ps)
     - ff latest (ps)
     - ff skew (ps)
   * - rate_a
     - ``clk_core`` from ``clk_a``
     - 257.6
     - 333.8
     - 31.1
     - 243.5
     - 24.2
     - 192.7
     - 21.5
   * - rate_a
     - ``clk_xs``
     - 161.9
     - 214.8
     - 25.5
     - 159.1
     - 20.8
     - 128.4
     - 19.5
   * - rate_b
     - ``clk_core`` from ``clk_b``
     - 256.8
     - 331.9
     - 31.1
     - 242.3
     - 24.2
     - 192.1
     - 21.5
   * - rate_b
     - ``clk_xs``
     - 161.9
     - 214.8
     - 25.5
     - 159.1
     - 20.8
     - 128.4
     - 19.5
   * - scan_shift
     - ``clk_scan``, both trees
     - 257.5
     - 337.4
     - 35.7
     - 248.6
     - 29.8
     - 198.6
     - 27.4

The latest arrivals include the constraints' 5% late derate, and the earliest
the early one, so the skew column (the spread of late arrivals) is below the
difference of the two. Every row meets the limits of 350 ps and 80 ps. The
latest ``clk_core`` and ``clk_scan`` arrivals lie 11.9 to 17.4 ps above the
plan of 320 ps. They are at SRAM clock pins and rest on the abstract SRAM
views, so they are estimates. The latest flop is at 331.1 ps in rate A.
The check is ``scripts/clock_check.py`` (*Bistre-SC project checks*).

The tree builder balances all sinks of a clock, the rate mux's own flops on
the clock ports included. It therefore delays ``clk_a``, ``clk_b`` and
``clk_xs`` on their way to the enable and reset synchronizer flops of the
rate mux to the trees' insertion (279 to 318 ps at ss on ``clk_a``,
``clk_b`` and ``clk_scan``), and ``clk_scan`` on its way to the ``clk_xs``
scan gate by what the core tree is deeper (159.9 ps there, 58.2 ps at the
core scan gate). In scan shift on L13 the ``clk_xs`` OR cell switches at
216.5 ps and the core OR cell at 109.1 ps, and the clock pins of the
``clk_xs`` tree come out at 314.3 to 337.4 ps against 301.6 to 332.8 ps on
the core tree. The latest scan shift arrival is thus in the ``clk_xs``
tree, at an egress FIFO read clock pin. No delay is added below the
``clk_xs`` OR cell, where it would part the ``clk_xs`` tree from the rate
mux's own ``clk_xs`` flops in the rate modes (run L5).

Timing repair after the tree reads the constraints again with the tree
built, so the port budgets count from the mean clock arrival. Hold repair
adds 3,897 buffers after the tree, 605 at global route and 5 in the flow's
hold ECO, most of them on the die port inputs, whose minimum input delay of
0 ps counts from that mean arrival.

Trunk transitions
-----------------

The builder aims one slew, 55 ps, at every net and sets the trunk's
transitions itself. "Clock Distribution Networks with Gradual Signal
Transition Time Relaxation for Reduced Power Consumption" (Tawfik and
Kursun), Section 3, relaxes the transition target step by step from the
leaves toward the root. With 60 ps at every clock pin, its target for a net
that lies ``i`` cells above the clock pins is
``60 ps + i × (Tmax − 60 ps) / (m − 1)``, where ``m − 1`` is the largest
number of cells between a tree's root net and a clock pin. ``Tmax`` is 30%
of the shortest period the tree carries, where the reference puts the onset
of a triangular clock, and stays within the library limit of 320 ps.

.. list-table:: Graded transition targets
   :header-rows: 1

   * - tree
     - m − 1
     - Tmax (ps)
     - step (ps)
   * - core (``clk_a``, 1.0 GHz)
     - 5 (levels 1 to 5, through an ingress clock gate)
     - 300
     - 48
   * - ``clk_xs`` (1.125 GHz)
     - 2
     - 267
     - 103

A net whose branches differ in depth takes the smaller ``i``, which gives
the tighter target.

.. list-table:: Worst transition at the loads of each net against its graded target, rate A, run L13
   :header-rows: 1

   * - tree
     - nets
     - i
     - target (ps)
     - ss (ps)
     - tt (ps)
     - ff (ps)
   * - core
     - OR cell to level 1
     - 4
     - 252
     - 48.0
     - 35.0
     - 28.9
   * - core
     - level 1 to level 2
     - 3
     - 204
     - 46.9
     - 39.9
     - 37.0
   * - core
     - level 2 to level 3
     - 2
     - 156
     - 49.0
     - 36.6
     - 32.2
   * - core
     - ingress clock gates to their BUFx16f
     - 2
     - 156
     - 38.1
     - 26.2
     - 20.3
   * - core
     - level 3 to the leaf and SRAM buffers
     - 1
     - 108
     - 73.5
     - 59.2
     - 53.5
   * - core
     - gate BUFx16f to the level 5 buffers
     - 1
     - 108
     - 21.1
     - 16.0
     - 13.8
   * - core
     - leaf buffers to flop clock pins
     - 0
     - 60
     - 51.0
     - 36.9
     - 31.9
   * - core
     - SRAM buffers to SRAM clock pins (estimate)
     - 0
     - 60
     - 38.0
     - 26.5
     - 20.7
   * - ``clk_xs``
     - OR cell to level 1
     - 2
     - 267
     - 47.9
     - 38.7
     - 34.8
   * - ``clk_xs``
     - level 1 to the leaf and SRAM buffers
     - 1
     - 163
     - 59.1
     - 52.3
     - 50.4
   * - ``clk_xs``
     - leaf buffers to flop clock pins
     - 0
     - 60
     - 38.0
     - 28.0
     - 23.3
   * - ``clk_xs``
     - SRAM buffers to SRAM clock pins (estimate)
     - 0
     - 60
     - 37.1
     - 25.8
     - 20.0

Every clock pin stays under 60 ps at every corner (51.0 ps at ss and
36.9 ps at tt at most), and every trunk net lies far inside its graded
target. The tree was not built to the graded targets. The trunk runs at
about the leaves' transition, as the builder's single aim gives. Three
trunk nets exceed that aim of 55 ps: the two core level-3 nets with the
most SRAM buffers (73.5 and 58.0 ps, see SRAM clock pins) and the
``clk_xs`` level-1 net (59.1 ps), on which one BUFx16f drives 17 buffers
over 138 um. Above the trees, the clock port nets carry 56 to 58 ps from
the BUFx4 driving cell that the constraints assume (33.5 ps on ``clk_xs``),
and the paths from the port buffers to the OR cells 18 ps or less. A trunk
relaxed toward the graded targets would need fewer or smaller buffers, at
the cost of insertion delay, which already lies above the plan of 320 ps.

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

.. list-table:: SRAM clock branches, rate A, run L13 (arrivals are estimates)
   :header-rows: 1

   * - SRAM
     - pin
     - buffer
     - cell
     - feed net driven by
     - arrival, ss (ps)
     - arrival, ff (ps)
     - transition, ss (ps)
   * - ``g_bank[0].u_bank.u_ram.u_macro``
     - ``wclk``
     - ``sram_clock_20917_wclk_buffer``
     - BUFx8
     - ``clkbuf_4_8__f__11174_``
     - 320.8
     - 183.8
     - 36.7
   * - ``g_bank[0].u_bank.u_ram.u_macro``
     - ``rclk``
     - ``sram_clock_20917_rclk_buffer``
     - BUFx8
     - ``clkbuf_4_8__f__11174_``
     - 320.9
     - 183.9
     - 36.8
   * - ``g_bank[1].u_bank.u_ram.u_macro``
     - ``wclk``
     - ``sram_clock_20918_wclk_buffer``
     - BUFx8
     - ``clkbuf_4_8__f__11174_``
     - 317.1
     - 179.9
     - 37.0
   * - ``g_bank[1].u_bank.u_ram.u_macro``
     - ``rclk``
     - ``sram_clock_20918_rclk_buffer``
     - BUFx8
     - ``clkbuf_4_8__f__11174_``
     - 317.2
     - 180.0
     - 37.1
   * - ``g_bank[2].u_bank.u_ram.u_macro``
     - ``wclk``
     - ``sram_clock_20919_wclk_buffer``
     - BUFx8
     - ``clkbuf_4_8__f__11174_``
     - 321.3
     - 184.4
     - 36.7
   * - ``g_bank[2].u_bank.u_ram.u_macro``
     - ``rclk``
     - ``sram_clock_20919_rclk_buffer``
     - BUFx8
     - ``clkbuf_4_8__f__11174_``
     - 321.4
     - 184.5
     - 36.8
   * - ``g_bank[3].u_bank.u_ram.u_macro``
     - ``wclk``
     - ``sram_clock_20920_wclk_buffer``
     - BUFx8
     - ``clkbuf_4_8__f__11174_``
     - 317.9
     - 180.7
     - 37.3
   * - ``g_bank[3].u_bank.u_ram.u_macro``
     - ``rclk``
     - ``sram_clock_20920_rclk_buffer``
     - BUFx8
     - ``clkbuf_4_8__f__11174_``
     - 318.0
     - 180.8
     - 37.4
   * - ``u_dirty.g_lane[0].u_ram_high.u_macro``
     - ``clk``
     - ``sram_clock_20953_clk_buffer``
     - BUFx8
     - ``clkbuf_4_11__f__11174_``
     - 321.8
     - 181.4
     - 36.9
   * - ``u_dirty.g_lane[0].u_ram_low.u_macro``
     - ``clk``
     - ``sram_clock_20954_clk_buffer``
     - BUFx8
     - ``clkbuf_4_11__f__11174_``
     - 329.6
     - 188.9
     - 37.2
   * - ``u_dirty.g_lane[1].u_ram_high.u_macro``
     - ``clk``
     - ``sram_clock_20955_clk_buffer``
     - BUFx8
     - ``clkbuf_4_11__f__11174_``
     - 331.4
     - 190.6
     - 37.1
   * - ``u_dirty.g_lane[1].u_ram_low.u_macro``
     - ``clk``
     - ``sram_clock_20956_clk_buffer``
     - BUFx8
     - ``clkbuf_4_11__f__11174_``
     - 333.8
     - 192.8
     - 37.2
   * - ``u_fifo.g_ram[0].u_ram.u_macro``
     - ``wclk``
     - ``sram_clock_20957_wclk_buffer``
     - BUFx8
     - ``clkbuf_4_10__f__11174_``
     - 316.3
     - 181.2
     - 37.2
   * - ``u_fifo.g_ram[1].u_ram.u_macro``
     - ``wclk``
     - ``sram_clock_20958_wclk_buffer``
     - BUFx8
     - ``clkbuf_4_10__f__11174_``
     - 317.1
     - 182.0
     - 36.7
   * - ``u_fifo.g_ram[2].u_ram.u_macro``
     - ``wclk``
     - ``sram_clock_20959_wclk_buffer``
     - BUFx8
     - ``clkbuf_4_11__f__11174_``
     - 331.2
     - 190.2
     - 38.0
   * - ``u_fifo.g_ram[3].u_ram.u_macro``
     - ``wclk``
     - ``sram_clock_20960_wclk_buffer``
     - BUFx8
     - ``clkbuf_4_11__f__11174_``
     - 331.8
     - 190.8
     - 37.2
   * - ``u_fifo.g_ram[0].u_ram.u_macro``
     - ``rclk``
     - ``sram_clock_20957_rclk_buffer``
     - BUFx8
     - ``clkbuf_0__11173_`` (``clk_xs``)
     - 214.9
     - 128.5
     - 37.1
   * - ``u_fifo.g_ram[1].u_ram.u_macro``
     - ``rclk``
     - ``sram_clock_20958_rclk_buffer``
     - BUFx12
     - ``clkbuf_0__11173_`` (``clk_xs``)
     - 207.6
     - 124.5
     - 28.7
   * - ``u_fifo.g_ram[2].u_ram.u_macro``
     - ``rclk``
     - ``sram_clock_20959_rclk_buffer``
     - BUFx12
     - ``clkbuf_0__11173_`` (``clk_xs``)
     - 207.8
     - 124.6
     - 29.0
   * - ``u_fifo.g_ram[3].u_ram.u_macro``
     - ``rclk``
     - ``sram_clock_20960_rclk_buffer``
     - BUFx8
     - ``clkbuf_0__11173_`` (``clk_xs``)
     - 202.3
     - 115.6
     - 36.7

The SRAM buffers are added after the builder has balanced the tree, so the
builder never sees their inputs or the wire out to the pin channels, and both
load the net that feeds them. In L13 the 16 core SRAM buffers hang on three
of the twelve nets that level 3 drives: eight on the net of
``clkbuf_4_8__f__11174_`` (the banks), two on that of
``clkbuf_4_10__f__11174_`` and six on that of ``clkbuf_4_11__f__11174_``,
which serves the dirty buffer and the east half of the egress FIFO. That
last net runs 195 um to 20 loads, and its loads see 61.7 to 73.5 ps of
transition against 41.5 ps at most on the nine nets without SRAM buffers
(58.0 ps on the banks' net). The clock pins below these three nets are the
latest of the tree: up to 333.8 ps below ``clkbuf_4_11__f__11174_``,
321.4 ps below ``clkbuf_4_8__f__11174_`` and 317.1 ps below
``clkbuf_4_10__f__11174_``, against 313.7 ps at most everywhere else. The
buffer of the dirty buffer's lane 1 low SRAM stands 38.6 um from the next
load of its net.

The hook takes the leaf nearest to each pin among those that drive plain or
scan flops. Up to run L11 it recognized a leaf only by a flop whose cell
name contains ``DFF``, which the SDFH scan flops do not, so it chose among
the few leaves that drive unscanned flops, and the SRAM buffers were fed
from nets whose drivers stood 17 to 111 um away (the ``clk_xs`` ones from
the OR cell itself). From run L12 it also takes scan flops, and in L12 the
core tree's skew fell from 43.5 to 23.4 ps and its latest arrival from
339.6 to 324.2 ps at ss.

Change from L12
---------------

L13 differs from L12 in its power grid alone: M5 straps every 2.7 um and M7
straps every 5 um outside the SRAMs, and denser M6 and M7 straps over them
(*Bistre-SC floorplan*, section Power grid). Placement, the tree and the
routes were built again on that grid.

.. list-table:: Clock figures of runs L12 and L13, ss unless stated
   :header-rows: 1

   * - figure
     - L12
     - L13
     - limit
   * - ``clk_core`` latest, rate A (ps)
     - 324.2
     - 333.8
     - 350 (plan 320)
   * - ``clk_core`` latest, rate B (ps)
     - 322.3
     - 331.9
     - 350 (plan 320)
   * - ``clk_scan`` latest, scan shift (ps)
     - 322.5
     - 337.4
     - 350 (plan 320)
   * - ``clk_core`` skew, rate A and rate B (ps)
     - 23.4 and 23.5
     - 31.1
     - 80
   * - ``clk_scan`` skew over both trees (ps)
     - 23.4
     - 35.7
     - 80
   * - ``clk_xs`` latest, rate A (ps)
     - 192.4
     - 214.8
     - 350
   * - ``clk_xs`` skew, rate A (ps)
     - 14.7
     - 25.5
     - 80
   * - ``clk_core`` latest and skew at ff, rate A (ps)
     - 185.2 and 15.5
     - 192.7 and 21.5
     -
   * - largest clock pin transition, ss and tt (ps)
     - 53.7 and 39.9
     - 51.0 and 36.9
     - 60
   * - buffers of the core tree, SRAM buffers included
     - 469
     - 415
     -
   * - buffers of the ``clk_xs`` tree, SRAM buffers included
     - 19
     - 18
     -

With the denser grid, insertion delay rose by 9.6 ps in rate A, 9.6 ps in
rate B and 14.9 ps in scan shift, and skew rose from 23.4 to 31.1 ps in the
rates and to 35.7 ps in scan shift. Both stay within the limits in every
domain and mode, with 12.6 ps of insertion margin at the latest pin (scan
shift) and 44.3 ps of skew margin. The insertion lies above the plan of
320 ps by up to 17.4 ps, against 4.2 ps in L12.

.. list-table:: Core tree cells by level, runs L12 and L13, SRAM buffers counted at level 4
   :header-rows: 1

   * - level
     - L12
     - L13
   * - 1
     - 1 BUFx16f
     - 1 BUFx16f
   * - 2
     - 4 BUFx12, 1 BUFx8
     - 4 BUFx12, 2 BUFx8
   * - 3
     - 32 ICGx1, 9 BUFx12, 5 BUFx8, 2 BUFx4
     - 32 ICGx1, 11 BUFx12, 1 BUFx8
   * - 4
     - 112 BUFx12, 32 BUFx16f
     - 156 BUFx8, 4 BUFx12, 32 BUFx16f
   * - 5
     - 296 BUFx8, 6 BUFx12, 1 BUFx4
     - 204 BUFx8

The trunk arrives as it did in L12. At ss, level 1 switches at 115.5 ps
(114.5 ps in L12), level 3 at 205.3 to 211.6 ps (208.2 to 211.5 ps) and
level 5 at 267.1 to 273.8 ps (270.1 to 277.1 ps). The rise lies below
level 3, in the cells that the builder chose and in the SRAM buffers. L13's
leaves of level 4 are BUFx8 cells with about 41 loads each where L12 had
BUFx12 cells, the SRAM buffers copy that size, and the latest clock pins
all lie below the three level-3 nets that carry SRAM buffers (see SRAM
clock pins). The ``clk_xs`` tree changed from two BUFx12 below the OR cell
to one BUFx16f, and the input transitions of its 17 buffers rose from a
range of 21.9 to 30.1 ps to one of 41.7 to 59.1 ps.

The routed layout does not bear out the view that the denser M5 and M7
straps took routing tracks from the clock wires. The 84 trunk nets of the
core tree are routed in 3,269 um against 3,484 um for rectilinear spanning
trees of their pins (no net longer than 1.03 times its spanning tree), 19%
of it on M5 and 28% on M7, and they arrive as in L12. The 348 leaf nets run
94% on M2 to M4, where the grid did not change, at 0.98 of their spanning
trees. The one clock net with a clear detour is the ``clk_xs`` root net,
85 um against 61 um, which runs south of the egress FIFO row rather than
over it. Global routing overflows on M6 along that row (*Bistre-SC
floorplan*, section Power grid), and the wire from the OR cell to the root
buffer takes 10.1 ps. Whether L12 routed that net straight could not be
told, because no L12 database was at hand. The builder chose its cells from the placed database, before any routing, so
the grid can have changed the tree only through the placement or through
the builder's own view of the blocked layers. That could not be told from
L13 alone either.

Release 1.1 ECO
---------------

The ECO took out the OR3x4 at the root of the core tree and put in the
OR2x6 SLVT cell with the OR2x2 SLVT cell ahead of it (see Structure). The
new root keeps the name ``u_rate_mux.u_or`` and its pin ``Y``, so the
constraints, which create ``clk_core`` on that pin, the tree below it and
the checks' probes are unchanged. Only the ECO's new cells were legalized,
with every other cell locked, and the OR2x6 stands 3.4 um from the old
OR's site, because no nearer site was free. The sign-off command's frozen
check held L13's clock tree with the two OR cells alone excepted, so every
buffer of both trees is unchanged.

.. list-table:: Insertion delay from the clock port and skew at every flop and SRAM clock pin, ECO1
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
     - 256.7
     - 332.2
     - 31.1
     - 194.7
     - 21.5
   * - rate_a
     - ``clk_xs``
     - 161.9
     - 214.8
     - 25.5
     - 128.4
     - 19.5
   * - rate_b
     - ``clk_core`` from ``clk_b``
     - 267.4
     - 345.0
     - 31.2
     - 203.1
     - 21.6
   * - scan_shift
     - ``clk_scan``, both trees
     - 265.8
     - 344.3
     - 31.2
     - 202.6
     - 23.5

Every row meets the limits of 350 ps and 80 ps. The ``clk_b`` and
``clk_scan`` paths now pass two OR cells, the OR2x2 and then the OR2x6,
which adds 13.1 ps in rate B and 6.9 ps in scan shift at the latest clock
pin, while rate A arrives 1.6 ps earlier than in L13. The margins to
350 ps are 17.8 ps in rate A, 5.0 ps in rate B and 5.7 ps in scan shift.
Skew is 31.1 to 31.2 ps in every row of ``clk_core`` and ``clk_scan``,
against 35.7 ps in scan shift on L13. The ``clk_xs`` row equals L13's, and its OR2x6 output
still switches at 93.9 ps. The table has no tt columns, because the clock
check reads ss and ff only. Arrivals at the SRAM clock pins are estimates.

.. list-table:: Root of the core tree, rate A at ss, ``make clock-tree-report``
   :header-rows: 1

   * - figure
     - L13
     - ECO1
   * - arrival at ``u_rate_mux.u_or/Y`` (ps)
     - 110.2
     - 109.6
   * - input transition of the level 1 BUFx16f (ps)
     - 48.0
     - 32.3
   * - arrival at the level 1 BUFx16f (ps)
     - 115.5
     - 115.9
   * - largest clock pin transition (ps)
     - 51.0
     - 51.0

The root's output transition is 27.4 ps on the ECO's database. Levels 2
to 5 hold the same cells as in L13.

Reproducing the figures
-----------------------

.. code-block:: sh

   make clock-tree-report
   make check-clocks CTS_DEF=build/flow/eco1/final.def \
     CTS_SPEF_SS=$PWD/build/flow/results/asap7/bistre_sc/eco1/6_final.spef \
     CTS_SPEF_FF=$PWD/build/flow/results/asap7/bistre_sc/eco1/6_final.spef

The first writes ``build/flow/reports/clock_tree_ss.txt`` and
``clock_tree_tt.txt`` with ``flow/report_clock_tree.tcl`` on the ECO's
database, with rising-edge transitions only. The second gives the ss and ff
rows of the ECO's insertion table. L13's rows come from the same check with
``build/flow/final.def`` and the extraction in
``build/flow/results/asap7/bistre_sc/eco/``. The clock check reads one
extraction for both corners, because the kit has one set of RC rules. The
transitions of both edges, the ff transitions, the tt insertion and skew,
the SRAM branches and the routed lengths and layers of the clock nets were
read on L13's database, extraction and mode constraints in timing sessions
of their own, one corner a session, which no make target repeats. The
sign-off command's own clock check (clock-pin slew at tt, port skew at
every corner) passed in its whole run on L13 (*L13* in *Bistre-SC runs*),
and is not part of these figures. The same check passed (21 of
21 items) in the ECO's whole sign-off run in the clean ``make signoff`` of
commit ``f1fec4d``. The power of the tree was not measured.
