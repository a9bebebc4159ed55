Bistre-SC clock tree
====================

Bistre-SC has two clock trees. The core tree hangs below the output OR cell
of the rate mux (``u_rate_mux.u_or/Y``, the source of ``clk_core``), so
``clk_a``, ``clk_b`` and ``clk_scan`` share every buffer of it, and skew is
the same in both rates. The ``clk_xs`` tree hangs below the rate mux's
``clk_xs`` OR cell (``u_rate_mux.u_or_xs/Y``). Both are built by the flow's
clock tree step of LVT f buffers (BUFx12f, BUFx6f and BUFx4f) below SLVT
BUFx12f root cells, and every SRAM clock pin hangs on the register tree.

The trees as built are those of layout L27, given in the section Layout
L27, and of the derivative Bistre-SC-R's layout R7, given in the section
Bistre-SC-R. The figures in the sections after those are from run L20 (*L20*
in *Bistre-SC runs*), the routed layout of release 1.2, with the flow's own
extraction of it. L20's tree was built by the same scripts from BUFx12,
BUFx8 and BUFx4 below LVT BUFx16f roots, so its cells and delays differ
from L27's, and its tables were not measured again. They are for rate A at the
ss corner unless a table or sentence says otherwise. Figures of release 1.1 (*ECO1*
in *Bistre-SC runs*) are named as such. Paths to and from the SRAMs rest on
the abstract SRAM timing views, so every arrival and transition at an SRAM
clock pin is an estimate.

Layout L27
----------

L27's trees were built by the scripts of L20 with the f buffers and SLVT
root cells of the section Structure, from L27's own placement at a target
density of 0.68 (*L26, R6, L27 and R7* in *Bistre-SC runs*). The flow's constraints
name speed grade 1125, so synthesis, the tree stage and every repair step
see ``clk_a`` and ``clk_core`` at 888.9 ps in rate A. The 55 spare flops
(*Bistre-SC floorplan*, section Spare cells) have their clock pins tied low
and are sinks of neither tree, and the routed round (``flow/eco.tcl``)
times rate A at grade 1125 as well as the base grade's three modes, so its
hold repair sees both periods.

The clock check ran on L27's final DEF and extraction with the base grade's
constraints (``make own-checks`` on L27). The tree and its delays are the
same at both grades, because the period does not enter the arrivals.

.. list-table:: Insertion delay from the clock port and skew, L27
   :header-rows: 1

   * - mode
     - clock
     - sinks
     - ss earliest (ps)
     - ss latest (ps)
     - ss skew (ps)
     - ff latest (ps)
     - ff skew (ps)
   * - rate_a
     - ``clk_core`` from ``clk_a``
     - 10,174
     - 234.9
     - 311.7
     - 31.1
     - 178.7
     - 25.5
   * - rate_a, rate_b
     - ``clk_xs``
     - 304
     - 137.4
     - 188.5
     - 24.6
     - 108.7
     - 12.1
   * - rate_b
     - ``clk_core`` from ``clk_b``
     - 10,174
     - 229.0
     - 304.3
     - 31.1
     - 180.4
     - 25.5
   * - scan_shift
     - ``clk_scan``, both trees
     - 10,478
     - 227.5
     - 320.1
     - 47.6
     - 182.6
     - 28.3

Every row is within the limits of 350 ps and 80 ps. Scan shift at SS
reaches its latest sink 0.1 ps over the plan's 320 ps, which the check
reports and does not count as a miss. Rate B arrives earlier than rate A,
because ``clk_a``'s root buffer is RVT and the other ports' are SLVT. The
check sets aside the 55 spare flops, whose clock pins are tied, in every
mode and at both corners.

The clock network holds 498 buffers: 231 BUFx12f (37 SLVT roots, one RVT
root and 193 LVT), 170 BUFx6f and 97 BUFx4f, the 20 SRAM clock buffers (18
BUFx12f and 2 BUFx6f) among them, counted by master in the final DEF. The
37 SLVT roots are the 34 tree roots below the two OR cells and the 32
ingress clock gates, and the root buffers of ``clk_b``, ``clk_scan`` and ``clk_xs``. The rate
mux's ``clk_a`` gate is ICGx1 RVT, and its other gates ICGx1 LVT. Hold
repair placed 1,925 buffers in all (``make layout-figures`` on L27). The
die inputs' hold slack at FF in rate A is 8.1 ps at least and
24.3 ps in the median over the 1,032 die inputs (``make
die-input-hold`` on L27). The mean insertion below the OR cells after the
tree stage was 172.3 ps on ``clk_core`` and 89.4 ps on ``clk_xs``. L27's
sign-off runs give a clock skew of 39.7 ps at both grades and a clock slew
of 35.9 ps at most.

