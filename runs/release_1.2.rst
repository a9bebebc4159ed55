Release 1.2
===========

Release 1.2 is layout L20 (*L20: scan outputs released and buffered*),
built again from the RTL with release 1.1's fixes in the sources: the rate
mux wrapper's combining stage and no ``FAx1`` cell in synthesis or repair.
Its commit is ``2e6acf8``. Release 1.1 is commit ``bf8dc9e`` and release
1.0 commit ``3d119c5``.

Clean rebuild and release run
-----------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of
``2e6acf8`` with eight threads and took 79 minutes. It built L20 from
the RTL (synthesis to GDS in 4 minutes), ran the sign-off command
with the release bars on ``signoff/bistre_sc.toml``, and then the project's
own checks on L20's database. The final DEF has SHA-256
``c0d40ac917cfb17c8d9847bae7f3309458e4cf14bec4fc5cb1e8424f840ce5f6``. The sign-off run's last lines::

    PASS  clocks       21 of 21 items passed, 3041 s
    PASS  constrained  26 of 26 items passed, 3042 s
    PASS  sdc          35 of 35 items passed, 3045 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_partials_per_kcycle=4000 bench_summaries_per_kcycle=1000 synth_cells=31821
      die_area_um2=28313 core_area_um2=27590 cell_area_um2=6408.5 wire_length_um=3.3723e+05
      power_mw=86.025 period_ns=1 setup_slack_ns=0.075626 hold_slack_ns=0.006661
      timed_endpoints=65830 exceptions=25 excepted_endpoints=140 max_delays_ns=0.8
    SIGNOFF PASS bistre_sc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures line is wrapped here. The release run does not judge the
project's own checks, so the open item below, which stands in
``signoff/pending`` under a key of the project's own, does not show in its
verdict.

The lock check had nothing to compare in the clean checkout, which holds
the repository alone; ``signoff lock`` in the working copy at the same
commit gave LOCK PASS (8 locked files unchanged). The goals check held
this release's goals (setup at least +50 ps, cell area at most
6,472.6 um2, wire at most 340,600 um, power at most 86.89 mW), and the
record check found the figures of ``runs/signoff.csv`` unchanged.

The own checks that followed all passed, or failed as expected on their
bad inputs, but for the rate switch on the routed netlist, so ``make
signoff`` ended with exit status 2 (make's status for a failed recipe):

- SLVT share 3.3% (1,237 of 37,448 cells);
- clock check: skew at most 27.6 ps (``clk_core``), 36.7 ps (scan shift)
  and 10.6 ps (``clk_xs``), latest arrivals at SS 320.0 ps (rate A),
  332.4 ps (rate B) and 339.8 ps (scan shift), 195.6 ps at FF;
- scan shift: 16 chains traced as listed and shifted at gate level with
  no mismatch, chain 15 inverting; the broken chain failed as expected;
- the rate switch on the RTL passed in both simulators, and its bad runs
  failed;
- the rate switch on the routed netlist failed at all 20 steps of both
  corners, low phase 498 ps at SS and 499 ps at FF at the mux output (490
  and 495 ps at the leaf), high phases 501 and 500 ps (508 and 504 ps at
  the leaf), no switch pulse; the netlist without the interlock failed as
  expected;
- views check: every arc of the nine mode and corner views within 4.60 ps
  of flat timing (``die3_valid`` setup in scan shift at SS), abstract as
  laid out; the damaged views were rejected;
- layout figures and die input hold as in the table below, each with its
  bad input failing.

Release 1.1 still builds: ``make final eco1`` in a clean checkout of
``bf8dc9e`` on the same machine gave L13's final DEF (SHA-256
``ce3dec50...``) and the ECO's (``30086583...``), those of its release
record (*Release 1.1*).

Release 1.1 against release 1.2
-------------------------------

