Bistre-SC runs
==============

Layout runs from the frozen outline onward. Each starts from the synthesis of
run S2 in *Bistre-SC floorplan* and the placement flow of run P3, changed as
its record says. Slacks are in ps. Unless a row names the sign-off run, they
are the flow's own figures with the flow's constraints (``constraints/flow.sdc``,
rate A with ``clk_scan`` beside it) at ss, and they rest on the abstract SRAM
timing views, so they are estimates. Area is that of cells and SRAMs, without
fill. The layout in ``build/flow`` of a checkout is L27 once ``make final``
has run, and that in ``build/rect`` is R7 once ``make rect-layout`` has. Databases of earlier runs were kept only in the working copies
where they ran.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - global route overflow
     - router faults
     - area (um2)
     - record
   * - L1
     - clock tree
     - +21.6 (placement parasitics)
     - 0
     - +15.0 (4,937 buffers)
     -
     -
     -
     - *L1: first clock trees*
   * - L2
     - global route, stopped in pin access
     -
     -
     -
     -
     -
     -
     - *L2: global route stopped at the SRAM pins*
   * - L3
     - detailed route, extraction refused
     - +17.1 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - 1,677
     - 11,787
     - *L3 and L4*
   * - L4
     - detailed route, extraction refused
     - not read
     - not read
     - not read
     - 1 (M6)
     - 366
     - 11,732
     - *L3 and L4*
   * - L5
     - GDS, whole sign-off run
     - +52.6; sign-off -268 (``scan_in[15]``)
     - 0; sign-off -400 (rate B, ss)
     - sign-off -22.8 (scan shift, ss)
     - 1 (M4)
     - 0; sign-off drc: 2 rules
     - 11,734
     - *L5 and L6*
   * - L6
     - GDS
     - +76.9
     - 0
     - not read
     - 0
     - 0
     - 11,732
     - *L5 and L6*
   * - L7
     - clock tree, stopped
     -
     -
     -
     -
     -
     -
     - *L7 to L10*
   * - L8
     - GDS after the ECO
     - +54.5
     - 0
     - +3.6 before the ECO, all modes
     - not read
     - 0
     - not read
     - *L7 to L10*
   * - L9
     - GDS after the ECO
     - +62.9
     - 0
     - not read
     - 2 (M4, M6)
     - 0
     - 11,697
     - *L7 to L10*
   * - L10
     - GDS after the ECO, whole sign-off run
     - +62.9
     - 0
     - +8.2 before the ECO, all modes
     - 2 (M4, M6)
     - 0
     - 11,697
     - *L7 to L10*, *L10: sign-off run*
   * - L11
     - GDS after the ECO; sign-off checks of power, ir, slack, electrical, drc, routing, lvs
     - +27.5; sign-off +43.1 (rate A, ss)
     - 0
     - -1.3 before the ECO, all modes; sign-off +12.6 (ff)
     - 3 (M4, M6)
     - 0
     - 11,734
     - *L11: denser upper grid*
   * - L12a
     - global route, stopped
     - +20.3 (global route)
     - 0
     -
     - 21 (M6: 20)
     -
     -
     - *L12: SRAM macro grids and the widest upper mesh*
   * - L12
     - GDS after the ECO; whole sign-off run from a clean checkout
     - +48.8; sign-off +65.4 (rate A, ss)
     - 0
     - +7.6 before the ECO, all modes; sign-off +14.0 (ff)
     - 1 (M6)
     - 0
     - 11,658
     - *L12: SRAM macro grids and the widest upper mesh*
   * - L13
     - GDS after the ECO; whole sign-off run from a clean checkout, SIGNOFF PASS
     - +82.3; sign-off +93.5 (rate A, ss)
     - 0
     - +9.1 before the ECO, all modes; sign-off +14.4 (ff)
     - 28 (M6: 27)
     - 0
     - 11,695
     - *L13: half-pitch M5 straps and denser M7 and SRAM grids*
   * - L14
     - GDS and views, trial after release 1.0, not adopted; whole sign-off run
       passes but the record check
     - +23.7; sign-off +35.8 (ss)
     - 0
     - sign-off +12.2 (ff)
     - 32
     - 0
     -
     - *L14: no full adder cells, a trial for the views check*
   * - ECO1
     - ECO on L13's final database, GDS and views (release 1.1); whole
       sign-off run of both configurations from a clean checkout
     - +81.8; sign-off +93.9 (rate A, ss)
     - 0
     - sign-off +14.3 (ff)
     - 72 before detailed routing, incremental
     - 0
     - 11,708
     - *ECO1: full adders and the rate mux OR on L13's database*
   * - L15
     - global route, release 1.2's sources with scan stitched after placement
     - +19.5 (global route)
     - 0
     - 8,338 hold cells at global route
     - 12
     -
     -
     - *L15: release 1.1's fixes in the sources, scan stitched after placement*
   * - L16
     - global route
     - +70.2 (global route)
     - 0
     - 2,872 hold cells at global route
     - 34
     -
     -
     - *L16: delay cells, setup margin and leaf order*
   * - L17
     - GDS after the ECO
     - +75.2
     - 0
     - 2,362 hold cells
     - 31
     - 0
     - 11,405
     - *L17: tie nets kept whole, delay-cell input buffers*
   * - L18
     - GDS after the ECO
     - +74.4; +9.9 in the sign-off modes before the ECO (``scan_out[5]``)
     - 0
     - 1,951 hold cells
     - 26
     - 0
     - 11,407
     - *L18: hold margin of the routed round*
   * - L19
     - GDS after the ECO; whole sign-off run stopped on structure, equiv and power
     - +80.1
     - 0
     - 1,981 hold cells
     - 24
     - 0
     - 11,406
     - *L19: chain ends at the scan ports*
   * - L20
     - GDS after the ECO, views; whole sign-off run of the working copy, SIGNOFF PASS
     - +70.4; sign-off +75.6 (rate A, ss)
     - 0
     - +5.0 before the ECO, all modes; sign-off +6.7 (ff); 1,949 hold cells
     - 38
     - 0
     - 11,387
     - *L20: scan outputs released and buffered*
   * - T1
     - L20 timed at grade 1125, routed and placed
     - -36.7 (rate A, grade 1125, ss, own report); -51.9 placed
     - -1,528.5
     -
     -
     -
     - 11,387
     - *T1: release 1.2 timed at speed grade 1125*
   * - L21a
     - GDS after the ECO; sign-off slack and electrical of both grades
     - +73.3 (grade 1125, own report); +65.8 at global route
     - 0
     - +5.0 before the ECO
     - 13
     - 0
     - 11,405
     - *L21: the layout closed at speed grade 1125*
   * - L21b
     - GDS after the ECO; sign-off power and drop of both grades
     - +82.7 (grade 1125, own report); +74.0 at global route
     - 0
     - +5.0 before the ECO; 1,967 hold cells
     - 24
     - 0
     - 11,430
     - *L21: the layout closed at speed grade 1125*
   * - L22
     - GDS after the ECO; whole sign-off of both grades stopped at 27 minutes
     - +73.6 (grade 1125, the round's report)
     - 0
     - sign-off -3.0 (scan shift, ff); 2,314 hold cells
     - 14
     - 0
     - 11,496
     - *L22: spare cells, and a hold miss left by the routed round*
   * - L23
     - GDS after the ECO; whole sign-off of both grades, SIGNOFF PASS in both
     - sign-off +82.9 (both grades); rate A ``clk_core`` +83.3 at grade 1125, +170.0 at the base grade
     - 0
     - sign-off +3.9 (scan shift, ff); 2,320 hold cells
     - 14
     - 0
     - 11,497
     - *L23: the routed round over every mode, signed off at both grades*
   * - ECO2
     - metal-only patch on L23 to GDS; whole sign-off of both grades, SIGNOFF PASS in both (release 1.4)
     - sign-off +82.9 (base grade); +82.6 at grade 1125 (``clk_core``, drop counter)
     - 0
     - sign-off +3.9 (scan shift, ff); 2,320 hold cells
     - not run (the patch's nets are routed in a session of their own)
     - 0
     - 11,497
     - *ECO2: DROP_PORTS on the spare cells of L23*
   * - R1
     - placement of Bistre-SC-R, the derivative in a rectangle
     - +17.6 (placement parasitics, rate A at grade 1125)
     - 0
     -
     - 4 (placement estimate)
     -
     -
     - *R1: first placement of Bistre-SC-R*
   * - R2
     - GDS, with the routed round and the delay-cell stage tried on it; not signed off
     - +68.1 (routed round, every mode)
     - 0
     - -0.4 at one scan-in pin after the round (scan shift, ff, one mode a session); +5.4 after the delay cell
     - 16 (M6)
     - 0
     -
     - *R2: Bistre-SC-R routed, and its last hold miss*
   * - R3
     - GDS; whole sign-off of both grades, SIGNOFF PASS in both with the derivative's bump alignment
     - sign-off +95.4 (base grade, egress credit on ``clk_xs``); +86.1 at grade 1125 (rate A ``clk_core``)
     - 0
     - sign-off +6.2 (scan shift, ff); 1,927 hold cells
     - 0
     - 0
     - 11,393
     - *R3: Bistre-SC-R closed*
   * - REL15
     - no build beyond the clean rebuilds; one ``make signoff`` of ECO2 and R3 in a clean checkout, SIGNOFF PASS on all four configurations with the release bars (release 1.5)
     - sign-off +82.9 / +82.6 (ECO2), +95.4 / +86.1 (R3), base grade / grade 1125
     - 0
     - sign-off +3.9 (ECO2), +6.2 (R3)
     - not run
     - 0
     - 11,497 (ECO2), 11,393 (R3)
     - *Release 1.5*
   * - L24
     - GDS from the mended sources at placement density 0.62; wire goal missed, not signed off
     - +81.2 (routed round, every mode)
     - 0
     - -8.6 before the round's repair, 53 hold buffers
     - 26 (M6)
     - 0
     -
     - *L24 and R4: the mended sources at the old placement density*
   * - R4
     - GDS of Bistre-SC-R from the mended sources at density 0.62; wire goal missed, not signed off
     - +74.4 (routed round, every mode)
     - 0
     - -4.3 before the round's repair
     - 0
     - 0
     -
     - *L24 and R4*
   * - L25
     - GDS at placement density 0.68; whole sign-off of both grades, SIGNOFF PASS in both (release 1.6)
     - sign-off +100.0 (base grade, egress credit on ``clk_xs``); +78.3 at grade 1125 (``clk_core``)
     - 0
     - sign-off +6.2 (scan shift, ff); 2,033 hold cells
     - 22 (M6)
     - 0
     - 11,374
     - *L25 and R5: the mended sources at placement density 0.68*
   * - R5
     - GDS of Bistre-SC-R at density 0.68; whole sign-off of both grades, SIGNOFF PASS in both (release 1.6)
     - sign-off +69.8 (both grades, egress credit on ``clk_xs``)
     - 0
     - sign-off +3.8 (scan shift, ff); 2,002 hold cells
     - 48 (46 on M6)
     - 0
     - 11,390
     - *L25 and R5*
   * - L26
     - GDS with the notch step and a tree of f buffers below RVT BUFx16f roots; whole sign-off of both grades, SIGNOFF PASS in both; clock check failed (scan shift insertion 364.6 ps)
     - sign-off +137.3 (base grade, egress credit on ``clk_xs``); +89.0 at grade 1125 (``clk_core``)
     - 0
     - sign-off +5.8 (scan shift, ff); 2,358 hold cells
     - 26 (M6)
     - 0
     - 11,383
     - *L26, R6, L27 and R7: the notch cleared after global placement, and a clock tree of f buffers*
   * - R6
     - GDS of Bistre-SC-R as L26, the ``clk_a`` gate LVT in the routed round; sign-off stopped
     - +75.9 (routed round, every mode)
     - 0
     - +2.0 before the round's repair
     - 48 (M6)
     - 0
     - 11,380
     - *L26, R6, L27 and R7*
   * - L27
     - GDS with the notch step, a tree of f buffers below SLVT BUFx12f roots and ``clk_a``'s root RVT; whole sign-off of both grades, SIGNOFF PASS in both (release 1.7)
     - sign-off +117.8 (base grade, egress credit on ``clk_xs``); +82.5 at grade 1125 (``clk_core``)
     - 0
     - sign-off +7.6 (ff, every mode); 1,925 hold cells
     - 13 (M6)
     - 0
     - 11,376
     - *L26, R6, L27 and R7*
   * - R7
     - GDS of Bistre-SC-R as L27; whole sign-off of both grades, SIGNOFF PASS in both (release 1.7)
     - sign-off +133.9 (base grade, egress credit on ``clk_xs``); +90.5 at grade 1125 (``clk_core``)
     - 0
     - sign-off +4.4 (scan shift, ff); 1,623 hold cells
     - 19 (M6)
     - 0
     - 11,370
     - *L26, R6, L27 and R7*
   * - CB1
     - no build; the clock trees of L21b and L22 compared from their final DEFs and flow logs
     -
     -
     -
     -
     -
     -
     - *CB1: the clock buffers of L21b and L22*

The sign-off figures of L5 are from a run that was stopped after 47 minutes,
with its netlist unreadable to the sign-off command (see *L5 and L6*).

ECO1 starts from L13's final database rather than from the synthesis, and
its overflow is that of the incremental global route of the 284 nets it
routes again. Attempt 3 of its rate mux stage is recorded in *ECO1* and has
no row, because it was built in the working copy only.

L15 to L20 are the layouts of release 1.2, built from the RTL. Their hold
column counts the hold cells of the final database, or of global route
where the run stopped there.

T1 times release 1.2's layout at speed grade 1125, and L21 to L23 are the
layouts of release 1.3, built from the RTL. From L21 on the flow's
constraints name grade 1125, and the base grade is signed off on the same
layout.

REL15 is the release run of release 1.5, both layouts signed off by one
``make signoff`` in a clean checkout of commit ``f5dca7a`` (*Release 1.5*).

ECO2 is release 1.4, the ``DROP_PORTS`` patch on L23's final database. Its
row gives the released attempt D; attempts A to C2 are in its record
(*ECO2*), and the release run in *Release 1.4*.

R1 to R3 are the layouts of Bistre-SC-R, the derivative of release 1.4 in a
rectangle (*Bistre-SC floorplan*, section Bistre-SC-R), built from the
patched sources with ``make rect-layout``. The L's runs were unaffected by
them, and a clean build of the L from that work reproduced L23's final DEF
and the patched DEF with the SHA-256 values of *Release 1.4*.

L24, R4, L25 and R5 are the layouts of release 1.6, built from the sources
that hold ``DROP_PORTS`` and the mended reset control, the L with ``make
final`` and the derivative with ``make rect-layout``. From L25 and R5 on the
placement target density is 0.68.

L26, R6, L27 and R7 are built from the sources of release 1.6 with the
notch step after global placement and a clock tree of f buffers; L27 and R7
are the layouts of release 1.7.

``runs/signoff.csv`` holds the main figures of L27 under the names
``bistre_sc`` (base grade) and ``bistre_sc_g1125`` (grade 1125), and those
of R7 under ``bistre_sc_r`` and ``bistre_sc_r_g1125``, written with
``--record`` by the whole runs of *L26, R6, L27 and R7*. L25's and R5's
figures are in *L25 and R5*. Release 1.4's figures
(L23 with the patch) are in *Release 1.5*, R3's in *R3*, layout L23's own
figures, before the patch, in *L23*, release 1.2's (layout L20) in *Release
1.2*, and those of L13 and of the release 1.1 ECO in *L13* and in *Release
1.1*.
