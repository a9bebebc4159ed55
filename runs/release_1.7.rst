Release 1.7
===========

Release 1.7 mends two misses of release 1.6 in the layout flow, on the
sources of release 1.6. A step after global placement moves cells out of the
notch's placement blockage, so the L's floorplan check after global
placement passes again. The clock tree is built of f buffers below SLVT
BUFx12f roots, ``clk_core``'s ``clk_a`` gate is RVT, and the routed round
takes ``clk_a``'s own root buffer to RVT, so the rate switch with the
layout's delays gives release 1.5's figures or above on both shapes. Both
shapes are laid out again: the L as layout L27 and Bistre-SC-R as layout R7
(*L26, R6, L27 and R7*). All four configurations are signed off with the
release bars: ``signoff/bistre_sc.toml`` and ``signoff/bistre_sc_g1125.toml``
on L27, and ``signoff/bistre_sc_r.toml`` and ``signoff/bistre_sc_r_g1125.toml``
on R7. The figures come from one ``make signoff`` of all four
configurations in a clean checkout of commit ``67720f6``. The commits after
it add the documents' figures of the new layouts, this record and the
README; they change no source, constraint, flow script or setting.

How the release run was made
----------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
``67720f6`` with an empty environment (``PATH``, ``HOME`` and
``PYTHON_EXE``, which only the picture targets read), with the Makefile's thread counts: eight for the flow, seven for each
of the two sign-off runs of a pair. It took 106 minutes, from 19:35 to 21:22
UTC on 2026-12-23, in these steps, one after the other (minutes from the
times of the files each step wrote; four DRC draws of one thread each ran
beside it in the working copy from 20:14 to 20:53):

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - the L's flow checks (``l-flow-checks``) and the build of L27 from
       the RTL
     - 5.2
     - all passed, or failed as expected on their bad inputs:
       ``check_floorplan: passed`` on the L's global placement, the
       name-order check with chain-length faults alone, the placed netlist
       with its scan ports EQUIVALENT
   * - the L's pair, ``bistre_sc`` and ``bistre_sc_g1125`` side by side
     - 28.5
     - SIGNOFF PASS on both, 28 passed
   * - the L's own checks (``own-checks``)
     - 20.4
     - all passed, or failed as expected on their bad inputs, but for
       ``rate-switch-layout`` (pending)
   * - the derivative's layout R7
     - 2.2
     - the recorded DEF
   * - the derivative's pair, ``bistre_sc_r`` and ``bistre_sc_r_g1125``
     - 30.2
     - SIGNOFF PASS on both, 28 passed
   * - the derivative's own checks
     - 20.1
     - as for the L, ``rate-switch-layout`` alone failing (pending)

``make`` ended with exit status 2. The checkout built both layouts to the
SHA-256 values of *L26, R6, L27 and R7*:

- L27's final DEF ``01a275a5a34843bba8900ac3f2cc707dc4e93c5293a69b6a4360a031db02b8c9``;
- R7's final DEF ``c0f005c6d91a3cf70094a789636d3bfed5b9e5511daca9db904945532d6ed844``.

The record that the release run compares with was written by the
``--record`` runs of *L26, R6, L27 and R7* on the same DEFs, because the
sign-off command refuses ``--release`` together with ``--record``.

The last lines of the four sign-off runs (figures lines shortened)::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=28313 core_area_um2=27590 cell_area_um2=6507.1 wire_length_um=3.3796e+05
      power_mw=86.651 period_ns=1 setup_slack_ns=0.11775 hold_slack_ns=0.007579 ...
    SIGNOFF PASS bistre_sc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=6507.1 wire_length_um=3.3796e+05
      power_mw=94.158 period_ns=0.8889 setup_slack_ns=0.082546 hold_slack_ns=0.007579 ...
    SIGNOFF PASS bistre_sc_g1125: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=21417 core_area_um2=20783 cell_area_um2=6501.3 wire_length_um=3.3674e+05
      power_mw=86.472 period_ns=1 setup_slack_ns=0.13392 hold_slack_ns=0.004401 ...
    SIGNOFF PASS bistre_sc_r: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=6501.3 wire_length_um=3.3674e+05
      power_mw=93.963 period_ns=0.8889 setup_slack_ns=0.090483 hold_slack_ns=0.004401 ...
    SIGNOFF PASS bistre_sc_r_g1125: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each run covered rate_a, rate_b and scan_shift at SS, TT and FF with OCV,