Release 1.1's sign-off, clock, rate switch and views figures come from
its clean run of ``f1fec4d`` (*ECO1* and *Release 1.1*), release 1.2's
from the clean run above. Timing, power and drop rest on the abstract SRAM
models and are estimates. Cells and the scan-in wire are counted from each
routed DEF by ``scripts/layout_figures.py`` (``make layout-figures``), and
the die input hold slack is reported by ``scripts/die_input_hold.tcl``
(``make die-input-hold``); for release 1.1 both ran on the ECO's database
of the clean rebuild of ``bf8dc9e`` above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (ECO1 on L13)
     - release 1.2 (L20)
   * - placed cells: logic from synthesis
     - 31,203
     - 31,735
   * - placed cells: tie cells
     - 615
     - 88
   * - placed cells: hold buffers
     - 4,507
     - 1,949
   * - placed cells: timing repair
     - 3,651
     - 3,185
   * - placed cells: clock tree and SRAM clock buffers
     - 473
     - 475
   * - placed cells: the ECO's split full adders
     - 150
     - 0
   * - placed cells: scan output buffers
     - 0
     - 16
   * - placed cells in all
     - 40,599
     - 37,448
   * - cell area, sign-off (um2)
     - 6,693.3
     - 6,408.5
   * - wire length, sign-off (um)
     - 359,920
     - 337,228
   * - wire into the scan-in pins, routed and cell to cell (um)
     - 78,279 and 31,261
     - 60,494 and 22,071
   * - power, workload (mW)
     - 87.09
     - 86.03
   * - static drop, VDD and VSS
     - 1.93%, 1.10%
     - 1.965%, 1.09%
   * - setup, sign-off (ps)
     - +93.9
     - +75.6 (rate A, SS)
   * - hold, sign-off (ps)
     - +14.3
     - +6.7 (scan shift, FF)
   * - hold at the 1,032 die inputs, rate A at FF: least, median, largest (ps)
     - +19.9, +27.6, +38.2 (3,426 hold cells on the worst paths)
     - +8.0, +25.9, +46.7 (1,215)
   * - the same in rate B and scan shift: least (ps)
     - +18.5, +18.7
     - +6.7, +6.6
   * - insertion at SS: rate A, rate B, scan shift (ps)
     - 332.2, 345.0, 344.3
     - 320.0, 332.4, 339.8
   * - skew at SS: rates A and B, scan shift (ps)
     - 31.1 and 31.2, 31.2
     - 27.6, 36.7
   * - ``clk_core`` at the mux output, shortest high / low, SS and FF (ps)
     - 501 / 497, 500 / 499
     - 501 / 498, 500 / 499
   * - the same at the leaf (ps)
     - 507 / 491, 504 / 495
     - 508 / 490, 504 / 495
   * - views check, worst arc difference (ps)
     - 5.02
     - 4.60 (``die3_valid`` setup, scan shift, SS)
   * - SLVT share
     - 5.9%
     - 3.3%

Release 1.1's rate A distribution of die input hold slack in 5 ps bins is
1, 276, 628, 118 and 9 inputs from 15 to 40 ps; release 1.2's is 2, 24,
196, 215, 469, 113 and 12 inputs from 5 to 40 ps, and one from 45 to 50 ps.
Release 1.2 needs fewer hold cells on the die inputs' paths because each
input passes a delay cell at its port, and its least slack is lower because
the hold repair of the routed round stops at its 5 ps margin.

Open at release
---------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - rate switch on the routed layout (``rate_switch_layout``)
     - ``clk_core`` low phase at the mux output 498 ps at SS and 499 ps at
       FF in steady rate A, against 500 ps; 490 and 495 ps at the leaf
     - ``clk_a`` has exactly 500 ps phases, so every delay from the port to
       the mux output would need equal rise and fall values to 1 ps at both
       corners; three structures of the mux stage missed (*ECO1*), and the
       tree lengthens the high phase by another 4 to 8 ps by the leaf
   * - scan-in wire at half of release 1.1's
     - 60,494 um routed against 78,279 um (aim 39,140 um)
     - release 1.1's chains in name order were local already, since the
       placer had drawn each chain's flops together, and most of the
       routed length into a scan-in pin is the driving flop's functional
       output net (*L20*)

Because of the first item the design is not signed off.
