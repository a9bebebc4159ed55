L22: spare cells, and a hold miss left by the routed round
==========================================================

L22 is L21b with the spare cells of *Bistre-SC floorplan* (section Spare
cells) and the bump array offset of run L21. ``flow/spare_cells.tcl`` adds
55 clusters after global placement, 385 gates and flops with 110 tie cells
of their own, 1.0% of the placed cells. Global routing ended with 14 edges
one track over their adjusted capacity and free tracks beside them, and
detailed routing with no violation.

The whole sign-off runs of both configurations (``--record``, side by side
with seven threads each) were stopped after 27 minutes, when the slack
check had failed in both at the same place::

    FAIL  slack        70 of 72 items passed, 1162 s
        fail hold/scan_shift/TT: -0.000573 ns (at least 0), egr_credit to u_fifo.credits[5]$_DFFE_PP_/D; 1 of 21742 endpoints miss
        fail hold/scan_shift/FF: -0.003024 ns (at least 0), egr_credit to u_fifo.credits[5]$_DFFE_PP_/D; 5 of 21742 endpoints miss

Placement, size, grid, structure, design, LVS, equivalence, crossings, rtl,
parasitics, electrical, corners, routing, power, bench and macros had
passed by then, in both runs where they had run. DRC, drop, clocks, mutants,
coverage and the rest did not run.

The cause lay in the routed round. Its mode list was set with ``:=`` from
``MODES`` before the Makefile had set ``MODES``, so the round read only
``rate_a_g1125.sdc``, saw no hold miss (worst +8.94 ps) and added 26 hold
buffers where its margin asked. Timed alone with the scan shift
constraints at FF, the same database showed the miss (-6.1 ps before the
round). The input's constraint counts from the mean arrival of
``clk_scan`` at the core registers (147.6 ps at FF), while the
``clk_xs``-side registers of the egress FIFO get ``clk_scan`` through the
``clk_xs`` scan gate 40 ps later, so the inputs into that side have the
least hold time in scan shift. Release 1.2's round had timed every mode.

With the mode list set when it is used, the round times the three modes and
rate A at grade 1125 again (*L23*).

.. list-table::
   :header-rows: 1

   * - figure
     - L21b
     - L22
   * - placed cells
     - 37,546
     - 38,314
   * - spare cells and their ties
     - 0
     - 495 (48.1 um2)
   * - cell area (um2)
     - 6,458.2
     - 6,517.6
   * - clock tree buffers
     - 464
     - 565
   * - hold buffers
     - 1,967
     - 2,314
   * - routed wire, the flow's figure (um)
     - 339,938
     - 339,967

Cell areas are those of ``make layout-figures`` (cell LEF areas by origin),
which gave 6,408.5 um2 on L20, sign-off's own figure. The tree builder made
444 leaf buffers on L22 where it made 337 on L21b, for the same 10,152
sinks, with fanouts of about 40 in place of about 57, and a latency of
270.8 to 287.4 ps against 279.1 to 296.9 ps by its own estimate. The spare
clusters take room in the rows, which is where the builder's leaves aim
for their slew; this was not examined further.