Bistre-SC-R
-----------

The derivative's trees (*Bistre-SC floorplan*, section Bistre-SC-R) are
built by the same scripts and builder options as the L's, from its own
placement, with the rate mux region at the centroid of the clock sinks
(41.9, 83.4 um). The SRAM clock pins hang on the register tree next to them
as on the L, and the 54 spare flops have their clock pins tied low. The
clock check ran on R7's final DEF and extraction with the base grade's
constraints (``make rect-own-checks`` on R7, *L26, R6, L27 and R7* in
*Bistre-SC runs*).

.. list-table:: Insertion delay from the clock port and skew, R7
   :header-rows: 1

   * - mode
     - clock
     - sinks
     - ss earliest (ps)
     - ss latest (ps)
     - ss skew (ps)
     - ff latest (ps)
     - ff skew (ps)
   * - rate_a
     - ``clk_core`` from ``clk_a``
     - 10,174
     - 236.5
     - 321.7
     - 39.1
     - 178.3
     - 24.2
   * - rate_a, rate_b
     - ``clk_xs``
     - 304
     - 160.5
     - 197.7
     - 7.2
     - 117.3
     - 6.9
   * - rate_b
     - ``clk_core`` from ``clk_b``
     - 10,174
     - 232.0
     - 315.7
     - 39.1
     - 181.2
     - 24.3
   * - scan_shift
     - ``clk_scan``, both trees
     - 10,478
     - 226.9
     - 311.1
     - 39.2
     - 178.3
     - 24.2

Every row is within the limits of 350 ps and 80 ps. Rate A at SS reaches
its latest sink 1.7 ps over the plan's 320 ps, which the check reports and
does not count as a miss. Against L27 the core tree arrives 10.0 ps later
at its latest sink in rate A (321.7 against 311.7 ps), with 39.1 ps of skew
against 31.1 ps. The ``clk_xs`` tree starts at the rate mux region, 85 um
from the ``clk_xs`` pin on the east edge, so it arrives 9.2 ps later than
the L's (197.7 against 188.5 ps), and the skew over both trees in scan
shift is 39.2 ps against the L's 47.6 ps. The mean insertion below the OR
cells after the tree stage was 172.7 ps on ``clk_core`` and 91.4 ps on
``clk_xs``. The clock network holds 503 buffers: 129 BUFx12f (37 SLVT
roots, one RVT root and 91 LVT), 284 BUFx6f and 90 BUFx4f, the 20 SRAM
clock buffers (4 BUFx12f and 16 BUFx6f) among them, counted by master in
R7's final DEF. R7's sign-off runs give a clock skew of 29.2 ps at both
grades and a clock slew of 37.1 ps at most. The tree report (``make
rect-clock-tree-report``) was not run.

Structure
---------

Each clock port drives one BUFx12f placed by the tree builder as its root,
SLVT but for ``clk_a``'s, which the routed round takes to RVT (see below).
It feeds the port's gate in the rate mux (ICGx1) and a chain of buffers to
the rate mux's own flops (see Insertion and skew). The gates are LVT but
for the ``clk_a`` gate, which is RVT (see below). The ``clk_a`` gate
drives one input of an OR2x6 SLVT cell (``u_rate_mux.u_or``),
the root of the core tree. An OR2x2 SLVT cell (``u_rate_mux.u_or_b_scan``) joins the ``clk_b``
and ``clk_scan`` gates into its other input. The gates of ``clk_xs`` and
``clk_scan`` meet in an OR2x6 LVT cell (``u_rate_mux.u_or_xs``). In rate A
at ss, ``clk_a`` reaches its gate at 61.1 ps, the OR cell's input at
80.1 ps and its output at 106.9 ps. In rate B the core root switches at
119.3 ps, after 94.9 ps at the OR2x2's output.

