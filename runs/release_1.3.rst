Release 1.3
===========

Release 1.3 is layout L23 (*L23: the routed round over every mode, signed
off at both grades*), built again from the RTL and signed off at two speed
grades on the one layout: the base grade (rate A at 1.0 GHz,
``signoff/bistre_sc.toml``) and grade 1125 (rate A at 1.125 GHz,
``signoff/bistre_sc_g1125.toml``). Its commit is ``0725ef4``. Release 1.2
is commit ``2e6acf8``, release 1.1 commit ``bf8dc9e`` and release 1.0
commit ``3d119c5``.

Clean rebuild and release run
-----------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of
``0725ef4`` with eight threads and took 104 minutes. It built L23 from
the RTL (synthesis to GDS in 3 minutes), ran the sign-off command with the
release bars on both configurations side by side with seven threads each,
and then the project's own checks on L23's database. The final DEF has
SHA-256 ``0a24963bcde49138e082ca025d709af34a1774a1a36359e0fe79e017f1792387``,
the same as the working copy's L23. The last lines of the two runs::

    PASS  constrained  26 of 26 items passed, 3479 s
    PASS  clocks       21 of 21 items passed, 3479 s
    PASS  sdc          35 of 35 items passed, 3482 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_partials_per_kcycle=4000 bench_summaries_per_kcycle=1000 synth_cells=31688
      die_area_um2=28313 core_area_um2=27590 cell_area_um2=6518 wire_length_um=3.3997e+05
      power_mw=86.173 period_ns=1 setup_slack_ns=0.082874 hold_slack_ns=0.003896
      timed_endpoints=66130 exceptions=25 excepted_endpoints=140 max_delays_ns=0.8
    SIGNOFF PASS bistre_sc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  constrained  26 of 26 items passed, 3043 s
    PASS  clocks       21 of 21 items passed, 3043 s
    PASS  sdc          35 of 35 items passed, 3047 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_partials_per_kcycle=4000 bench_summaries_per_kcycle=1000 synth_cells=31688
      die_area_um2=28313 core_area_um2=27590 cell_area_um2=6518 wire_length_um=3.3997e+05
      power_mw=93.633 period_ns=0.8889 setup_slack_ns=0.082874 hold_slack_ns=0.003896
      timed_endpoints=66130 exceptions=25 excepted_endpoints=140 max_delays_ns=0.8
    SIGNOFF PASS bistre_sc_g1125: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures lines are wrapped here. The lock check had nothing to compare
in the clean checkout, which holds the repository alone; ``signoff lock`` in
the working copy at the same commit gave LOCK PASS (9 locked files
unchanged). The base grade's goals check held release 1.3's goals (setup at
least +50 ps, cell area at most 6,728.9 um2, wire at most 354,089 um, power
at most 88.61 mW) beside the locked ones, grade 1125's the three locked
goals (throughput and outline), and the record check found the figures of
``runs/signoff.csv`` unchanged in both runs. The two runs went side by side
with seven threads each and took 58 and 51 minutes.

