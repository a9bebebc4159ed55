Release 1.5
===========

Release 1.5 adds Bistre-SC-R, the derivative of release 1.4 in a rectangle
of 127.116 x 168.480 um (layout R3, *R3*), beside release 1.4's L-shaped
layout, which stays as released (layout L23 with the ``DROP_PORTS``
patch, *Release 1.4*). All four configurations are signed off with the
release bars: ``signoff/bistre_sc.toml`` and ``signoff/bistre_sc_g1125.toml``
on release 1.4's layout, and ``signoff/bistre_sc_r.toml`` and
``signoff/bistre_sc_r_g1125.toml`` on the derivative's. Its figures come
from clean checkouts of commit ``4096fdf``, whose sources, scripts and
layouts the release commit leaves unchanged; the release commit adds this
record, the renewed ``runs/signoff.csv`` and the README.

How the release run was made
----------------------------

``make signoff SIGNOFF_FLAGS="--release --record"`` was started in a clean
checkout of ``4096fdf`` with an empty environment. It rebuilt L23 from the
released RTL and the patch on it, and ran release 1.4's flow checks and
the patch equivalence with its three bad inputs (``make l-flow-checks``,
16 minutes, all passed). The sign-off command then refused the pair of
flags (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), so the record and the release bars were
run apart, and the release runs were made as follows, on the same
checkout's build:

- release 1.4's pair: ``signoff run signoff/bistre_sc.toml --release`` and
  the same for ``bistre_sc_g1125``, side by side with four threads each
  (40 minutes each); release 1.4's own checks had already run in the
  first invocation (``make own-checks``, from its ``signoff-pair``);
- the derivative: a second clean checkout of ``4096fdf`` ran ``make
  rect-layout`` (4 minutes on four threads) and ``make rect-signoff-pair
  SIGNOFF_FLAGS=--release SIGNOFF_THREADS=4`` (57 minutes for the pair and
  its own checks), side by side with release 1.4's pair;
- the record: ``signoff run ... --record`` on release 1.4's two
  configurations in the first checkout, three threads each (57 and 59
  minutes), which wrote release 1.4's rows of ``runs/signoff.csv``. The
  derivative's rows were written by the ``--record`` runs of *R3*, on the
  same final DEF.

So the two layouts ran side by side in two checkouts rather than one after
the other in one ``make signoff``, because the session could not hold the
serial run (about four hours) and the separate record runs. The serial
``make signoff`` of all four configurations in one checkout has not run to
its end.

Both checkouts rebuilt their layouts to the released SHA-256 values:

- L23's final DEF ``0a24963bcde49138e082ca025d709af34a1774a1a36359e0fe79e017f1792387``;
- the patched DEF ``676ff4f8895e443f481951176e165b03a56927ee57ca3a7f66b54dc7412dcb0e``;
- R3's final DEF ``0adde8cc2ff604061c4cec1f7598f6431644126b01a85d63942b0e44becbf7bb``.

The last lines of the four release runs (figures lines wrapped)::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_partials_per_kcycle=4000 bench_summaries_per_kcycle=1000 synth_cells=31937
      die_area_um2=28313 core_area_um2=27590 cell_area_um2=6518 wire_length_um=3.4134e+05
      power_mw=86.188 period_ns=1 setup_slack_ns=0.082874 hold_slack_ns=0.003934
      timed_endpoints=66154 exceptions=25 excepted_endpoints=140 max_delays_ns=0.8
    SIGNOFF PASS bistre_sc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_partials_per_kcycle=4000 bench_summaries_per_kcycle=1000 synth_cells=31937
      die_area_um2=28313 core_area_um2=27590 cell_area_um2=6518 wire_length_um=3.4134e+05
      power_mw=93.651 period_ns=0.8889 setup_slack_ns=0.082595 hold_slack_ns=0.003934
      timed_endpoints=66154 exceptions=25 excepted_endpoints=140 max_delays_ns=0.8
    SIGNOFF PASS bistre_sc_g1125: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_partials_per_kcycle=4000 bench_summaries_per_kcycle=1000 synth_cells=31937
      die_area_um2=21417 core_area_um2=20783 cell_area_um2=6523.6 wire_length_um=3.4221e+05
      power_mw=86.267 period_ns=1 setup_slack_ns=0.095416 hold_slack_ns=0.006207 ...
    SIGNOFF PASS bistre_sc_r: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=21417 core_area_um2=20783 cell_area_um2=6523.6 wire_length_um=3.4221e+05
      power_mw=93.742 period_ns=0.8889 setup_slack_ns=0.086076 hold_slack_ns=0.006207 ...
    SIGNOFF PASS bistre_sc_r_g1125: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clean checkouts; ``signoff