The two-OR stage is drawn in the RTL wrapper of the rate mux. Releases 1.0
and 1.1 were built from frozen RTL in which one three-input OR joined all
three gates, and the flow took it at OR3x4 LVT. Its falling output passes a
three-high PMOS stack, and on the routed layout of release 1.0 (run L13)
it gave ``clk_core`` a low phase of 466 ps at SS and 483 ps at FF in steady
rate A (*Bistre-SC project checks*, section Rate switch on the routed
layout). Release 1.1 replaced that cell on L13's database by an ECO. For
release 1.2 the same stage was written into the RTL, a change made after
RTL freeze for that reason, and the layout was built again from it (runs
L15 to L20).

.. list-table:: Clock trees, run L20
   :header-rows: 1

   * - tree
     - root driver
     - sinks
     - buffers
     - levels below the OR cell
   * - core
     - OR2x6 SLVT, with the OR2x2 SLVT of ``clk_b`` and ``clk_scan`` on
       its other input, then one BUFx16f
     - 10,098 flops, 16 SRAM clock pins
     - 421, 16 SRAM buffers among them, and 32 clock gates
     - 5, with the 32 ingress clock gates at level 3
   * - ``clk_xs``
     - OR2x6 LVT, then one BUFx16f
     - 295 flops, 4 SRAM read clock pins
     - 14, 4 SRAM buffers among them
     - 2
   * - port paths
     - the BUFx16f at each clock port
     - the gates and flops of the rate mux, the ``clk_a`` and ``clk_b``
       reset synchronizers
     - 40
     -

