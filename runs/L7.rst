L7 to L10: LVT root drivers, the M7 straps and the ECO round
=============================================================

Three findings of L5's sign-off run and clock check were taken up together.

Root drivers. Repair after the tree had sized the rate mux's core OR cell to
an SLVT OR3x4 and the ``clk_xs`` OR cell to an SLVT OR2x6, while the plan
asks for LVT clock cells. Run L7 kept both cells as drawn (OR3x1 and OR2x2,
LVT) by ``set_dont_touch`` and raised the tree builder's slew aim at the
clock pins from 37.5 ps to 55 ps (``-max_slew``). The weak OR3x1 in front of
the root buffer cost more than the looser slew saved::

    L6  Latency 291.0 - 297.4 ps, skew 6.4 ps, largest slew at a register 36.9 ps
    L7  Latency 306.4 - 316.2 ps, skew 9.8 ps, largest slew at a register 54.9 ps

L7 was stopped after the tree. Run L8 swaps the two OR cells to the largest
LVT sizes (OR3x4 and OR2x6) before the tree and then keeps them
(``flow/pre_cts.tcl``), which gave 290.3 to 298.9 ps, as in L6, with LVT
cells only.

Power grid. The drc check of L5's sign-off run found::

    fail rule/M7.W.2: 5 of 'Max. horizontal width of M7 : 640nm' at (84.02, 66.39) ...
    fail rule/V6.S.1-2-3: 1479 of 'Min. spacing between V6 : 45nm' at (34.60, 66.39) ...

M6 and M8 both run east to west in ASAP7, so the grid's M6-to-M8 connection
had made via arrays only where an M6 strap lay under an M8 strap: five
arrays of 1,455 cuts across the block, with an M7 landing 166 um long each,
and no other joint between the lower grid and the M8 and M9 mesh. Run L9
adds M7 straps (0.544 um, one for each net every 20 um, under the M9 straps)
and connects M6 to M7 and M7 to M8 at widened cut pitches
(``flow/pdn.tcl``). The floorplan check now expects the grid on M7 too.

ECO. Runs L8 and later end with a timing ECO on the routed and extracted
database (``flow/eco.tcl``): every mode at ss and ff, hold repaired to a
margin of 5 ps, touched nets routed again. In L8 it found the one hold miss
that the flow could not see, ``egr_credit`` into ``u_fifo.credits[1]`` in
scan shift (+3.6 ps against the 5 ps margin), inserted 16 buffers, resized
138 cells and routed the 306 nets on them again without a fault. A setup
repair after it in the same session timed the nets that hold repair had
unrouted without parasitics (slacks of -1.6e10 ps), changed nothing, and was
dropped. Before the round the one setup miss was the ``scan_in[15]`` path
(below).

Run L10 is L9 rebuilt with eight threads, as ``make`` runs it, and kept in
``build/flow_l10``. It gave the same tree, slack and area as L9.

.. list-table::
   :header-rows: 1

   * - figure
     - L6
     - L8
     - L9
     - L10
   * - core tree latency, builder's report (ps)
     - 291.0 to 297.4
     - 290.3 to 298.9
     - 288.6 to 298.1
     - 288.6 to 298.1
   * - OR cells after the tree
     - OR3x4, OR2x6 SLVT
     - OR3x4, OR2x6 LVT
     - OR3x4, OR2x6 LVT
     - OR3x4, OR2x6 LVT
   * - global route overflow (tracks)
     - 0
     - not read
     - 2 (M4, M6)
     - 2 (M4, M6)
   * - router faults
     - 0
     - 0
     - 0
     - 0
   * - setup WNS, flow constraints, extracted (ps)
     - +76.9
     - +54.5
     - +62.9
     - +62.9
   * - hold buffers of the ECO
     - no ECO
     - 16
     - not read
     - 5
   * - cell and SRAM area (um2)
     - 11,732
     - not read
     - 11,697
     - 11,697

The overflow of L9 and L10 is one track on M4 and one on M6 at
(46.7, 93.5), in the merge logic west of the banks, which the global router
reports at 102% of what detailed routing can fill. Detailed routing closed
it without a fault, but the target of no overflow is not met there.

The setup miss of ``scan_in[15]`` is not a layout matter. In the rate modes
the scan ports are timed on the core clock, with 40% of the period as input
delay from the mean clock arrival (about 300 ps). ``scan_in[15]`` feeds the
``clk_xs`` chain, so its path is a crossing into ``clk_xs`` and falls under
the crossing's ``set_max_delay 800`` with ``-ignore_clock_latency``, which
leaves about 100 ps from the port to the first flop, less than the input
buffer and the wire to the FIFO take::

    0.3008 ^ g_port[7].u_ingress.g_slot[0].entry[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.4000    0.7008 v input external delay
    ...
    1.0529   data arrival time
    0.8000    0.8000   max_delay
   -0.2682   slack (VIOLATED)

(L5, rate_a, ss; seven hold buffers on that path in L5 came from the flow's
constraints, which time ``scan_in`` on ``clk_scan``.)
