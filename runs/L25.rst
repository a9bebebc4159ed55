L25 and R5: the mended sources at placement density 0.68
=========================================================

L25 (the L) and R5 (Bistre-SC-R) are L24 and R4 with the placement target
density raised from 0.62 to 0.68 (*L24 and R4*). Every other script and
setting is unchanged. Their final DEFs are ``build/flow/final.def`` and
``build/rect/rect.def``, with SHA-256
``3c00d44030176ae8d2ddc1209789d517eec8422d12471fd6e399609cb943badb`` (L25)
and ``7877b67e907557da19e1ca328bb81dee29262b14cba0c2b454a133b9dbed5850``
(R5). The same DEFs came out of three builds each, one of them in a build
folder of its own with four threads for synthesis and placement, so the
flow's result does not depend on its thread count.

.. list-table::
   :header-rows: 1

   * - stage
     - L25
     - R5
   * - global placement, routing estimate at the top 1% of the grid
     - 1.016 of the target, so a routability round; 0.997 after it
     - 1.018, a routability round; 0.998 after it
   * - global placement, final HPWL (um)
     - 267,840 (L24 278,335)
     - 263,194 (R4 275,350)
   * - routing grid, top 5% horizontal and vertical
     - 0.805 and 0.857 of capacity
     - 0.782 and 0.855
   * - routed round, worst setup over every mode at SS
     - +69.0 ps
     - +66.6 ps
   * - routed round, hold
     - no endpoint under 5 ps (worst +6.5 ps); 23 hold buffers on 177
       endpoints that met hold narrowly
     - 12 endpoints, worst -12.5 ps; 90 hold buffers, then 3 endpoints
       short of 5 ps, worst -3.9 ps (RSZ-0064)
   * - delay-cell stage (R only)
     -
     - 3 delay cells, on SI pins at 2.1, 2.6 and 3.9 ps
   * - routed wire (um)
     - 336,832 (L24 346,276)
     - 339,718 (R4 347,204)

Sign-off
--------

Whole sign-off runs of the working copy at commit ``45755ab`` with
``--record``, two side by side with seven threads each, 26 minutes for the
L's pair::

    SIGNOFF PASS bistre_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bistre_sc_g1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: L25, worst slack by mode at sign-off, ps
   :header-rows: 1

   * - mode, corner
     - base grade
     - grade 1125
   * - rate_a, SS, setup
     - +100.0 (``egr_credit`` to ``u_fifo.credits[1]``, ``clk_xs``)
     - +78.3 (``g_port[2].u_ingress.skid_count[0]`` to
       ``g_port[5].u_ingress.skid_count[2]``, ``clk_core``)
   * - rate_b, SS, setup
     - +100.0 (``egr_credit``)
     - +100.0
   * - scan_shift, SS, setup
     - +537.0
     - +429.2
   * - hold, FF: rate_a, rate_b, scan_shift
     - +7.8, +7.8, +6.2
     - +7.8, +7.8, +6.2
   * - removal, SS and FF
     - +50.0 at SS (``u_sync_any_xs`` to the new flag ``rd_entered``),
       +13.2 at FF (``u_sync_any_core`` to ``wr_entered``)
     - the same

.. list-table:: L25 at sign-off, estimates where they rest on the SRAM models
   :header-rows: 1

   * - figure
     - base grade
     - grade 1125
     - goal
   * - power (mW)
     - 86.21
     - 93.68
     - 87.05 and 94.59
   * - worst drop VDD, VSS
     - 1.46%, 1.54%
     - 1.63%, 1.63%
     - 2%
   * - cell area, wire
     - 6,505.2 um2, 336,832 um
     - the same layout
     - 6,583 um2, 344,751 um
   * - clock skew, latest arrival, clock slew (sign-off)
     - 34.3 ps, 306.2 ps, 36.4 ps
     - the same tree
     -
   * - coverage lines and branches, mutants
     - 98.2%, 98.7%, 30 of 30 and 20 of 20
     - the same
     -

The project's own checks on L25 (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - 2.3% of 37,980 cells
   * - clock check, skew and insertion
     - pass; worst skew 42.2 ps and latest insertion 341.0 ps (``clk_scan``
       in scan shift at SS), rate A ``clk_core`` 28.5 ps and 314.4 ps
   * - scan shift
     - 16 chains, 10,407 flops, all traced and shifted
   * - rate switch on the RTL
     - pass in both simulators
   * - rate switch on the routed netlist (pending)
     - ``clk_core`` low phase at the mux output 496 ps at SS and 497 ps at FF
       against 500 ps (leaf 489 and 495 ps), 440 and 441 ps against 444 ps
       at grade 1125 (leaf 434 and 438 ps), no switch pulse at any step

