Release 1.0
===========

Release 1.0 is commit ``3d119c5``, tagged ``v1.0``. Its layout is L13
(*L13: half-pitch M5 straps and denser M7 and SRAM grids*). The commit
differs from ``1be0c4f``, whose clean ``make signoff`` is recorded for L13,
only in documents, records, the layout picture and its script, and the
pending list, so its layout and views are the same.

Clean rebuild
-------------

``make signoff`` ran in a clean checkout of ``3d119c5`` with eight threads.
It rebuilt the layout from the RTL to GDS and ran the whole sign-off and the
project's own checks.

The final DEF equals that of ``1be0c4f`` (SHA-256 ``ce3dec50...``), and
the sign-off run gave the same figures: setup +93.5 ps, hold +14.4 ps,
drop 1.93% on VDD and 1.10% on VSS, 87.06 mW, 40,498 placed cells. The
record check compared 17 figures with ``runs/signoff.csv`` and passed. The
whole run took 43 minutes. ::

    PASS  slack        72 of 72 items passed, 483 s
    PASS  ir           2 of 2 items passed, 1008 s
    PASS  drc          3 of 3 items passed, 1015 s
    PASS  clocks       21 of 21 items passed, 1916 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bistre_sc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks that followed passed (SLVT share 5.8%, clock check, scan
shift, RTL rate switch) but for the rate switch on the routed netlist, which
failed on the steady low phase of ``clk_core`` as in L13's run, so ``make
signoff`` ended with exit status 1.

Release run
-----------

``signoff run signoff/bistre_sc.toml --release`` then ran on the same
checkout and build. Its last lines::

    PASS  sdc          35 of 35 items passed, 1845 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_partials_per_kcycle=4000 bench_summaries_per_kcycle=1000 synth_cells=31507
      die_area_um2=28313 core_area_um2=27590 cell_area_um2=6680.8 wire_length_um=3.5971e+05
      power_mw=87.056 period_ns=1 setup_slack_ns=0.093529 hold_slack_ns=0.014374
      timed_endpoints=65830 exceptions=25 excepted_endpoints=140 max_delays_ns=0.8
    SIGNOFF PASS bistre_sc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 31 minutes. The figures line is wrapped here. The release run
does not judge the project's own checks, so the two items below, which stand
in ``signoff/pending`` under the project's own keys, do not show in its
verdict.

Hand-off views
--------------

``make views`` built the views from the layout that the clean
``make signoff`` of ``1be0c4f`` rebuilt, and ``make views-check`` held
them to it (*Bistre-SC integration notes*, section Hand-off views). The
abstract passed, and every arc has its counterpart, but the rising setup
arc of ``die2_valid`` in the SS models of all three modes lies 11.7 ps
below flat timing, over the tolerance of 10 ps. ``make views-check-bad``
rejected the damaged copy as expected. The views equal byte for byte those
built in the working copy from its own L13 build, except the GDS, whose
1,052 differing bytes all lie in the date fields of its library and
structure records.

Open at release
---------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - rate switch on the routed layout (``rate_switch_layout``)
     - ``clk_core`` low phase 466 ps at SS, 483 ps at FF, against 500 ps
     - the rate mux's OR3x4 falls 31 ps slower than it rises, and ``clk_a``
       has exactly 500 ps phases; no switch shortens a phase
   * - views against flat timing (``views_check``)
     - ``die2_valid`` rising setup arc 11.7 ps below flat timing at SS,
       against 10 ps
     - the timing model writer leaves out a full adder's CON to SN arc,
       which flat timing takes

Because of these two items the design is not signed off, though the
sign-off command passed every check.
