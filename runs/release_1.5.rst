Release 1.5
===========

Release 1.5 adds Bistre-SC-R, the derivative of release 1.4 in a rectangle
of 127.116 x 168.480 um (layout R3, *R3*), beside release 1.4's L-shaped
layout, which stays as released (layout L23 with the ``DROP_PORTS``
patch, *Release 1.4*). All four configurations are signed off with the
release bars: ``signoff/bistre_sc.toml`` and ``signoff/bistre_sc_g1125.toml``
on release 1.4's layout, and ``signoff/bistre_sc_r.toml`` and
``signoff/bistre_sc_r_g1125.toml`` on the derivative's. Its figures come
from one ``make signoff`` of all four configurations in a clean checkout of
commit ``f5dca7a``. After that run the derivative's hand-off LEF was
changed (its obstructions take the minimum width as their design-rule
width) and a top-level routing probe was added, in commits ``a3c7641`` and
``6329812``; the same checkout, moved to ``6329812``, rebuilt the LEF alone
and ran the derivative's views checks and the probe (section Hand-off LEF
and a top-level router). The release commit changes nothing else that a
build or a check reads: it adds this record's figures and the README.

How the release run was made
----------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
``f5dca7a`` with an empty environment (``PATH`` and ``HOME`` alone), with
the Makefile's thread counts: eight for the flow, seven for each of the two
sign-off runs of a pair. It took 105 minutes 58 seconds, from 15:42 to
17:28 UTC on 2026-12-22, in these steps, one after the other (minutes from
the times of the files each step wrote; other work took up to four more of
the 15 cores at times):

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - release 1.4's flow checks (``l-flow-checks``) and the rebuild of L23
       and the patch from the released RTL
     - 11
     - all passed, or failed as expected on their bad inputs
   * - release 1.4's pair, ``bistre_sc`` and ``bistre_sc_g1125`` side by side
     - 27.5
     - SIGNOFF PASS on both, 29 passed
   * - release 1.4's own checks (``own-checks``)
     - 21
     - all passed, or failed as expected on their bad inputs, but for
       ``rate-switch-layout`` (pending)
   * - the derivative's layout R3 from the patched sources
     - 2.5
     - the recorded DEF
   * - the derivative's pair, ``bistre_sc_r`` and ``bistre_sc_r_g1125``
     - 26
     - SIGNOFF PASS on both, 28 passed
   * - the derivative's own checks
     - 18
     - as for the L, ``rate-switch-layout`` alone failing (pending)

``make`` ended with exit status 2, because ``rate-switch-layout`` failed on
each layout; nothing else failed. The whole run took less than the 3.7
hours that release 1.4's two-configuration run (111 minutes) had
suggested, because the sign-off runs of a pair now take 26 to 28 minutes
each on seven threads.

The checkout rebuilt its layouts to the released SHA-256 values:

- L23's final DEF ``0a24963bcde49138e082ca025d709af34a1774a1a36359e0fe79e017f1792387``;
- the patched DEF ``676ff4f8895e443f481951176e165b03a56927ee57ca3a7f66b54dc7412dcb0e``;
- R3's final DEF ``0adde8cc2ff604061c4cec1f7598f6431644126b01a85d63942b0e44becbf7bb``.

The sign-off command refuses ``--release`` together with ``--record``
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so the record was written in runs of its own:
release 1.4's rows by ``signoff run ... --record`` on its two
configurations in a clean checkout of ``4096fdf`` (57 and 59 minutes on
three threads each), the derivative's by the ``--record`` runs of *R3*, on
the same final DEF. Before the serial run, release runs of the four
configurations had also been made side by side in two clean checkouts of
``4096fdf``, with the same verdicts and figures.

The last lines of the four sign-off runs of ``make signoff`` (figures lines wrapped)::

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

In ``make signoff`` the own checks of each layout passed, or failed as
expected on their bad inputs, but for the rate switch on the routed
netlist, which is the pending item; each layout's ``own-checks`` step
therefore ended with an error. Their figures are in the table below, and
they are those of the earlier release runs of ``4096fdf``.

Hand-off LEF and a top-level router
-----------------------------------

A top level was routed to each layout's hand-off LEF as a probe
(``flow/top_route.tcl``): the block alone, 8.64 um inside a die of its own,
one top port for each of its 1,343 signal pins, global and detailed
routing on M2 to M7 (*Bistre-SC integration notes*, section Hand-off views
of the derivative). On the LEFs as ``f5dca7a`` writes them (the
derivative's from the working copy, release 1.4's from ``make signoff``),
the router left 4,591 violations on the derivative's and 4,612 on release
1.4's, with every net routed: metal spacing between the top's wires and
the obstructions at the pin channels (M2, M4, M5, M6), end-of-line spacing
and keep-out on M4, and on the L also shorts at the notch on M6 and M7. The
router takes the obstructions for wide metal and keeps the kit's wide-metal
spacing of 0.072 um, which channels one pitch wider than a pin do not
leave.