lock`` in the working copy gave LOCK PASS (4 locked files, the four limits
files, unchanged). The record check compared release 1.4's runs with the
rows that release 1.3's layout had written, and the derivative's with R3's
rows, and found them within its bounds. The record runs of release 1.4
ended with::

    SIGNOFF PASS bistre_sc: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bistre_sc_g1125: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Own checks
----------

On each layout the own checks passed, or failed as expected on their bad
inputs, but for the rate switch on the routed netlist, which is the pending
item; ``make own-checks`` and ``make rect-own-checks`` therefore ended with
an error. Their figures are in the table below.

Release 1.4 against Bistre-SC-R
-------------------------------

Both columns come from the release runs above. Each layout is one for both
grades. Power, drop and timing rest on the abstract SRAM models and are
estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (L23 with the patch)
     - Bistre-SC-R (R3)
   * - outline
     - L in a 168.048 x 168.480 um box, die 28,313 um2 by sign-off's count
       of the box, 21,235 um2 of L
     - rectangle of 127.116 x 168.480 um, 21,416.5 um2 (goal at most 21,600)
   * - utilization of the rows, cells / with the SRAMs
     - 45.0% / 58.8%
     - 45.5% / 59.4%
   * - placed cells by origin: synthesis, ties, hold buffers, timing
       repair, clock tree, scan, spares
     - 31,057, 88, 2,320, 3,779, 565, 16, 495; 38,320 in all
     - 31,330, 88, 1,927, 4,115, 505, 16, 486; 38,467 in all
   * - cell area (um2)
     - 6,518.0
     - 6,523.6 (goal at most 6,583)
   * - wire length (um)
     - 341,338
     - 342,205 (goal at most 344,751)
   * - setup at SS, base grade: rate A / rate B / scan shift (ps)
     - +82.9 / +82.9 / +526.0
     - +95.4 / +95.4 / +552.4
   * - setup at SS, grade 1125: rate A / rate B / scan shift (ps)
     - +82.6 / +82.9 / +418.2
     - +86.1 / +95.4 / +462.0
   * - hold at FF, both grades: rate A / rate B / scan shift (ps)
     - +8.3 / +8.3 / +3.9
     - +6.3 / +6.3 / +6.2
   * - power, base grade / grade 1125 (mW)
     - 86.19 / 93.65
     - 86.27 / 93.74 (goals at most 87.05 / 94.59)
   * - drop VDD / VSS, base grade
     - 1.45% / 1.54%
     - 1.50% / 1.64%
   * - drop VDD / VSS, grade 1125
     - 1.63% / 1.64%
     - 1.59% / 1.76%
   * - skew in the clock check at SS: ``clk_core`` / scan shift / ``clk_xs`` (ps)
     - 40.5 / 48.5 / 20.2
     - 16.3 / 33.2 / 12.4
   * - latest insertion at SS: rate A / rate B / scan shift (ps)
     - 321.1 / 334.0 / 343.2
     - 296.6 / 311.0 / 327.0
   * - SLVT share
     - 3.9%
     - 2.9%
   * - views check, worst arc (ps)
     - 4.94
     - 3.95
   * - die-input hold at FF: rate A / rate B / scan shift (ps)
     - +8.9 / +7.2 / +7.7
     - +8.7 / +6.8 / +7.1
   * - scan flops on chains
     - 10,399 (the eight flag flops off the chains)
     - 10,407 (all)
   * - spare cells
     - 385 gates and flops in 55 clusters; 74 used, 311 left
     - 378 gates and flops in 54 clusters, none used
   * - rate switch, shortest ``clk_core`` phase at the mux output, SS / FF (ps)
     - 498 / 498 (limit 500); 442 / 442 at grade 1125 (limit 444)
     - 498 / 498; 441 / 441 at grade 1125
   * - line and branch coverage
     - 98.2% / 98.7%
     - 98.2% / 98.7%
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

Pending row
-----------

- ``rate_switch_layout``: ``clk_core``'s low phase at the rate mux output in
  steady rate A is 498 ps at SS and FF against 500 ps at the base grade on
  both layouts, and 442 ps (release 1.4) and 441 ps (Bistre-SC-R) against
  444 ps at grade 1125; no switch pulse on either. The cause and the three
  attempts are in ``signoff/pending``.

What was not done
-----------------

- The serial ``make signoff`` of the four configurations in one checkout
  did not run to its end (see above); its parts ran in two clean checkouts
  of the same commit.
- Sign-off's DRC deck read a draw of 45 of the derivative's 221 windows in
  each run.
- The derivative's LEF was not read by a router at a top level, and
  ``make rect-clock-tree-report`` was not run.
- ``make check`` was last timed on commit ``4510f92`` (16 minutes 10
  seconds, *R3*); CI's own run on the release commit gives its time.