The clock network holds 475 buffers in all (``scripts/layout_figures.py``
on L20's final DEF, against 473 in release 1.1).

Before the tree is built, ``flow/pre_cts.tcl`` swaps the ``clk_xs`` OR for
OR2x6 LVT and leaves the two core OR cells as the RTL draws them, because
these SLVT cells have the closest rise and fall delays of the cells tried
(*Bistre-SC project checks*, section Rate switch on the routed layout). It
also swaps the ``clk_a`` gate (``u_rate_mux.u_gate_a``) for ICGx1 RVT,
although the RTL instantiates the LVT cell. The OR cell's output falls
about 3 ps behind its rise at SS, and the RVT gate's output rises later and
more slowly than it falls, which gives back about 1 ps. The hook marks the rate mux's gates and its three OR cells untouchable, so that
later sizing keeps them.

The builder's options are a skew bound of 50 ps, a slew aim of 55 ps, no
inverters, no copies of clock gates, the buffers BUFx12f, BUFx6f and BUFx4f
(LVT) and the SLVT BUFx12f as root cell (``tools/flow.mk``). The f buffers'
rise and fall delays lie within 2 ps of each other at SS, where BUFx12,
BUFx8 and BUFx4 fall 2.4 to 3.4 ps behind their rise (Liberty, 20 ps input
slew and 12 fF), which lengthened the high phase of ``clk_core`` by up to
7 ps by the leaf on L25 (*L26, R6, L27 and R7* in *Bistre-SC runs*). The
SLVT roots keep the insertion under its limit: with RVT BUFx16f roots, layout
L26 reached 364.6 ps in scan shift at SS. The routed round
(``flow/eco.tcl``) swaps ``clk_a``'s root buffer (``clkbuf_0_clk_a``) to
the RVT BUFx12f before it times and repairs. It lies on ``clk_a``'s way to
the rate mux alone, and at SS it falls about 1 ps less behind its rise than
the SLVT cell. Every Vt of a cell has the same footprint and pins, so no
wire changes.

.. list-table:: Core tree by level, rate A, run L20
   :header-rows: 1

   * - level
     - cells
     - input transition, ss (ps)
     - input transition, tt (ps)
     - arrival, ss (ps)
   * - 1
     - 1 BUFx16f
     - 24.9
     - 19.4
     - 110.7
   * - 2
     - 5 BUFx12
     - 33.5 to 38.3
     - 26.0 to 31.8
     - 147.0 to 150.2
   * - 3
     - 32 ICGx1, 11 BUFx12, 1 BUFx8
     - 38.1 to 49.2
     - 27.9 to 39.9
     - 194.6 to 199.2
   * - 4
     - 32 BUFx16f behind the clock gates, 116 BUFx8 and 13 BUFx12 leaves,
       16 BUFx8 for SRAMs
     - 32.1 to 65.0
     - 22.3 to 52.8
     - 225.9 to 261.0
   * - 5
     - 215 BUFx8, 11 BUFx12
     - 18.1 to 28.2
     - 13.2 to 21.9
     - 257.1 to 266.0

Transitions and arrivals are those of the rising edge, and arrivals include
the 5% late derate and count from the ``clk_a`` port. The leaves of
level 4 drive 5,938 flops and the SRAM buffers the 16 core SRAM clock
pins. The 226 buffers of level 5 drive the 4,160 flops behind the ingress
clock gates, about 18 loads each.

The ``clk_xs`` OR cell (90.0 ps at its output) drives one BUFx16f
(93.8 ps), which drives 9 leaf buffers and 4 SRAM buffers (10 BUFx12 and
3 BUFx8 in all). Their input transitions are 33.4 to 38.4 ps at ss and
24.8 to 31.4 ps at tt, and they switch at 129.7 to 134.7 ps at ss.

Insertion and skew
------------------

.. list-table:: Insertion delay from the clock port and skew at every flop and SRAM clock pin, run L20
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
     - 247.3
     - 320.0
     - 27.6
     - 187.2
     - 20.2
   * - rate_a, rate_b
     - ``clk_xs``
     - 144.4
     - 181.9
     - 10.6
     - 105.0
     - 7.2
   * - rate_b
     - ``clk_core`` from ``clk_b``
     - 257.9
     - 332.4
     - 27.6
     - 195.2
     - 20.3
   * - scan_shift
     - ``clk_scan``, both trees
     - 255.5
     - 339.8
     - 36.7
     - 195.6
     - 21.8

The latest arrivals include the constraints' 5% late derate, and the earliest
the early one, so the skew column (the spread of late arrivals) is below the
difference of the two. Every row meets the limits of 350 ps and 80 ps. Rate A
comes to 320.0 ps, at the plan of 320 ps. Rate B comes to 332.4 ps, 17.6 ps under
the limit, against 345.0 ps in release 1.1 (ECO1), whose ``clk_b`` path
passed the same two OR cells on the older tree of L13. The latest
``clk_core`` pin in both rates is the clock pin of the dirty buffer's
lane 1 low SRAM, so the latest figures rest on the abstract SRAM views and
are estimates. The latest flop is at 317.7 ps in rate A
(``u_fifo.rd_bin_seen[3]``). The check is ``scripts/clock_check.py``
(*Bistre-SC project checks*). The table has no tt columns, because the
check reads ss and ff only.

The tree builder balances all sinks of a clock, the rate mux's own flops on
the clock ports included. It therefore delays ``clk_a``, ``clk_b`` and
``clk_scan`` on their way to the enable and reset synchronizer flops of the
rate mux to about the trees' insertion (297.8 ps at most on ``clk_a``,
323.7 ps on ``clk_b`` and 339.8 ps on ``clk_scan`` at ss). The scan shift
row's latest arrival is at the two ``clk_scan`` flops of the rate mux
(``u_rate_mux.scan_meta`` and ``scan_on``). In the trees it is 330.4 ps,
again at the dirty buffer's lane 1 low SRAM. ``clk_scan`` reaches the
``clk_xs`` scan gate at 188.9 ps and the core scan gate at 59.1 ps, because
the core tree is deeper, so in scan shift the ``clk_xs`` OR cell switches
at 238.3 ps and the core OR cell at 117.6 ps. No delay is added below the
``clk_xs`` OR cell, where it would part the ``clk_xs`` tree from the rate
mux's own ``clk_xs`` flops in the rate modes (run L5).

