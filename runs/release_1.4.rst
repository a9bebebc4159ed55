Release 1.4
===========

Release 1.4 is release 1.3's layout L23 with the ``DROP_PORTS`` register
put on its spare cells as a metal-only change (*ECO2: DROP_PORTS on the
spare cells of L23*), signed off at both speed grades on the one layout:
the base grade (``signoff/bistre_sc.toml``) and grade 1125
(``signoff/bistre_sc_g1125.toml``), each with the ``[frozen]`` table that
holds the patch to L23. Its commit is ``c613e35``. Release 1.3 is commit
``0725ef4``, release 1.2 commit ``2e6acf8``, release 1.1 commit ``bf8dc9e``
and release 1.0 commit ``3d119c5``.

Clean rebuild and release run
-----------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of
``c613e35`` with eight threads and took 111 minutes. It built L23
from the released RTL, whose final DEF has SHA-256
``0a24963bcde49138e082ca025d709af34a1774a1a36359e0fe79e017f1792387``, the
released one, put the patch on it (``make eco2``, final DEF SHA-256
``676ff4f8895e443f481951176e165b03a56927ee57ca3a7f66b54dc7412dcb0e``, the
same as the working copy's), synthesized the patched RTL for the
equivalence check, and took 6 minutes for all of it. It then ran the
sign-off command with the release bars on both configurations side by side
with seven threads each (65 and 62 minutes), and the project's own checks
on the patched database. The last lines of the two runs::

    PASS  exceptions   3 of 3 items passed, 3895 s
    PASS  clocks       21 of 21 items passed, 3895 s
    PASS  constrained  26 of 26 items passed, 3895 s
    PASS  sdc          35 of 35 items passed, 3898 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_partials_per_kcycle=4000 bench_summaries_per_kcycle=1000 synth_cells=31937
      die_area_um2=28313 core_area_um2=27590 cell_area_um2=6518 wire_length_um=3.4134e+05
      power_mw=86.188 period_ns=1 setup_slack_ns=0.082874 hold_slack_ns=0.003934
      timed_endpoints=66154 exceptions=25 excepted_endpoints=140 max_delays_ns=0.8
    SIGNOFF PASS bistre_sc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

    PASS  constrained  26 of 26 items passed, 3720 s
    PASS  exceptions   3 of 3 items passed, 3720 s
    PASS  clocks       21 of 21 items passed, 3720 s
    PASS  sdc          35 of 35 items passed, 3728 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_partials_per_kcycle=4000 bench_summaries_per_kcycle=1000 synth_cells=31937
      die_area_um2=28313 core_area_um2=27590 cell_area_um2=6518 wire_length_um=3.4134e+05
      power_mw=93.651 period_ns=0.8889 setup_slack_ns=0.082595 hold_slack_ns=0.003934
      timed_endpoints=66154 exceptions=25 excepted_endpoints=140 max_delays_ns=0.8
    SIGNOFF PASS bistre_sc_g1125: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The figures lines are wrapped here. The lock check had nothing to compare
in the clean checkout; ``signoff lock`` in the working copy gave LOCK PASS
(2 locked files, both limits files, unchanged). The base grade's goals
check held release 1.4's goals (setup at least +50 ps, cell area at most
6,518.1 um2, wire at most 343,367 um, power at most 87.03 mW) beside the
locked ones. The record check compared the figures with ``runs/signoff.csv``,
which holds release 1.3's, and found them within 2%.

The frozen check, against L23's final DEF, in both runs::

    frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 145
    ports, pins, pin_order, outline, base_layers: 0 changes
    clock_tree: 0 changes beyond the 8 that frozen.except allows (the flag flops)
    layer M6, M7, M8, M9, V5, V6, V7, V8, V9: 0 changes

The 145 nets are the 74 nets of the patch, the eight read data nets, the 33
nets that gained a load, 24 tie nets routed again and six tie nets left with
their tie cell alone.

The own checks that followed all passed, or failed as expected on their
bad inputs, but for the rate switch on the routed netlist, so ``make
signoff`` ended with an error:

- SLVT share 3.9%;
- clock check: skew and insertion within 80 ps and 350 ps in every mode and
  corner, latest arrivals at SS 321.1 ps (rate A), 334.0 ps (rate B) and
  343.2 ps (scan shift), the eight flag flops counted as sinks and the 47
  unused spare flops set aside as tied; a renamed spare flop failed it as
  expected;
- scan shift: 16 chains traced as listed and shifted at gate level with no
  mismatch;
- the rate switch on the RTL passed in both simulators;
- the rate switch on the routed netlist failed at all 20 steps of both
  corners at both grades, low phase at the mux output 498 ps at SS and FF
  against 500 ps at the base grade and 442 ps against 444 ps at grade 1125,
  no switch pulse; the netlist without the interlock failed at both grades
  with switch pulses;
- views check: the views of both grades written again from release 1.4's
  database, 9 views and 48,090 arcs a grade, worst difference +4.94 ps in
  each (scan shift, SS, ``die0_valid`` setup); the damaged views failed with
  all three reasons;
- layout figures: 38,320 placed cells, 6,518.0 um2, 74 spares used and 311
  left in 16 of 55 clusters (by master in the table below); the report
  without nets failed;
