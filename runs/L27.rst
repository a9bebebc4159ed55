L26, R6, L27 and R7: the notch cleared after global placement, and a clock tree of f buffers
============================================================================================

These four layouts are L25 and R5 with changes to the flow alone; the
sources are those of release 1.6. L26 (the L, ``make final``) and R6
(Bistre-SC-R, ``make rect-layout``) took a step after global placement that
moves cells out of the notch's placement blockage, and a clock tree of f
buffers below RVT BUFx16f roots with ``clk_core``'s ``clk_a`` gate at RVT.
L26's clock check then failed on the scan shift insertion. L27 and R7 keep
the notch step and the f buffers, take the SLVT BUFx12f as the roots of
every tree and clock port, and swap ``clk_a``'s own root buffer to RVT in
the routed round. Global placement itself is unchanged, and gives L25's and
R5's final HPWL (267,840 and 263,194 um) on all four.

L27 and R7 are the layouts of release 1.7. Their final DEFs are
``build/flow/final.def`` and ``build/rect/rect.def``, with SHA-256
``01a275a5a34843bba8900ac3f2cc707dc4e93c5293a69b6a4360a031db02b8c9`` (L27)
and ``c0f005c6d91a3cf70094a789636d3bfed5b9e5511daca9db904945532d6ed844``
(R7). The same DEFs came out of two builds each, the second in an empty
build folder. L26's and R6's DEFs had the SHA-256 values
``e1be82b23c99e5713471f0a1584387dbeb0e92aaef493e795aacdc22434cc894`` and
``ce93f458fb3e113960f085bc07e904520ab63da8f4b6dc2b2dca7ca6b2ea6513``; they
build at commit ``5daae19``.

The notch
---------

The L's floorplan check after global placement failed on the sources of
release 1.6 (*Release 1.6*, section The L's floorplan check)::

    FAIL input1670 lies in the notch
    check_floorplan: 1 failures

Global placement sees the notch's placement blockage only as density, and
left ``egr_credit``'s input buffer ``input1670`` with its centre about
0.6 um inside the notch's west edge, beside its pin there.
``flow/notch_clear.tcl``, now the first step after global placement, moves
each movable cell whose centre lies in the blockage (the notch and the
1.08 um pin band under its south edge) to just outside the nearer of the
blockage's west and south edges. On the L it moved the buffer and 17 output
buffers of the south edge's pins, by 0.25 to 0.32 um, out of the pin band
(flow log, origins in um)::

    notch: input1670 moved from (84.461, 85.938) to (83.700, 85.938) um
    notch: output1719 moved from (128.183, 83.138) to (128.183, 82.890) um
    notch: output1864 moved from (97.871, 83.209) to (97.871, 82.890) um
    notch: 18 cells moved out of the notch

On the rectangle, whose notch holds no area, it moves nothing (``notch: 0
cells moved out of the notch``). L26 and L27 share this placement, and
``make check-floorplan`` and ``make check-floorplan-name-order`` pass on it,
with the check unchanged (``make l-flow-checks`` on L27: ``check_floorplan: passed``, every chain at most 2.25 times its estimate). The ``check_floorplan`` row is gone
from ``signoff/pending``.

The rate switch
---------------

On L25 and R5 the rate switch with the layout's delays fell below release
1.5's figures, most at the leaf at SS (489 ps on L25 against 495 ps on the
patched L23). The clock path from the ``clk_a`` port was read arc by arc in
the SDF that ``make rate-switch-layout`` writes from the routed database (SS
at its maximum values, FF at its minimum values). The low phase less 500 ps
is the sum of the rise delays less the sum of the fall delays from the port.
The simulator's figures lie up to 2 ps from that sum, because it rounds
every arc and the edges of ``clk_a`` to 1 ps. L25 at SS, to the rate
sequencer's leaf (delays in ps, the last column summed from the port with
the wires)::

    BUFx16f_ASAP7_75t_L  clkbuf_0_clk_a            r 29.31  f 32.00  r-f -2.70  sum -0.42
    ICGx1_ASAP7_75t_L    u_rate_mux.u_gate_a       r 17.91  f 17.47  r-f +0.44  sum +0.02
    OR2x6_ASAP7_75t_SL   u_rate_mux.u_or           r 24.45  f 27.27  r-f -2.82  sum -2.81
    BUFx16f_ASAP7_75t_L  clkbuf_0__11237_          r 26.88  f 28.96  r-f -2.08  sum -4.90
    BUFx12_ASAP7_75t_L   clkbuf_2_0_0__11237_      r 41.14  f 42.45  r-f -1.31  sum -6.20
    BUFx12_ASAP7_75t_L   clkbuf_4_9__f__11237_     r 43.83  f 46.65  r-f -2.82  sum -8.85
    BUFx8_ASAP7_75t_L    clkbuf_leaf_93__11237_    r 47.56  f 48.55  r-f -0.99  sum -9.83