Timing repair after the tree reads the constraints again with the tree
built, so the port budgets count from the mean clock arrival at a port
register. Hold repair adds 685 buffers after the tree, 1,188 at global
route and 76 in the routed round (``flow/eco.tcl``), 1,949 in all, against
4,507 in release 1.1 (ECO1). In run L19, which used the same scheme,
about 1,250 of them came from the die data inputs, one per input. Their minimum
input delay of 0 ps counts from the early arrival at a port register, while
the capturing register's clock arrives late, so the hold check pays the
derate on both clock paths (24.5 ps at FF on ``die3_data[17]`` in release
1.1, 10.6 ps of it on the trunk that both share, from which no pessimism is
removed), the 8 ps hold uncertainty and the register's hold time. Without
delay every one of the 1,024 data inputs failed hold at FF in rate A, by up
to 30.2 ps. After the tree, ``flow/post_cts.tcl``
makes each of the 1,024 input buffers of ``die*_data`` a delay cell
(HB4xp67, untouchable), which gives about 23 ps more at FF than the BUFx2 it
replaces, and one hold cell per input still remains. An earlier clock at the port
registers would not help, because the reference is their own mean arrival,
and lower insertion trims only the derate (about 2.5 ps for 25 ps less
insertion). The delay cells at the inputs came with run L17 and the hold
margin of 5 ps with run L18 (*L17* and *L18* in *Bistre-SC runs*).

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

.. list-table:: Worst rising transition at the inputs of each level against the tightest graded target there, rate A, run L20
   :header-rows: 1

   * - tree
     - nets
     - i
     - target (ps)
     - ss (ps)
     - tt (ps)
   * - core
     - OR cell to level 1
     - 4
     - 252
     - 24.9
     - 19.4
   * - core
     - level 1 to level 2
     - 3
     - 204
     - 38.3
     - 31.8
   * - core
     - level 2 to level 3
     - 2
     - 156
     - 49.2
     - 39.9
   * - core
     - level 3 to level 4 (leaf, SRAM and gate buffers)
     - 1
     - 108
     - 65.0
     - 52.8
   * - core
     - gate BUFx16f to level 5
     - 1
     - 108
     - 28.2
     - 21.9
   * - core and ``clk_xs``
     - every flop and SRAM clock pin
     - 0
     - 60
     - 57.2
     - 40.4
   * - core
     - SRAM buffers to SRAM clock pins (estimate)
     - 0
     - 60
     - 37.1
     -
   * - ``clk_xs``
     - OR cell to level 1
     - 2
     - 267
     - 26.6
     - 20.1
   * - ``clk_xs``
     - level 1 to the leaf and SRAM buffers
     - 1
     - 163
     - 38.4
     - 31.4
   * - ``clk_xs``
     - SRAM buffers to SRAM clock pins (estimate)
     - 0
     - 60
     - 36.6
     -

Every clock pin stays under 60 ps at ss and tt (57.2 ps and 40.4 ps at
most, both at ``g_bank[1].u_bank.queue[0][37]``), and every trunk net lies
far inside its graded target. The tree was not built to the graded targets.
The trunk runs at about the leaves' transition, as the builder's single aim
gives. On the trunk, only inputs of level 4 exceed that aim of 55 ps
(65.0 ps at most).
A trunk relaxed toward the graded targets would need fewer or smaller
buffers, at the cost of insertion delay, which already reaches the plan of
320 ps in rate A and exceeds it in rate B.

SRAM clock pins
---------------

The tree builder would balance SRAM clock pins apart from the flops. Before
the tree is built, every SRAM clock pin is taken off its net
(``flow/pre_cts.tcl``). After it, each pin gets a buffer of its own, of the
size of the leaf buffer chosen for it, fed from that leaf buffer's input net
and placed in the pin channel (``flow/post_cts.tcl``). The SRAM then sees the
insertion delay of the flops, and its 25 fF clock pin does not load a leaf.
Only leaves that drive plain or scan flops through buffers are chosen, never
one behind a clock gate. The 16 write and read clock pins of the banks and
the dirty buffer, and the four write clock pins of the egress FIFO, hang on
the core tree, and the FIFO's four read clock pins on the ``clk_xs`` tree.