and hold at FF. The lock check had nothing to compare in the clean
checkout; ``signoff lock`` in the working copy gave LOCK PASS (0 of 4
locked files missing or changed). The own checks gave the figures of *L26,
R6, L27 and R7* again: the rate switch with the layout's delays at the same
shortest phases on both layouts, the clock check passing, the views check
within its tolerance.

Further DRC draws
-----------------

Sign-off's DRC deck runs on 58 of the L's 289 windows and 45 of the
derivative's 221 windows in a draw. Besides the release run's draw, two
more draws passed on each layout in the working copy (``signoff run ...
--only drc --seed 2`` and ``--seed 3``, one thread each)::

    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL bistre_sc (not signed off): 1 passed; ...
    SIGNOFF PARTIAL bistre_sc_r (not signed off): 1 passed; ...

The other windows were not checked by the deck.

Release 1.6 against release 1.7
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6, L25
     - release 1.7, L27
     - release 1.6, R5
     - release 1.7, R7
   * - setup at SS, base grade / grade 1125 (ps)
     - +100.0 / +78.3
     - +117.8 / +82.5
     - +69.8 / +69.8
     - +133.9 / +90.5
   * - hold at FF (ps)
     - +6.2
     - +7.6
     - +3.8
     - +4.4
   * - power, base grade / grade 1125 (mW)
     - 86.21 / 93.68
     - 86.65 / 94.16
     - 86.41 / 93.90
     - 86.47 / 93.96
   * - worst drop, base grade / grade 1125
     - 1.54% / 1.63%
     - 1.54% / 1.64%
     - 1.64% / 1.76%
     - 1.83% / 1.91%
   * - wire (um)
     - 336,832
     - 337,961
     - 339,725
     - 336,737
   * - cell area (um2), placed cells
     - 6,505.2, 37,980
     - 6,507.1, 37,972
     - 6,520.9, 38,505
     - 6,501.3, 37,894
   * - clock check skew, latest insertion at SS (ps)
     - 42.2, 341.0
     - 47.6, 320.1
     - 29.6, 323.4
     - 39.2, 321.7
   * - SLVT share
     - 2.3%
     - 2.6%
     - 5.5%
     - 9.3%
   * - views check (ps)
     - 3.89
     - 0.86
     - 4.94
     - 5.84
   * - die-input hold at FF, least (ps)
     - +14.2
     - +7.7
     - +9.3
     - +8.0
   * - floorplan check after global placement (the L)
     - fails on one cell in the notch
     - passes
     -
     -
   * - rate switch, shortest phase at the mux output, SS / FF, base grade (ps)
     - 496 / 497
     - 499 / 498
     - 497 / 497
     - 499 / 498
   * - the same at the leaf (ps)
     - 489 / 495
     - 496 / 498
     - 494 / 495
     - 496 / 498
   * - the same at grade 1125, mux output and leaf at SS / FF (ps)
     - 440 / 441, 434 / 438
     - 443 / 442, 439 / 441
     - 441 / 441, 438 / 438
     - 443 / 442, 440 / 442

Every figure stays inside the goals of its configuration. Figures that
moved the wrong way: L27's power at grade 1125 (94.16 mW against a goal of
94.59 mW) and its least die-input hold (+7.7 ps), and R7's worst ``VSS``
drop at grade 1125 (1.91% against 2%), at the SLVT root buffer of its
``clk_xs`` tree.

What was not done
-----------------

- DRC windows beyond the three draws of each layout.
- The drop at other bump alignments than each layout's own.
- The clock tree reports (``make clock-tree-report``) and the grid estimate
  on the new layouts.
- ``make top-route`` on the L's LEF (4,612 violations on L25's).
- ``make rect-equivalence`` on R7's placement is not part of ``make
  signoff``. It ran in ``make check`` of commit ``4e8542e`` (EQUIVALENT, and
  its bad input NOT-EQUIVALENT).
- A rate switch at 500 ps and 444 ps: the miss stays in
  ``signoff/pending`` with its figures and cause (*L26, R6, L27 and R7*).