Every buffer of the tree falls later than it rises, so the tree added up to
7 ps to ``clk_core``'s high phase by the leaf. The f buffers' rise and fall
delays lie closer together at SS (Liberty at SS, 20 ps input slew and
12 fF):

.. list-table::
   :header-rows: 1

   * - cell
     - rise less fall (ps)
     - f cell
     - rise less fall (ps)
   * - BUFx12_ASAP7_75t_L
     - -3.4
     - BUFx12f_ASAP7_75t_L
     - -1.6
   * - BUFx8_ASAP7_75t_L
     - -3.1
     - BUFx6f_ASAP7_75t_L
     - -0.8
   * - BUFx4_ASAP7_75t_L
     - -2.4
     - BUFx4f_ASAP7_75t_L
     - +0.1

L26 and R6 took three changes. The tree builder's options and
``CTS_BUF_LIST`` name BUFx12f, BUFx6f and BUFx4f, and the root cell became
the RVT BUFx16f, which falls about 1 ps less behind its rise than the LVT
one (commit ``8df0a5f``). ``flow/pre_cts.tcl`` swaps ``u_rate_mux.u_gate_a``
to ICGx1_ASAP7_75t_R before the tree, although the RTL instantiates the LVT
cell (``4dda7a6``). The RVT gate's output rises later and more slowly than
it falls, which gives back about 1 ps against the OR cell, whose output
falls about 3 ps behind its rise at SS.

Each variant below was a whole layout run from global placement on, and its
SDF was read in the same way. The shift is the change of the low phase in
ps (positive: longer) at the mux output and at the leaf. The variants that
are not named by a layout were built in build folders of their own and
were not signed off.

.. list-table:: Low phase shift from the SDF sums, ps
   :header-rows: 1

   * - layout, tree cells, roots, ``clk_a`` gate
     - mux SS
     - mux FF
     - leaf SS
     - leaf FF
   * - L25: BUFx12, BUFx8, BUFx4, BUFx16f LVT roots, gate LVT
     - -2.81
     - -1.46
     - -9.83
     - -4.75
   * - L, f buffers, BUFx12f RVT roots, gate RVT
     - +1.34
     - -0.89
     - +3.48
     - -3.29
   * - L, f buffers, BUFx16f LVT roots, gate RVT
     - -2.06
     - -1.20
     - -0.93
     - -4.16
   * - L, BUFx12f and BUFx6f only, BUFx16f RVT roots, gate RVT
     - -0.28
     - -1.05
     - -1.34
     - -4.56
   * - L, f buffers, BUFx12f SLVT roots, gate RVT
     - -2.26
     - -1.17
     - +0.72
     - -3.06
   * - L26: f buffers, BUFx16f RVT roots, gate RVT
     - -1.44
     - -1.04
     - -2.77
     - -3.08
   * - L27: f buffers, BUFx12f SLVT roots, ``clk_a``'s root RVT, gate RVT
     - -0.64
     - -0.84
     - +2.33
     - -2.73
   * - R5
     - -2.04
     - -1.78
     - -4.36
     - -4.37
   * - R, f buffers, BUFx12f RVT roots, gate RVT
     - +3.36
     - -0.55
     - +8.47
     - -3.51
   * - R, f buffers, BUFx16f RVT roots, gate RVT
     - +1.37
     - -0.88
     - +3.58
     - -3.71
   * - R6: as above, gate LVT from the routed round on
     - +0.50
     - -1.20
     - +2.70
     - -4.03
   * - R, f buffers, BUFx12f SLVT roots, gate RVT
     - -2.12
     - -1.42
     - +2.21
     - -3.29
   * - R7: as L27
     - +0.07
     - -0.88
     - +4.40
     - -2.75