.. list-table:: SRAM clock branches, rate A, run L20 (arrivals and transitions are estimates)
   :header-rows: 1

   * - SRAM
     - pin
     - cell
     - feed net driven by
     - arrival, ss (ps)
     - arrival, ff (ps)
     - transition, ss (ps)
   * - ``g_bank[0].u_bank.u_ram.u_macro``
     - ``wclk``
     - BUFx8
     - ``clkbuf_4_11__f__11174_``
     - 308.1
     - 178.7
     - 36.5
   * - ``g_bank[0].u_bank.u_ram.u_macro``
     - ``rclk``
     - BUFx8
     - ``clkbuf_4_11__f__11174_``
     - 308.2
     - 178.8
     - 36.6
   * - ``g_bank[1].u_bank.u_ram.u_macro``
     - ``wclk``
     - BUFx8
     - ``clkbuf_4_11__f__11174_``
     - 303.7
     - 174.3
     - 36.4
   * - ``g_bank[1].u_bank.u_ram.u_macro``
     - ``rclk``
     - BUFx8
     - ``clkbuf_4_11__f__11174_``
     - 303.8
     - 174.3
     - 36.4
   * - ``g_bank[2].u_bank.u_ram.u_macro``
     - ``wclk``
     - BUFx8
     - ``clkbuf_4_11__f__11174_``
     - 308.7
     - 179.3
     - 36.4
   * - ``g_bank[2].u_bank.u_ram.u_macro``
     - ``rclk``
     - BUFx8
     - ``clkbuf_4_11__f__11174_``
     - 308.7
     - 179.3
     - 36.4
   * - ``g_bank[3].u_bank.u_ram.u_macro``
     - ``wclk``
     - BUFx8
     - ``clkbuf_4_11__f__11174_``
     - 304.2
     - 174.8
     - 36.4
   * - ``g_bank[3].u_bank.u_ram.u_macro``
     - ``rclk``
     - BUFx8
     - ``clkbuf_4_11__f__11174_``
     - 304.3
     - 174.8
     - 36.4
   * - ``u_dirty.g_lane[0].u_ram_high.u_macro``
     - ``clk``
     - BUFx8
     - ``clkbuf_4_6__f__11174_``
     - 295.8
     - 168.7
     - 36.4
   * - ``u_dirty.g_lane[0].u_ram_low.u_macro``
     - ``clk``
     - BUFx8
     - ``clkbuf_4_7__f__11174_``
     - 316.8
     - 184.4
     - 37.0
   * - ``u_dirty.g_lane[1].u_ram_high.u_macro``
     - ``clk``
     - BUFx8
     - ``clkbuf_4_7__f__11174_``
     - 317.5
     - 185.1
     - 36.8
   * - ``u_dirty.g_lane[1].u_ram_low.u_macro``
     - ``clk``
     - BUFx8
     - ``clkbuf_4_7__f__11174_``
     - 319.8
     - 187.3
     - 37.0
   * - ``u_fifo.g_ram[0].u_ram.u_macro``
     - ``wclk``
     - BUFx8
     - ``clkbuf_4_9__f__11174_``
     - 302.5
     - 171.7
     - 36.6
   * - ``u_fifo.g_ram[1].u_ram.u_macro``
     - ``wclk``
     - BUFx8
     - ``clkbuf_4_9__f__11174_``
     - 303.5
     - 172.7
     - 36.7
   * - ``u_fifo.g_ram[2].u_ram.u_macro``
     - ``wclk``
     - BUFx8
     - ``clkbuf_4_7__f__11174_``
     - 317.4
     - 185.0
     - 37.0
   * - ``u_fifo.g_ram[3].u_ram.u_macro``
     - ``wclk``
     - BUFx8
     - ``clkbuf_4_7__f__11174_``
     - 318.2
     - 185.8
     - 37.1
   * - ``u_fifo.g_ram[0].u_ram.u_macro``
     - ``rclk``
     - BUFx12
     - ``clkbuf_0__11173_`` (``clk_xs``)
     - 177.5
     - 101.3
     - 27.8
   * - ``u_fifo.g_ram[1].u_ram.u_macro``
     - ``rclk``
     - BUFx8
     - ``clkbuf_0__11173_`` (``clk_xs``)
     - 181.8
     - 102.4
     - 36.6
   * - ``u_fifo.g_ram[2].u_ram.u_macro``
     - ``rclk``
     - BUFx8
     - ``clkbuf_0__11173_`` (``clk_xs``)
     - 181.7
     - 102.3
     - 36.4
   * - ``u_fifo.g_ram[3].u_ram.u_macro``
     - ``rclk``
     - BUFx12
     - ``clkbuf_0__11173_`` (``clk_xs``)
     - 181.0
     - 104.6
     - 28.1