The derivative's abstract now gives its obstructions each layer's minimum
width as their design-rule width, and stops if a supply shape or an SRAM
obstruction or pin wider than the minimum stands within 0.5 um of the
outline (the nearest on R3 is an M5 strap's end about 1 um inside the south
edge; with the distance set to 20 um on a copy of the script, it stopped at
a VDD strap on M7 6.6 um inside, and with the supply shapes skipped and
30 um at an SRAM 1.1 um inside). In the checkout of ``make signoff``, moved
to ``6329812``, ``make -k rect-views-check rect-views-check-bad
rect-top-route rect-top-route-bad top-route THREADS=4`` rebuilt the
derivative's LEF alone and gave:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``rect-views-check``
     - pass: abstract as laid out, 1,345 pins, 48,090 arcs a grade, worst
       +3.95 ps (``die3_ready``, rate A, ss), as before the change
   * - ``rect-views-check-bad``
     - fails as expected, with all four reasons
   * - ``rect-top-route``
     - pass: 1,343 signal pins, no net without wires, every net routed,
       no violation after detailed routing
   * - ``rect-top-route-bad``
     - fails as expected on the LEF without the design-rule width: 4,591
       violations
   * - ``top-route`` (release 1.4's LEF)
     - fails: 4,612 violations, every net routed

``make`` ended with exit status 2 on ``top-route``. The whole call took
5 minutes 42 seconds. The derivative's four targets had given the same
results in the working copy before the commit (7 minutes 16 seconds, with
all of the derivative's views written afresh).

Release 1.4's LEF is left as released: its egress FIFO SRAMs end 0.032 um
below the notch's south edge, so one minimum design-rule width over the L
would hide their spacing there, and ``make top-route`` on the L stays a
listed miss outside its own checks.

Clock tree report of the derivative
-----------------------------------

``make rect-clock-tree-report`` ran on R3 rebuilt in the working copy at
``f5dca7a`` (the same final DEF). At SS in rate A::

    root u_rate_mux.u_or/Y  arrival 112.3 ps  slew 30.4 ps
    level buffers cells                                    input slew ps     arrival ps        sinks
    1     3       BUFx12_L:3                                 30.7 to   33.8   114.2 to  117.9  0
    2     41      ICGx1_L:32 BUFx12_L:9                      58.6 to   73.7   171.6 to  175.8  0
    3     153     BUFx16f_L:30 BUFx12_L:123                  19.5 to   64.3   197.2 to  242.4  0
    4     284     BUFx4_L:140 BUFx8_L:143 BUFx12_L:1         26.7 to   51.3   238.5 to  251.4  6012
    5     0                                                                                    4160
    root u_rate_mux.u_or_xs/Y  arrival 118.6 ps  slew 36.5 ps
    level buffers cells                                    input slew ps     arrival ps        sinks
    1     1       BUFx16f_L:1                                43.8 to   43.8   127.5 to  127.5  0
    2     16      BUFx8_L:16                                 38.9 to   43.9   169.7 to  173.9  0
    3     0                                                                                    299
    largest clock pin slew 54.1 ps at u_dirty.lane_data[208]$_DFFE_PP_/CLK

The clock check gives the arrivals at the register clock pins (skew
16.3 ps and latest insertion 296.6 ps in rate A at SS). At TT the roots are at 79.0 and
82.3 ps and the largest clock pin slew is 40.1 ps.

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

Further DRC draws
-----------------

Sign-off's DRC deck runs on a draw of the die's windows: 45 of the
derivative's 221 and 58 of release 1.4's 289 in each run. After the serial
run, ``signoff run ... --only drc --seed N -j 3`` in the same checkout drew
others: on the derivative ``--seed 2`` (9 minutes) and ``--seed 3``
(9 minutes), on release 1.4's layout ``--seed 4`` (11 minutes; seeds 2 and
3 had run for release 1.4). Each passed its three items. How many distinct
windows the draws covered together was not counted.

Continuous integration
----------------------

``.ci/run`` in a clean checkout of ``6329812`` with an empty environment
passed in 566 seconds (9 minutes 26 seconds) on eight threads, beside two
of the DRC draws above. The release commit changes no file that it reads
but the README and this record.

What was not done
-----------------

- Sign-off's DRC deck has read three draws of 45 of the derivative's 221
  windows, and four draws of 58 of release 1.4's 289; the other windows
  were not checked by the deck.
- Release 1.4's hand-off LEF fails the top-level routing probe and is left
  as released (section Hand-off LEF and a top-level router).
- The probe routes signal pins only; the supply pins on M9 were not routed
  to from a top level.
