Release 1.6
===========

Release 1.6 mends the egress reset, so that the FIFO's write side leaves
reset only after the read side has been seen in reset at a ``clk_xs`` edge
(*Bistre-SC integration notes*, section Egress reset). The RTL now holds
release 1.4's ``DROP_PORTS`` register itself, and both shapes are laid out
again from these sources: the L as layout L25 and Bistre-SC-R as layout R5
(*L24 and R4*, *L25 and R5*). All four configurations are signed off with
the release bars: ``signoff/bistre_sc.toml`` and
``signoff/bistre_sc_g1125.toml`` on L25, and ``signoff/bistre_sc_r.toml``
and ``signoff/bistre_sc_r_g1125.toml`` on R5. The figures come from one
``make signoff`` of all four configurations in a clean checkout of commit
``ae5b1cf``. The commits after it add this record, the run records' last
figures, the README, the pending list and the reference documents' figures
of the new layouts, start the random-start checks from 16 random states
instead of 8 (``fd3b005``, ``make check`` alone), and move release 1.4's
patch equivalence jobs out of the included make file (``814cc12``). After
that move the working copy rebuilt L25 and R5 from the clock tree stage on,
to the same final DEFs.

The mend
--------

Before the mend, the write side left reset at the fourth ``clk_core`` edge
after the later release, whatever the read side had done. The read side's
pointer and credit registers take their reset synchronously on ``clk_xs``,
so with ``clk_xs`` stopped through an egress reset they kept their values,
the write side synchronized a stale read pointer, and its fill count was
wrong: the FIFO's overflow assertion fired, or words not yet read were
overwritten once the read side started again from zero. The testbench's
``xs_stop_reset`` run drives that case through the ports, and the reset
control's unit bench checks the release order at 16 pulses with ``clk_xs``
stopped.

.. list-table::
   :header-rows: 1

   * - bench
     - reset control of release 1.5
     - mended reset control
   * - ``+test=xs_stop_reset``, skid depths 4 and 2, both simulators
     - fails: the ports take partials while ``clk_xs`` is stopped (first
       round), ``a_no_overflow`` fires in the rounds with 131, 132, 133 and
       32 words read; with the assertions compiled out, summaries sent
       twice, out of their bank's order and lost beyond the FIFO's contents
     - passes on seeds 1 to 5; 62 summaries lost a round, the FIFO's
       contents, and every other one sent once and in order
   * - reset control unit bench
     - 16 errors on each of 30 seeds, one for each pulse with ``clk_xs``
       stopped
     - passes
   * - ``+test=resets``
     - passes; ``egr_reset`` falls at the earliest 5 ``clk_core`` edges
       after the release
     - passes; at the earliest 7 edges

How the release run was made
----------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
``ae5b1cf`` with an empty environment (``PATH`` and ``HOME`` alone), with
the Makefile's thread counts: eight for the flow, seven for each of the two
sign-off runs of a pair. It took 87 minutes, from 07:32 to 08:59 UTC on
2026-12-23, in these steps, one after the other (minutes from the times of
the files each step wrote; the derivative's own checks of the working copy,
two DRC draws and a CI run took up to eight more of the 15 cores at times):

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - the L's flow checks (``l-flow-checks``) and the build of L25 from the
       RTL
     - 4.3
     - ``check-floorplan`` and ``check-floorplan-name-order`` failed
       (pending item ``check_floorplan``, below); every other check passed,
       or failed as expected on its bad input
   * - the L's pair, ``bistre_sc`` and ``bistre_sc_g1125`` side by side
     - 25.7
     - SIGNOFF PASS on both, 28 passed
   * - the L's own checks (``own-checks``)
     - 17.3
     - all passed, or failed as expected on their bad inputs, but for
       ``rate-switch-layout`` (pending)
   * - the derivative's layout R5
     - 2.2
     - the recorded DEF
   * - the derivative's pair, ``bistre_sc_r`` and ``bistre_sc_r_g1125``
     - 22.1
     - SIGNOFF PASS on both, 28 passed
   * - the derivative's own checks
     - 15.7
     - as for the L, ``rate-switch-layout`` alone failing (pending)

``make`` ended with exit status 2. The checkout built both layouts to the
SHA-256 values of *L25 and R5*:

- L25's final DEF ``3c00d44030176ae8d2ddc1209789d517eec8422d12471fd6e399609cb943badb``;
- R5's final DEF ``7877b67e907557da19e1ca328bb81dee29262b14cba0c2b454a133b9dbed5850``.

The record that the release run compares with was written by the
``--record`` runs of *L25 and R5* on the same DEFs, because the sign-off
command refuses ``--release`` together with ``--record``.