The own checks that followed all passed, or failed as expected on their
bad inputs, but for the rate switch on the routed netlist, so ``make
signoff`` ended with exit status 2 (make's status for a failed recipe):

- SLVT share 3.9%;
- clock check: skew and insertion within 80 ps and 350 ps in every mode and
  corner, latest arrivals at SS 321.1 ps (rate A), 334.0 ps (rate B) and
  343.2 ps (scan shift), the 55 spare flops set aside as tied; a renamed
  spare flop failed it as expected;
- scan shift: 16 chains traced as listed and shifted at gate level with no
  mismatch;
- the rate switch on the RTL passed in both simulators;
- the rate switch on the routed netlist failed at all 20 steps of both
  corners at both grades, low phase at the mux output 498 ps at SS and FF
  against 500 ps at the base grade and 442 ps against 444 ps at grade 1125,
  no switch pulse; the netlist without the interlock failed at both grades
  with switch pulses (53 ps at the base grade, 20 ps at grade 1125);
- views check: 18 views of both grades, 48,090 arcs a grade, worst
  difference +4.94 ps in each (scan shift, SS, ``die0_valid`` setup); the
  damaged views failed with all three reasons;
- layout figures: 38,320 placed cells, 6,518.0 um2, 385 spare gates and
  flops with 110 tie cells; the report without nets failed;
- die-input hold at FF: rate A from +8.8 ps (median +26.9 ps), rate B from
  +7.5 ps, scan shift from +8.0 ps; the run without the inputs' budgets
  failed.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures at the base grade come from its release run (*Release
1.2*); at grade 1125 from run T1 (setup) and from the rate switch and views
checks on L20's database run today at the grade. Release 1.2's power and
drop at grade 1125 were not measured. Power, drop and timing rest on the
abstract SRAM models and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (L20), base
     - release 1.3 (L23), base
     - release 1.2, grade 1125
     - release 1.3, grade 1125
   * - placed cells: logic / ties / hold / repair / clock / scan / spares
     - 31,735 / 88 / 1,949 / 3,185 / 475 / 16 / 0 = 37,448
     - 31,057 / 88 / 2,320 / 3,779 / 565 / 16 / 495 = 38,320
     - the same layout
     - the same layout
   * - cell area (um2)
     - 6,408.5
     - 6,518.0
     -
     -
   * - wire length (um)
     - 337,228
     - 339,967
     -
     -
   * - power (mW)
     - 86.03
     - 86.17
     - not measured
     - 93.63
   * - drop VDD / VSS
     - 1.965% / 1.09%
     - 1.45% / 1.54%
     - not measured (2.137% / 1.16% on L21 with the same bumps)
     - 1.63% / 1.64%
   * - setup rate A, SS (ps)
     - +75.6
     - +82.9 (``clk_xs``); +170.0 on ``clk_core``
     - -36.7 (132 endpoints)
     - +82.9 (``clk_xs``); +83.3 on ``clk_core``
   * - setup rate B, SS (ps)
     - +149.8
     - +82.9 (``clk_xs``)
     -
     - +82.9 (``clk_xs``)
   * - setup scan shift, SS (ps)
     - +558.3
     - +526.5
     -
     - +418.7
   * - hold at FF, rate A / rate B / scan shift (ps)
     - +9.4 / +9.4 / +6.7
     - +8.3 / +8.3 / +3.9
     -
     - +8.3 / +8.3 / +3.9
   * - insertion at SS, rate A / rate B / scan shift (ps)
     - 320.0 / 332.4 / 339.8
     - 321.1 / 334.0 / 343.2
     - the same tree
     - the same tree
   * - skew, sign-off (ps)
     - 41.3
     - 42.0
     - the same tree
     - 42.0
   * - skew, clock check at SS: rates / scan shift / ``clk_xs`` (ps)
     - 27.6 / 36.7 / 10.6
     - 40.5 / 48.5 / 20.2
     - the same tree
     - the same tree
   * - rate switch, shortest ``clk_core`` phase at the mux output, SS / FF (ps)
     - 498 / 499 (limit 500)
     - 498 / 498 (limit 500)
     - 441 / 442 (limit 444)
     - 442 / 442 (limit 444)
   * - views check, worst arc (ps)
     - 4.60
     - 4.94
     - 4.60
     - 4.94

Path classes fixed
------------------

Run T1 found three failing classes in rate A at grade 1125 on release 1.2's
routed database: counters (58 endpoints, worst -36.7 ps), arbiter and
credit loops (67, -30.8 ps) and crossbar (7, -21.7 ps). No SRAM, die port,
handshake, clock-gate enable or scan shift path failed, and the clock terms
cost every class about the same 10 to 25 ps.

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - fix
     - on L23 at grade 1125
     - cost (cell area)
   * - counters
     - a 32-bit carry ripple of 20 OR stages, 52 ps short with ideal clocks
     - RTL: each byte steps on a registered flag (run L21b)
     - no counter of the register block within 120 ps of failing on L21b
     - +27.8 um2 (L21a to L21b)
   * - arbiter and credit loops
     - logic built and repaired for 1,000 ps, and wire
     - synthesis and repair at the grade's period (run L21a)
     - +89.2 ps on L21b; worst ``clk_core`` path of L23 +83.3 ps
     - +21.9 um2 for every class (L20 to L21a)
   * - crossbar
     - as above
     - as above
     - +82.7 ps on L21b
     - in the line above

The spare cells cost 48.1 um2 and moved the layout by another 11.3 um2, and
the routed round over every mode 0.4 um2. In all release 1.3 has 109.5 um2
(1.7%) more cell area than release 1.2, 0.15 mW more power at the base
grade and 2,739 um (0.8%) more wire.

Pending and missed
------------------

``rate_switch_layout`` stays in ``signoff/pending``: ``clk_core``'s low
phase at the mux output is 498 ps at SS and FF against 500 ps at the base
grade, and 442 ps against 444 ps at grade 1125, with no switch pulse at
either grade. No further attempt was made. The drop of grade 1125 met its
limit only with the bump array moved (*L21*); the chip's bump map must give
the block that alignment. Hold in scan shift is +3.9 ps, less than release
1.2's +6.7 ps. Line and branch coverage fell from 98.8% and 99.1% to 96.4%
and 96.4%, and two control mutants survive, because the testbench never
reaches the counters' upper bytes, which the counter proof covers.
