ECO1: full adders and the rate mux OR on L13's database
=======================================================

Release 1.0 (layout L13) passed the sign-off command in all three modes, and
two of the project's own checks stayed open. The views check failed on one
arc whose worst path passes a full adder's CON to SN arc, which the timing
model writer leaves out, and the rate switch on the routed netlist failed on
the low phase of ``clk_core``, which the rate mux's OR3x4 shortened by 31 ps.
Both causes lie in a few cells, so ECO1 changes those cells on L13's routed
database and keeps the rest of L13 as closed. A fresh build without full
adders (L14) had lost 58 ps of setup.

The ECO is the stage ``flow/eco1.tcl`` in the flow variant ``eco1``. It reads
L13's final database and extraction, and the flow's final report then
extracts, reports and writes the DEF, netlist and GDS of the variant. The
RTL change is ``eco/clock_rate_mux.patch``, which make applies to a copy of
the rate mux wrapper. L13 is still built by the frozen RTL and scripts.

Changes
-------

Each of the 50 ``FAx1`` cells is replaced by three cells of its own
threshold flavour: an inverting majority gate (``MAJIxp5``) for the carry,
and an exclusive-or (``XOR2x1``) and an exclusive-nor (``XNOR2x1``) for the
sum. The input that arrives last at ss in rate A takes the exclusive-nor
alone. Every arc of these cells starts at an input pin. A first trial gave
the carry a ``MAJx2`` and an inverter, which lost 10 ps on the worst path
(the flow's worst setup 71.98 ps against 82.26 ps), so the inverting cell
was taken although synthesis and repair may not use the weak ``xp`` cells.
It is the adder's own carry stage, one inverting stage with the same loads.

The rate mux's three-input OR is replaced by an OR2x6 (SLVT) that takes the
``clk_a`` gate alone on one input and an OR2x2 (SLVT) that joins the
``clk_b`` and ``clk_scan`` gates ahead of its other input. The falling edge
of ``clk_a`` then passes a two-high PMOS stack in place of a three-high one.
The new output cell keeps the name ``u_rate_mux.u_or``, so the constraints,
the clock tree and the checks' probes are unchanged.

Only the new cells were legalized, with every other cell locked. The
sign-off frozen check and the ECO's goals count the 50 adders as removed,
their 150 stand-ins and the OR2x2 as added, and the output OR, which keeps
its name, as resized and moved. The new
OR2x6 stands 3.4 um from the old OR's site, the nearest free place. 284
nets were routed again, and detailed routing ended clean after three
passes. ::

    eco: 50 full adders replaced
    eco: 152 cells added, 51 removed
    eco: 284 nets routed again
    [INFO DRT-0199]   Number of violations = 53.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - L13 (release 1.0)
     - ECO1
   * - placed standard cells
     - 40,498
     - 40,599
   * - SLVT share
     - 5.8%
     - 5.9%
   * - flow's worst setup, slow corner (ps)
     - +82.26
     - +81.78
   * - sign-off setup, worst (ps)
     - +93.5
     - +93.9
   * - sign-off hold, worst (ps)
     - +14.4
     - +14.3
   * - standard cell area (um2)
     - 6,680.8
     - 6,693.3
   * - power, workload (mW, estimate)
     - 87.06
     - 87.09
   * - static drop, VDD and VSS
     - 1.93%, 1.10%
     - 1.93%, 1.10%
   * - insertion at ss, rate A, rate B, scan shift (ps)
     - 333.8, 331.9, 337.4
     - 332.2, 345.0, 344.3
   * - skew at ss, rates and scan shift (ps)
     - 31.1, 35.7
     - 31.2, 31.2
   * - views check, worst arc difference (ps)
     - 11.70 (fails, ss and ff only)
     - 5.02 (passes, ss, tt and ff)
   * - ``clk_core`` shortest phases at the mux output, ss (ps)
     - 533 high, 466 low
     - 501 high, 497 low
   * - ``clk_core`` shortest phases at the mux output, ff (ps)
     - 515 high, 483 low
     - 500 high, 499 low

The figures come from a clean ``make signoff SIGNOFF_FLAGS=--record`` of
commit ``f1fec4d``, which rebuilt L13 with release 1.0's final DEF (SHA-256
``ce3dec50...``), applied the ECO (final DEF ``30086583...``, the same as
in the working copy) and ran both configurations. L13's configuration gave
SIGNOFF PASS. The ECO's passed 28 checks and failed its goals on two
figures::

    FAIL  goals        7 of 9 items passed, 0 s
            fail cells_moved: 1 (at most 0)
            fail cells_resized: 1 (at most 0)