L26 at SS::

    BUFx16f_ASAP7_75t_R  clkbuf_0_clk_a            r 39.22  f 41.42  r-f -2.20  sum +0.02
    ICGx1_ASAP7_75t_R    u_rate_mux.u_gate_a       r 23.45  f 22.69  r-f +0.76  sum +0.78
    OR2x6_ASAP7_75t_SL   u_rate_mux.u_or           r 26.71  f 28.92  r-f -2.21  sum -1.44
    BUFx16f_ASAP7_75t_R  clkbuf_0__11237_          r 38.34  f 40.92  r-f -2.59  sum -4.02
    BUFx12f_ASAP7_75t_L  clkbuf_2_0_0__11237_      r 34.33  f 33.67  r-f +0.66  sum -3.34
    BUFx4f_ASAP7_75t_L   clkbuf_4_8_0__11237_      r 28.90  f 30.48  r-f -1.57  sum -4.81
    BUFx12f_ASAP7_75t_L  clkbuf_5_6__f__11237_     r 29.55  f 29.09  r-f +0.46  sum -4.35
    BUFx12f_ASAP7_75t_L  clkbuf_leaf_60__11237_    r 38.14  f 36.59  r-f +1.55  sum -2.79

With the L's configuration of L26 the derivative's high phase at the mux
output came out at 497 ps at SS (base grade), below R3's 498 ps: its OR
cell drives a longer way to its tree root (41.0 ps rising at SS against
26.7 ps on the L), which lifts the OR's falling edge. R6 therefore took the
LVT gate again in its routed round (``GATE_A_MASTER``, commit ``5daae19``),
which gave 498 ps at the mux output at both corners.