The last lines of the four sign-off runs (figures lines wrapped)::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_partials_per_kcycle=4000 bench_summaries_per_kcycle=1000 synth_cells=31935
      die_area_um2=28313 core_area_um2=27590 cell_area_um2=6505.2 wire_length_um=3.3683e+05
      power_mw=86.212 period_ns=1 setup_slack_ns=0.10001 hold_slack_ns=0.006193
      timed_endpoints=66202 exceptions=25 excepted_endpoints=160 max_delays_ns=0.8
    SIGNOFF PASS bistre_sc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=6505.2 wire_length_um=3.3683e+05
      power_mw=93.675 period_ns=0.8889 setup_slack_ns=0.078325 hold_slack_ns=0.006193 ...
    SIGNOFF PASS bistre_sc_g1125: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=21417 core_area_um2=20783 cell_area_um2=6520.9 wire_length_um=3.3972e+05
      power_mw=86.406 period_ns=1 setup_slack_ns=0.069793 hold_slack_ns=0.003756 ...
    SIGNOFF PASS bistre_sc_r: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=6520.9 wire_length_um=3.3972e+05
      power_mw=93.896 period_ns=0.8889 setup_slack_ns=0.069793 hold_slack_ns=0.003756 ...
    SIGNOFF PASS bistre_sc_r_g1125: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each run covered rate_a, rate_b and scan_shift at SS, TT and FF with OCV,
and hold at FF. The L's configurations no longer have a ``[frozen]`` table,
so 28 checks pass where release 1.5's L passed 29. The lock check had
nothing to compare in the clean checkout; ``signoff lock`` in the working
copy gave LOCK PASS (the four limits files unchanged). The own checks gave
the figures of *L25 and R5* again.

The L's floorplan check
-----------------------

``check-floorplan`` runs the floorplan check on the L's placement after
global placement, and ``check-floorplan-name-order`` runs it on the same
placement with the chains stitched in name order, where chain-length faults
alone may appear. Both failed on one cell::

    FAIL input1670 lies in the notch
    check_floorplan: 1 failures

``input1670`` is the input buffer of ``egr_credit``, whose pin stands on the
notch's west edge at (83.824, 86.748) um. Global placement leaves the buffer
at (84.461, 85.938) um, its centre about 0.6 um inside the notch, beyond the
one row that the check leaves to the legalizer. Legalization moves it to
(83.592, 85.590) um: the check on L25's legalized placement (``--after-repair``
on ``build/flow/placed.def``) passes, and no cell of L25's final DEF has its
origin in the notch. L24, at the old placement density, fails in the same
way, so the cause is the mended sources' netlist. The L's flow was not
changed for it, since that would make a new layout to sign off again, and
the miss stands in ``signoff/pending`` as ``check_floorplan``. It was not
seen before the release run, because the L's flow checks run only in ``make
signoff``.

Further DRC draws
-----------------

Sign-off's DRC deck runs on 58 of the L's 289 windows and 45 of the
derivative's 221 windows in a draw. Besides the release run's draw, two
more draws passed on each layout in the working copy (``signoff run ...
--only drc --seed 2`` on two threads and ``--seed 3`` on three threads
each)::

    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL bistre_sc (not signed off): 1 passed; ...
    SIGNOFF PARTIAL bistre_sc_r (not signed off): 1 passed; ...

The other windows were not checked by the deck.

Release 1.5 against release 1.6
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5, L (patched L23)
     - release 1.6, L25
     - release 1.5, R3
     - release 1.6, R5
   * - setup at SS, base grade / grade 1125 (ps)
     - +82.9 / +82.6
     - +100.0 / +78.3
     - +95.4 / +86.1
     - +69.8 / +69.8
   * - hold at FF (ps)
     - +3.9
     - +6.2
     - +6.2
     - +3.8
   * - power, base grade / grade 1125 (mW)
     - 86.19 / 93.65
     - 86.21 / 93.68
     - 86.27 / 93.74
     - 86.41 / 93.90
   * - worst drop, base grade / grade 1125
     - 1.54% / 1.64%
     - 1.54% / 1.63%
     - 1.64% / 1.76%
     - 1.64% / 1.76%
   * - wire (um)
     - 341,338
     - 336,832
     - 342,205
     - 339,725
   * - cell area (um2), placed cells
     - 6,518.0, 38,320
     - 6,505.2, 37,980
     - 6,523.6, 38,467
     - 6,520.9, 38,505
   * - clock check skew, latest insertion at SS (ps)
     - 48.5, 343.2
     - 42.2, 341.0
     - 33.2, 327.0
     - 29.6, 323.4
   * - SLVT share
     - 3.9%
     - 2.3%
     - 2.9%
     - 5.5%
   * - views check (ps)
     - 4.94
     - 3.89
     - 3.95
     - 4.94
   * - die-input hold at FF, least (ps)
     - +7.2
     - +14.2
     - +6.8
     - +9.3
   * - ``DROP_PORTS`` flops on the scan chains
     - no (8 spare flops)
     - yes
     - yes
     - yes
   * - rate switch on the routed netlist, mux output low phase, SS (ps)
     - 498 / 442
     - 496 / 440
     - 498 / 441
     - 497 / 441

What was not done
-----------------

- DRC windows beyond the three draws of each layout.
- The drop at other bump alignments than each layout's own.
- The clock tree reports (``make clock-tree-report``) and the grid estimate
  on the new layouts.
- ``make rect-equivalence`` on R5's placement is not part of ``make
  signoff``. It ran in ``make check`` of commit ``90c4ad4`` (EQUIVALENT, and
  its bad input NOT-EQUIVALENT).
- A fix of the L's floorplan-check miss, which needs a new layout.