- die-input hold at FF: rate A from +8.9 ps (median +27.3 ps), rate B from
  +7.2 ps, scan shift from +7.7 ps (release 1.3: +8.8, +7.5, +8.0 ps); the
  run without the inputs' budgets failed;
- the layout check of the patch failed on the routing without repair
  passes (``make eco2-route-check-bad``), on a fault of the reset branch.

Two more draws of sign-off's DRC windows ran on the working copy's release
1.4 layout, the same DEF (``signoff run signoff/bistre_sc.toml --only drc
--seed 2``, then ``--seed 3``), and passed. ``make check`` passed in
``.ci/run`` with an empty HOME on a clean clone of ``c613e35`` in 33
minutes.

Release 1.3 against release 1.4
-------------------------------

Both columns come from the clean release runs of their commits (release 1.3
in *Release 1.3*). The layout is one for both grades. Power, drop and timing
rest on the abstract SRAM models and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (L23)
     - release 1.4 (L23 with the patch)
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets routed again
     -
     - 145
   * - layers changed
     -
     - M1 to M5 and V1 to V4 (wires and vias of the 145 nets); M6 to M9
       and V5 to V9 unchanged, base layers unchanged
   * - spare cells used, by master
     - none of 385
     - 74: 27 INVx2, 12 NAND2x1, 11 NOR2x1, 7 AOI21x1, 9 AOI22x1, 8
       DFFHQNx1; 311 left (every BUFx2 among them), 16 of 55 clusters used
   * - cell area (um2)
     - 6,518.0
     - 6,518.0
   * - wire length (um)
     - 339,967
     - 341,338
   * - setup, base grade, SS (ps): rate A / rate B / scan shift
     - +82.9 / +82.9 / +526.5
     - +82.9 / +82.9 / +526.0
   * - setup, grade 1125, SS (ps): rate A / rate B / scan shift
     - +82.9 (``clk_core`` +83.3) / +82.9 / +418.7
     - +82.6 (``clk_core``, ``g_port[2]`` read slot to ``u_regs.drop_count[1]``) / +82.9 / +418.2
   * - hold at FF, both grades (ps): rate A / rate B / scan shift
     - +8.3 / +8.3 / +3.9
     - +8.3 / +8.3 / +3.9
   * - power (mW): base grade / grade 1125
     - 86.17 / 93.63
     - 86.19 / 93.65
   * - drop VDD / VSS, base grade
     - 1.45% / 1.54%
     - 1.45% / 1.54%
   * - drop VDD / VSS, grade 1125
     - 1.63% / 1.64%
     - 1.63% / 1.64%
   * - skew, sign-off (ps)
     - 42.0
     - 42.0
   * - skew, clock check at SS: rates / scan shift / ``clk_xs`` (ps)
     - 40.5 / 48.5 / 20.2
     - 40.5 / 48.5 / 20.2
   * - insertion at SS, rate A / rate B / scan shift (ps)
     - 321.1 / 334.0 / 343.2
     - 321.1 / 334.0 / 343.2
   * - ``clk_core`` sinks in rate A, spare flops set aside
     - 10,164, 55
     - 10,172, 47
   * - rate switch, shortest ``clk_core`` phase at the mux output, SS / FF (ps)
     - 498 / 498 (limit 500); 442 / 442 at grade 1125 (limit 444)
     - 498 / 498; 442 / 442 at grade 1125
   * - views check, worst arc (ps)
     - 4.94
     - 4.94
   * - line and branch coverage
     - 96.4% / 96.4%
     - 98.2% / 98.7%
   * - mutants caught, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 20 of 20

The patch cost the grade's worst ``clk_core`` path 0.7 ps, since the drop
nets now carry a branch each, and left every other slack, the tree and the
drop as they were. Its 1,371 um of wire are 0.4% of the block's.

Pending row
-----------

- ``rate_switch_layout``: ``clk_core``'s low phase at the rate mux output
  in steady rate A is 498 ps at SS and FF against 500 ps at the base grade,
  and 442 ps at SS and FF against 444 ps at grade 1125, on the routed
  release 1.4 netlist, the same as on L23; 495 and 439 ps at the leaf; no
  switch pulse. The patch does not touch the rate mux, and no new attempt
  was made.

What was not done, or done otherwise
------------------------------------

- The RTL change and the test change stand as patches in ``eco/`` that
  make applies to a copy of the project, and the released sources stay as
  they were, as the requirements ask of a change made as an ECO. So the
  start, L23, is rebuilt from the released RTL itself, and no synthesized
  netlist of release 1.3 needed to be committed.
- ``make check``'s equivalence of the patch compares the placed netlist
  with the patch against the patched RTL, not the routed netlist, which
  left the equivalence checker without a relation between the registers
  within 25 minutes. The routed netlist is compared with the patched RTL by
  sign-off's equiv and rtl checks. The compared copy names the flag flops
  after their registers, and on its bad input (bit 3 never cleared) the
  checker ends without a proof rather than with a difference.
- The eight flag flops are on no scan chain: 8 of the 10,463 flops in use
  (0.08%).
- The testbench reaches every counter byte but the fourth; the counter
  proof covers it.
- ``runs/signoff.csv`` was not written again and holds release 1.3's
  figures.
