R1: first placement of Bistre-SC-R
==================================

R1 places release 1.4's function, synthesized afresh from the patched RTL, in
the derivative's rectangle: 127.116 x 168.480 um with the L's west edge, at
52.0% starting utilization (10,800.1 um2 of cells, scan swap and SRAMs in a
20,782.7 um2 core). The generator is ``flow/rect/floorplan.py`` and the flow
is the L's with ``SHAPE=rect`` (*Bistre-SC floorplan*, section Bistre-SC-R).
The rate mux region stood at 0.36 and 0.50 of the box, a first guess.

Before R1 the floorplan was built once with the bank columns' lower edge on
the M4 pitch under the middle of the core. The grid builder then left four
M2 rail segments beside the banks without a via to the straps (PDN-0257),
because the SRAM grid's 2 um halo ended exactly on a rail. The generator now
steps the columns down the M4 pitch until both halo edges lie between rails,
and the warning is gone.

Timing at placement, SS, placement parasitics, from ``flow/report_placement.tcl``
on ``3_place.odb`` with rate A's constraints of each grade:

.. list-table::
   :header-rows: 1

   * - figure
     - L23 (release 1.3's netlist)
     - R1
   * - rate A ``clk_core``, grade 1125
     - -73.3 ps (``u_arbiter.word[42]``), TNS -575.5 ps
     - +17.6 ps (``g_bank[1].u_bank.reserved[3]``), TNS 0
   * - rate A ``clk_core``, base grade
     - not read
     - +125.4 ps
   * - ``clk_xs``
     - +144.3 ps (``egr_data[26]``)
     - +153.9 ps (``egr_valid``)
   * - global route estimate, usage and overflow
     - not read
     - 24.5%, 4 (M6)

R1 placed with positive slack at grade 1125 where L23's placement started
73 ps short. The placement picture showed the ingress in the west third,
the banks' logic around the bank columns, and the lowest density along the
north and south edges of the west half. The worst endpoint at grade 1125
was a bank register (``g_bank[1].u_bank.reserved[3]``); the other paths of
the report were not read.

The 10,554 flops and clock gates of R1 have their centroid at (41.9, 83.3)
um, 0.330 and 0.495 of the box, 4 um west of the guessed rate mux. The
generator now places the rate mux there, which R2 takes.