The derivative's pair, run after the L's on the same commit, 28 minutes::

    SIGNOFF PASS bistre_sc_r: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bistre_sc_r_g1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: R5, worst slack by mode at sign-off, ps
   :header-rows: 1

   * - mode, corner
     - base grade
     - grade 1125
   * - rate_a and rate_b, SS, setup
     - +69.8 (``egr_credit`` to ``u_fifo.credits[5]``, ``clk_xs``)
     - +69.8 (the same path)
   * - scan_shift, SS, setup
     - +449.8
     - +449.8
   * - hold, FF: rate_a, rate_b, scan_shift
     - +8.3, +8.3, +3.8 (``scan_in[9]`` to ``g_bank[2].u_bank.w_record[37]``)
     - +8.3, +8.3, +3.8
   * - removal, SS and FF
     - +49.1 and +12.9 (``u_sync_any_xs`` to the new flag ``rd_entered``)
     - the same

.. list-table:: R5 at sign-off, estimates where they rest on the SRAM models
   :header-rows: 1

   * - figure
     - base grade
     - grade 1125
     - goal
   * - power (mW)
     - 86.41
     - 93.90
     - 87.05 and 94.59
   * - worst drop VDD, VSS
     - 1.50%, 1.64%
     - 1.59%, 1.76%
     - 2%
   * - cell area, wire
     - 6,520.9 um2, 339,725 um
     - the same layout
     - 6,583 um2, 344,751 um
   * - clock skew, latest arrival, clock slew (sign-off)
     - 28.4 ps, 298.4 ps, 37.6 ps
     - the same tree
     -
   * - coverage lines and branches, mutants
     - 98.2%, 98.7%, 30 of 30 and 20 of 20
     - the same
     -

R5's scan shift hold is +3.8 ps at a scan input, under the 5 ps margin of
the routed round and the delay-cell stage. The delay-cell stage's session of
scan shift at FF did not list that pin, so it read it above 5 ps. Sign-off
meets it, and it was left.

The project's own checks, ``make own-checks`` on L25 and ``make
rect-own-checks`` on R5, after the pairs:

.. list-table::
   :header-rows: 1

   * - check
     - L25
     - R5
   * - SLVT share
     - 2.3% of 37,980 cells
     - 5.5% of 38,505 cells
   * - clock check, worst skew and latest insertion
     - 42.2 ps and 341.0 ps (``clk_scan`` in scan shift at SS); rate A
       ``clk_core`` 28.5 ps and 314.4 ps
     - 29.6 ps and 323.4 ps (scan shift at SS); rate A ``clk_core``
       26.3 ps and 308.0 ps
   * - scan shift
     - 16 chains, 10,407 flops, all traced and shifted
     - the same
   * - rate switch on the RTL and its bad input
     - pass in both simulators; the mutant fails
     - the same
   * - rate switch on the routed netlist (pending)
     - low phase at the mux output 496 ps at SS and 497 ps at FF against
       500 ps (leaf 489 and 495 ps), 440 and 441 ps against 444 ps at grade
       1125 (leaf 434 and 438 ps)
     - 497 ps at both corners (leaf 494 and 495 ps), 441 ps at both
       corners at grade 1125 (leaf 438 ps)
   * - rate switch on the netlist without the interlock
     - fails with a switch pulse at every corner, as expected
     - the same
   * - views check, worst difference
     - 3.89 ps (``die2_valid`` in scan shift at SS), tolerance 10 ps
     - 4.94 ps (``die7_ready`` in scan shift at FF)
   * - views check on damaged views
     - rejects them
     - rejects them
   * - top-level routing to the LEF
     - not among the L's checks; ``make top-route`` gives 4,612 violations
     - 1,343 pins, 0 violations; the bad LEF 4,591
   * - placed cells, spare cells
     - 37,980; 385 gates and flops in 55 clusters, none used
     - 38,505; 378 in 54 clusters, none used
   * - die-input hold at FF, least
     - +14.2 ps (scan shift)
     - +9.3 ps (scan shift)

Only ``rate-switch-layout`` failed, on both layouts, so each make call
ended with exit status 2.

Not done on these layouts: the drop at any other bump alignment, and DRC
windows beyond the sign-off draw and the draws of ``--seed 2`` and ``--seed
3`` (*Release 1.6*, section Further DRC draws).

The release run (*Release 1.6*) found one more miss, in the L's flow checks,
which run only in ``make signoff``: global placement leaves ``egr_credit``'s
input buffer ``input1670`` with its centre about 0.6 um inside the notch's
west edge, so ``check-floorplan`` and ``check-floorplan-name-order`` fail on
the L's placement after global placement. The check passes on L25's
legalized placement, and L24's global placement fails in the same way. It
stands in ``signoff/pending`` as ``check_floorplan``.
