L2: global route stopped at the SRAM pins
=========================================

Global routing stopped before it began, in the router's pin access::

    [ERROR DRT-0073] No access point for u_dirty.g_lane\[0\].u_ram_low.u_macro/rd_out[0]
    (fakeram_256x64). 1336 pins have none (... fakeregfile_128x64/wdata_in[0] N: 4 ...).
    1336 pins of blocks lie on no track of their layer

Every SRAM signal pin is a 0.024 um square on M4. The floorplan generator put
each macro's lower edge on the row grid (0.27 um), so the pins of the record
banks (y 133.650 and 99.900) and of the dirty buffer (y 1.080) fell between
the M4 tracks, which are 0.048 um apart. The egress FIFO at y 56.160 happened
to lie on both grids and had no faults.

The generator now snaps the macros' lower edges to the M4 pitch (y 133.776,
100.176, 56.208 and 1.104). All pins then had access points.

.. list-table::
   :header-rows: 1

   * - figure
     - L2
     - after the fix (L3)
   * - SRAM pins without an access point
     - 1,336
     - 0