L26's clock check failed (section Sign-off of L26). Every path from a clock
port passed two RVT BUFx16f, one at the port and the tree's root below the
OR cell, and they are slower than the LVT cells of L25 (39.2 and 38.3 ps
rising at SS on ``clk_a``'s path, against 29.3 and 26.9 ps). The SLVT
BUFx12f as root cell (``6d7690a``) keeps the insertion down, but at SS it
falls about 3 ps behind its rise, 1 ps more than the RVT cell, and the
variant with SLVT roots alone left the mux output's low phase 2.3 ps short
at SS. ``clk_a``'s root buffer (``clkbuf_0_clk_a``) lies on ``clk_a``'s
way to the rate mux alone, so the routed round (``flow/eco.tcl``) swaps it
to the RVT BUFx12f before it times and repairs (``4e8542e``), and the
other clocks keep their SLVT roots. Every Vt of a cell has the same
footprint and pins, so no wire changes::

    eco: clkbuf_0_clk_a BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_R

With this root both shapes keep the RVT gate of the pre-CTS step, and the
derivative's own gate setting went.

The rate switch with the layout's delays, shortest phases over the 20
steps of each corner, high / low in ps:

.. list-table::
   :header-rows: 1

   * - point, grade, corner
     - L25
     - L26
     - L27
     - R5
     - R6
     - R7
   * - mux output, base, SS
     - 502 / 496
     - 499 / 500
     - 499 / 500
     - 501 / 497
     - 498 / 501
     - 499 / 500
   * - mux output, base, FF
     - 502 / 497
     - 498 / 501
     - 501 / 498
     - 502 / 497
     - 501 / 498
     - 500 / 498
   * - leaf, base, SS
     - 510 / 489
     - 501 / 498
     - 496 / 503
     - 504 / 494
     - 496 / 503
     - 496 / 502
   * - leaf, base, FF
     - 504 / 495
     - 501 / 498
     - 501 / 498
     - 504 / 495
     - 503 / 495
     - 501 / 498
   * - mux output, 1125, SS
     - 446 / 440
     - 443 / 443
     - 443 / 443
     - 445 / 441
     - 442 / 444
     - 443 / 444
   * - mux output, 1125, FF
     - 445 / 441
     - 442 / 444
     - 444 / 442
     - 445 / 441
     - 444 / 442
     - 444 / 442
   * - leaf, 1125, SS
     - 453 / 434
     - 445 / 441
     - 439 / 447
     - 448 / 438
     - 439 / 447
     - 440 / 446
   * - leaf, 1125, FF
     - 448 / 438
     - 444 / 442
     - 445 / 441
     - 449 / 438
     - 447 / 439
     - 446 / 442

Release 1.5's figures (the shorter phase, at SS and FF) were 498 and 498 ps
at the mux output on the L (patched L23), 495 and 495 ps at the leaf, 442
and 442 ps and 439 and 440 ps at grade 1125, and on R3 498 and 498 ps, 492
and 494 ps, 441 and 441 ps and 436 and 437 ps. L27 and R7 reach or pass
them everywhere, and no step shows a switch pulse. The check still fails at
both grades, on the high phase as well as the low one, and
``rate_switch_layout`` stays in ``signoff/pending``. Every arc from the
``clk_a`` port to the mux output has a rise-fall difference of about 1 ps at
FF and up to 3 ps at SS that changes with load and slew, and the ratio of
SS to FF differs from arc to arc (about 3.7 on the port wire, 1 to 3 on the
cells), so no choice of cells makes both corners even to within a
picosecond. The simulator rounds every arc and the edges of ``clk_a`` to
1 ps, so its figures lie up to 2 ps from the SDF sums. The delays through
the SRAMs rest on their abstract views, and the figures that depend on
them are estimates.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - stage
     - L27
     - R7
   * - global placement, final HPWL (um)
     - 267,840 (as L25 and L26)
     - 263,194 (as R5 and R6)
   * - cells moved out of the notch
     - 18
     - 0
   * - global route overflow
     - 13 (M6)
     - 19 (M6)
   * - routed round, worst setup and hold before repair (ps)
     - +72.2, +6.1
     - +81.3, +5.2
   * - routed round, hold repair
     - no endpoint under 5 ps; 38 hold buffers on 538 endpoints that met
       hold narrowly; 80 nets routed again
     - no endpoint under 5 ps; 25 hold buffers on 209 endpoints; 50 nets
       routed again
   * - delay-cell stage (R only)
     -
     - 3 delay cells, on the egress credit inputs ``u_fifo.credits[6]``,
       ``[4]`` and ``[5]`` at 0.5, 4.1 and 4.8 ps
   * - routed wire (um)
     - 337,961 (L25 336,832, L26 337,120)
     - 336,737 (R5 339,725, R6 339,876)
   * - placed cells, cell area (um2)
     - 37,972, 6,507.1 (L25 37,980, 6,505.2)
     - 37,894, 6,501.3 (R5 38,505, 6,520.9)
   * - clock tree buffers, hold buffers, timing repair
     - 498, 1,925, 3,469 (L25 492, 2,033, 3,448)
     - 503, 1,623, 3,505 (R5 517, 2,002, 4,098)

Sign-off of L26
---------------

Whole sign-off runs of the working copy at commit ``5daae19`` with
``--record`` gave SIGNOFF PASS on L26 at both grades, 28 checks passed in
each, with +137.3 and +89.0 ps of setup, +5.8 ps of hold, 86.44 and
93.93 mW, 6,514.4 um2 and 337,120 um. Its own checks then failed on the
clock check as well as the rate switch::

    scan_shift  SS     clk_scan  clk_scan   10478      0   270.1   364.6    42.2  insertion over 350
    FAIL scan_shift SS clk_scan: insertion over 350

``clk_core`` reached 339.7 ps in rate A and 348.1 ps in rate B at SS
(L25 314.4, 328.3 and 341.0 ps in the three modes). R6's sign-off runs were
stopped before their end, when L26's clock check had failed, and L26 and
R6 were not taken further. ``runs/signoff.csv`` holds L27's and R7's
figures.

Sign-off of L27
---------------

Whole sign-off runs of the working copy at commit ``4e8542e`` with
``--record``, two side by side with five threads each, 46 minutes for the
L's pair::

    SIGNOFF PASS bistre_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bistre_sc_g1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: L27, worst slack by mode at sign-off, ps
   :header-rows: 1

   * - mode, corner
     - base grade
     - grade 1125
   * - rate_a, SS, setup
     - +117.8 (``egr_credit`` to ``u_fifo.credits[1]``, ``clk_xs``)
     - +82.5 (``g_port[1].u_ingress.read_slot[1]`` to
       ``u_xbar.g_bank[0].priority_mask[4]``, ``clk_core``)
   * - rate_b, SS, setup
     - +117.8 (``egr_credit``)
     - +117.8
   * - scan_shift, SS, setup
     - +518.2
     - +410.4 (``u_rate_mux.a_on`` to the ``clk_a`` gate's enable)
   * - hold, FF: rate_a, rate_b, scan_shift
     - +7.6 in each (``g_bank[1].u_bank.init_done`` to the scan input of
       ``init_index[5]``)
     - the same
   * - removal, SS and FF
     - +49.6 at SS (``u_sync_any_xs`` to ``rd_entered``), +13.1 at FF
     - the same

.. list-table:: L27 at sign-off, estimates where they rest on the SRAM models
   :header-rows: 1

   * - figure
     - base grade
     - grade 1125
     - goal
   * - power (mW)
     - 86.65
     - 94.16
     - 87.05 and 94.59
   * - worst drop VDD, VSS
     - 1.49%, 1.54%
     - 1.63%, 1.64%
     - 2%
   * - cell area, wire
     - 6,507.1 um2, 337,961 um
     - the same layout
     - 6,583 um2, 344,751 um
   * - clock skew, latest arrival, clock slew (sign-off)
     - 39.7 ps, 274.3 ps, 35.9 ps
     - the same tree
     -
   * - coverage lines and branches, mutants
     - 98.2%, 98.7%, 30 of 30 and 20 of 20
     - the same
     -

The project's own checks on L27 (``make own-checks``), after the pair, 23
minutes:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - 2.6% of 37,972 cells (972 SLVT, 3,060 LVT, 33,940 RVT)
   * - clock check, skew and insertion
     - passes: ``clk_core`` reaches 311.7 ps in rate A and 304.3 ps in rate
       B at SS (skew 31.1 ps), ``clk_xs`` 188.5 ps (24.6 ps), ``clk_scan``
       320.1 ps in scan shift (47.6 ps), every FF row 182.6 ps at most
   * - scan shift
     - 16 chains, 10,407 flops, all traced and shifted
   * - rate switch on the RTL
     - pass in its three runs (plain, core resets in the switch, scan mode
       changes)
   * - rate switch on the routed netlist (pending)
     - section The rate switch, above; 570 to 580 summaries a run, no
       other error
   * - rate switch on the netlist without the interlock
     - fails with a switch pulse at every corner, down to 27 ps at the base
       grade and 24 ps at grade 1125, as expected
   * - views check, worst difference
     - +0.86 ps (``egr_data[248]``, ``clk_scan`` late fall, scan shift at
       SS), tolerance 10 ps
   * - views check on damaged views, spare-flop clock check
     - both fail as expected
   * - placed cells, spare cells
     - 37,972; 385 gates and flops in 55 clusters, none used
   * - die-input hold at FF, least
     - +8.1 ps (rate A), +7.9 ps (rate B), +7.7 ps (scan shift), with
       1,012 hold cells on the worst paths

The L's pair ended with exit status 2, on ``rate-switch-layout`` alone.
The L's flow checks (``make l-flow-checks``) passed on L27's placement:
the floorplan check, the name-order check with chain-length faults alone,
the placed netlist with its scan ports EQUIVALENT to the RTL, and the bad
inputs failing as expected.

Sign-off of R7
--------------

Whole sign-off runs of the same working copy with ``--record``, side by
side with five threads each, 45 minutes::

    SIGNOFF PASS bistre_sc_r: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bistre_sc_r_g1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: R7 at sign-off, estimates where they rest on the SRAM models
   :header-rows: 1

   * - figure
     - base grade
     - grade 1125
     - goal or limit
   * - worst setup, SS
     - +133.9 ps (``egr_credit`` to ``u_fifo.credits[1]``, ``clk_xs``)
     - +90.5 ps (``g_bank[2].u_bank.queue[7][10]`` to
       ``g_port[2].u_ingress.read_slot[0]``, ``clk_core``)
     - +50 ps
   * - worst hold, FF
     - +4.4 ps (scan shift, ``egr_credit`` to ``u_fifo.credits[1]``);
       +10.2 ps in rates A and B
     - the same
     - met
   * - power (mW)
     - 86.47
     - 93.96
     - 87.05 and 94.59
   * - worst drop VDD, VSS
     - 1.58%, 1.83%
     - 1.67%, 1.91%
     - 2%
   * - cell area, wire
     - 6,501.3 um2, 336,737 um
     - the same layout
     - 6,583 um2, 344,751 um
   * - clock skew, latest arrival, clock slew (sign-off)
     - 29.2 ps, 275.1 ps, 37.1 ps
     - the same tree
     -

The worst ``VSS`` point is the ``clk_xs`` tree's root buffer
(``clkbuf_0__11236_``, SLVT BUFx12f) in the channel east of the FIFO, at
(123.6, 82.1) um; on R5 that root was an LVT BUFx16f and the rail read
1.64% and 1.76%. The worst ``VDD`` point is an SRAM write clock buffer
beside it, at (123.4, 79.7) um.

The project's own checks on R7 (``make rect-own-checks``), after the pair,
21 minutes:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - 9.3% of 37,894 cells (3,531 SLVT, 2,915 LVT, 31,448 RVT)
   * - clock check, skew and insertion
     - passes: ``clk_core`` reaches 321.7 ps in rate A and 315.7 ps in rate
       B at SS (skew 39.1 ps), ``clk_xs`` 197.7 ps (7.2 ps), ``clk_scan``
       311.1 ps in scan shift (39.2 ps), every FF row 181.2 ps at most
   * - scan shift
     - 16 chains, 10,407 flops, all traced and shifted
   * - rate switch on the RTL
     - pass in its three runs
   * - rate switch on the routed netlist (pending)
     - section The rate switch, above; 570 to 580 summaries a run, no
       other error
   * - rate switch on the netlist without the interlock
     - fails with a switch pulse at every corner, down to 29 ps at the base
       grade and 22 ps at grade 1125, as expected
   * - views check, worst difference
     - +5.84 ps (``die4_valid``, ``clk_scan`` hold, rise, scan shift at SS),
       tolerance 10 ps; the damaged views fail with all four reasons
   * - top-level route to the LEF
     - 1,343 signal pins, 0 violations, every net routed; 4,591 violations
       without the design-rule width, as expected
   * - placed cells, spare cells
     - 37,894; 378 gates and flops in 54 clusters, none used
   * - die-input hold at FF, least
     - +8.7 ps (rate A), +8.4 ps (rate B), +8.0 ps (scan shift), with 825
       hold cells on the worst paths

The derivative's pair ended with exit status 2, on ``rate-switch-layout``
alone.
