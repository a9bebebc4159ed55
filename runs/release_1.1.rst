Release 1.1
===========

Release 1.1 is the ECO of *ECO1: full adders and the rate mux OR on L13's
database* on the routed layout of release 1.0 (L13). Its commit is tagged
``v1.1``. It differs from ``f1fec4d``, whose clean ``make signoff`` is
recorded below, in the ECO's goals on the cell counts, the recorded
figures, a comment of the ECO script, documents and records. The ECO stage
run again on the changed script gave the same final DEF, so the layouts and
views of the tagged commit are those of ``f1fec4d``.

Clean rebuild
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of
``f1fec4d`` with eight threads and took 83 minutes. It rebuilt L13 from the
RTL, applied the ECO, ran the sign-off command on both configurations and
ran the project's own checks on the ECO's database.

L13's final DEF equals that of release 1.0 (SHA-256 ``ce3dec50...``), and
the ECO's final DEF equals the one built in the working copy (SHA-256
``30086583...``). L13's configuration gave the figures of release 1.0::

    SIGNOFF PASS bistre_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO's configuration passed every check but its goals, which had
counted the rate mux's output cell as removed and added, where the sign-off
command counts a cell that keeps its name as resized and moved::

    PASS  frozen       10 of 10 items passed, 163 s
    PASS  slack        72 of 72 items passed, 422 s
    PASS  clocks       21 of 21 items passed, 1709 s
    FAIL  goals        7 of 9 items passed, 0 s
            fail cells_moved: 1 (at most 0)
            fail cells_resized: 1 (at most 0)
    SIGNOFF FAIL bistre_sc_eco1 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Commit ``e210d2e`` set the goals to the counts of the same 53 changed cells
(151 added, 50 removed, one resized and moved), and ``41ab6ce`` committed
the figures that the run recorded.

The own checks that followed passed, the SLVT share (5.9%), the clock check,
scan shift, the RTL rate switch, the ECO's equivalence, the views check at
SS, TT and FF and every bad input among them, but for the rate switch on
the routed netlist, which failed on the steady low phase of ``clk_core``
(497 ps at SS, 499 ps at FF at the mux output), so ``make signoff`` ended
with exit status 1.

Release run
-----------

``signoff run signoff/bistre_sc_eco1.toml --release`` then ran in the same
checkout and build, moved to commit ``41ab6ce`` (the corrected goals and
the recorded figures), with eight threads. It took 33 minutes. Its last
lines::

    PASS  clocks       21 of 21 items passed, 1953 s
    PASS  sdc          35 of 35 items passed, 1955 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_partials_per_kcycle=4000 bench_summaries_per_kcycle=1000 synth_cells=31507
      die_area_um2=28313 core_area_um2=27590 cell_area_um2=6693.3 wire_length_um=3.5992e+05
      power_mw=87.093 period_ns=1 setup_slack_ns=0.093926 hold_slack_ns=0.014322
      timed_endpoints=65830 exceptions=25 excepted_endpoints=140 max_delays_ns=0.8
    SIGNOFF PASS bistre_sc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures line is wrapped here. The release run does not judge the
project's own checks, so the open item below, which stands in
``signoff/pending`` under a key of the project's own, does not show in its
verdict. L13's configuration was not run again with ``--release``, because
its files are those of release 1.0, whose release run passed.

Hand-off views
--------------

``make views`` built the views from the ECO's database in the clean
checkout, and ``make views-check`` held them to it: every arc of the nine
mode and corner models lies within 5.02 ps of flat timing, and the abstract
passed. ``make views-check-bad`` rejected the damaged copy.

Open at release
---------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - rate switch on the routed layout (``rate_switch_layout``)
     - ``clk_core`` low phase at the mux output 497 ps at SS and 499 ps at
       FF, against 500 ps; 491 and 495 ps at the leaf
     - ``clk_a`` has exactly 500 ps phases, so every delay from the port to
       the mux output would need equal rise and fall values to 1 ps at both
       corners; three structures of the mux stage missed, and the tree
       lengthens the high phase by another 4 to 7 ps by the leaf

Because of this item the design is not signed off.