The goals had counted the rate mux's output cell as one cell removed and one
added. It keeps its name, so the sign-off command counts it as one cell
resized (OR3x4 to OR2x6) and moved (3.4 um), and gives 151 cells added and
50 removed. The goals were set to those counts, which name the same 53
changed cells, and the release run of the corrected configuration gave
SIGNOFF PASS with 30 checks passed (*Release 1.1*). The equivalence check
proved the ECO's netlist equal to the RTL with the patched wrapper, and a
copy with one adder's exclusive-nor turned into an exclusive-or failed the
proof. The sign-off frozen check held ports, pin order, pins, outline,
placement, the clock tree and the M8 and M9 wires of L13, with the 51
removed cells and the two OR cells excepted.

The rate B and scan paths now pass two ORs, which adds 13.1 ps (rate B) and
6.9 ps (scan shift) at the latest clock pin. Both stay within 350 ps, with
5.0 and 5.7 ps to spare.

Rate mux attempts
-----------------

The low phase of ``clk_core`` is judged by the rate switch on the routed
netlist with the layout's delays, over 20 phase steps at ss and ff
(*Bistre-SC project checks*, section Rate switch on the routed layout).

.. list-table:: Shortest phases over the 20 steps (ps)
   :header-rows: 1

   * - attempt
     - corner
     - mux output high / low
     - leaf high / low
     - rate A insertion at ss
   * - 1: OR3x4 (release 1.0)
     - ss
     - 533 / 466
     - 542 / 457
     - 333.8
   * - 1
     - ff
     - 515 / 483
     - 520 / 478
     -
   * - 2: OR2x6 with ``clk_a`` alone (ECO1)
     - ss
     - 501 / 497
     - 507 / 491
     - 332.2
   * - 2
     - ff
     - 500 / 499
     - 504 / 495
     -
   * - 3: an AND2x2 with both inputs on the ``clk_a`` gate ahead of the OR2x6
     - ss
     - 501 / 498
     - 507 / 492
     - 350.2, over the limit
   * - 3
     - ff
     - 498 / 501
     - 501 / 497
     -

No run of any attempt showed a switch pulse, and every summary was delivered
(571 to 580 a run in attempt 2). With the interlock removed, the ECO's
netlist fails as expected, with low phases down to 53 ps at ss and 35 ps at
ff and switch pulses at 8 and 10 of the 20 steps.

Before the ECO was routed, the candidates were timed in sessions on L13's
database with the new cells in the old OR's site. NAND2 forms (an inverter,
or a NAND2 with joined inputs, ahead of a NAND2x2) turned the error round,
to high phases of 487 to 490 ps at ss, and added 15 to 22 ps of insertion,
because a NAND2 drives the 40 um wire to the root buffer weakly. OR2 forms
of every size and flavour left the high phase 1 to 2 ps long at ff.

Attempt 3 puts an NMOS stack on the rising edge of ``clk_a`` to cancel the
OR's PMOS stack on the falling edge. It was built by the same ECO with one
more cell and finished by the flow's final report. The timer balances its
mux output to 1.2 ps at ss and 0.2 ps at ff, against 1.4 and 1.1 ps for
attempt 2, but the simulation still shows 498 ps phases at both corners,
because the two stacks do not scale alike between the corners and the
simulator rounds each annotated delay to 1 ps. The extra stage puts the
rate A insertion at 350.2 ps, over the limit, so attempt 3 was not adopted.

The check stays as it is and fails. ``clk_a`` has exactly 500 ps phases in
the testbench, so both phases reach 500 ps only if every delay from the
``clk_a`` port to the mux output has equal rise and fall values, after
rounding to 1 ps, at both corners. No pair of library cells matched that,
and the tree below the mux lengthens the high phase by another 5 to 7 ps at
ss and 4 ps at ff by the leaf, which no change at the mux can undo for both
points. The miss stays in ``signoff/pending`` with attempt 2's figures.

Not covered
-----------

The new cells were placed by the legalizer next to the old sites, not by
timing. The order of the adders' inputs follows their arrival at ss in rate
A only. Attempt 3 ran in the working copy only, and its figures come from
its own extraction by the flow's final report.