The buffers are named ``sram_clock_N_PIN_buffer`` after the SRAM's instance
number and pin. They are added after the builder has balanced the tree, so
the builder never sees their inputs or the wire out to the pin channels.
In L20 the core SRAM buffers hang on four of the level-3 nets. The eight
bank buffers share the net of ``clkbuf_4_11__f__11174_``, and the five
buffers on the net of ``clkbuf_4_7__f__11174_`` (three lanes of the dirty
buffer and the east half of the egress FIFO) give the latest core SRAM
arrivals, 316.8 to 319.8 ps. The hook takes the leaf nearest to each pin
among those that drive plain or scan flops. Up to run L11 it took only flops
whose cell name contains ``DFF``, which the SDFH scan flops do not, and fed
the SRAM buffers from distant leaves (run L12).

Changes from release 1.1
------------------------

Release 1.1 kept L13's tree and changed only the core root cells by its
ECO. L20 is a new layout from the RTL, so placement and both trees were
built again, with the two-OR root in place before the tree. The table
compares the clock check and the clock tree report of the two databases.

.. list-table:: Clock figures of release 1.1 (ECO1) and run L20, ss unless stated
   :header-rows: 1

   * - figure
     - release 1.1 (ECO1)
     - L20
     - limit
   * - ``clk_core`` latest, rate A (ps)
     - 332.2
     - 320.0
     - 350 (plan 320)
   * - ``clk_core`` latest, rate B (ps)
     - 345.0
     - 332.4
     - 350 (plan 320)
   * - ``clk_scan`` latest, scan shift (ps)
     - 344.3
     - 339.8
     - 350 (plan 320)
   * - ``clk_core`` skew, rate A and rate B (ps)
     - 31.1 and 31.2
     - 27.6 and 27.6
     - 80
   * - ``clk_scan`` skew over both trees (ps)
     - 31.2
     - 36.7
     - 80
   * - ``clk_xs`` latest and skew, rate A (ps)
     - 214.8 and 25.5
     - 181.9 and 10.6
     - 350 and 80
   * - ``clk_core`` latest and skew at ff, rate A (ps)
     - 194.7 and 21.5
     - 187.2 and 20.2
     -
   * - ``clk_core`` latest at ff, rate B (ps)
     - 203.1
     - 195.2
     -
   * - arrival at ``u_rate_mux.u_or/Y``, rate A (ps)
     - 109.6
     - 106.9
     -
   * - input transition of the level 1 BUFx16f (ps)
     - 32.3
     - 24.9
     -
   * - largest clock pin transition, ss and tt (ps)
     - 51.0 (tt 36.9 in L13)
     - 57.2 and 40.4
     - 60
   * - buffers of the core tree, SRAM buffers included
     - 415
     - 421
     -
   * - buffers of the ``clk_xs`` tree, SRAM buffers included
     - 18
     - 14
     -

Insertion fell by 12.2 ps in rate A, 12.6 ps in rate B and 4.5 ps in scan
shift, and ``clk_core`` skew by 3.5 ps. The ``clk_xs`` tree has four fewer
buffers and arrives 32.9 ps earlier, and the skew over both trees in scan
shift rose to 36.7 ps, within the limit. Level 5 holds 226 buffers against
204 in L13. The causes of these differences within the builder were not
analysed.

Reproducing the figures
-----------------------

.. code-block:: sh

   make clock-tree-report
   make check-clocks CTS_DEF=build/flow/final.def \
     CTS_SPEF_SS=$PWD/build/flow/results/asap7/bistre_sc/eco/6_final.spef \
     CTS_SPEF_FF=$PWD/build/flow/results/asap7/bistre_sc/eco/6_final.spef

The first writes ``build/flow/reports/clock_tree_ss.txt`` and
``clock_tree_tt.txt`` with ``flow/report_clock_tree.tcl`` on the final
database (``build/flow/results/asap7/bistre_sc/eco/6_final.odb``, the
result of the flow's routed hold round), with rising-edge transitions
only. The second gives the insertion table, and ``make signoff`` runs it
with these files. The clock check reads one extraction for both corners,
because the kit has one set of RC rules. The root and gate arrivals, the
latest sinks and the SRAM branches were read on L20's final database,
extraction and mode constraints in timing sessions of their own, one
corner a session, which no make target repeats, and agree with the clock
check within 0.3 ps. The transitions of the falling edge, the ff
transitions of the tree levels and the routed lengths and layers of the
clock nets were not measured on L20. The power of the tree was not
measured.
