R3: Bistre-SC-R closed
======================

R3 is R2 with the resets, clock controller and scan pins spread over 33 um
of the south edge east of the rate clocks, where R2 had them in the 3.4 um
between x 36 um and the rate mux (*R2*), and with the delay-cell stage
after the routed round. Its flow is ``make rect-layout``, and its final DEF
is ``build/rect/rect.def``.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement, rate A ``clk_core`` at SS, base grade, placement parasitics
     - +104.0 ps (``g_port[6].u_ingress.ready_q``); ``clk_xs`` +194.5 ps
   * - placement, utilization and local utilization
     - 53.4% of the core; regions from 20.9% (egress read side) to 57.8%
       (egress arbiter), *Bistre-SC floorplan*, section Bistre-SC-R
   * - tree, mean insertion below the OR cells
     - ``clk_core`` 175.3 ps, ``clk_xs`` 102.7 ps
   * - global route, usage and overflow
     - 25.5%, 0
   * - detailed route
     - 0 violations
   * - routed round, worst setup over every mode at SS
     - +77.2 ps
   * - routed round, hold
     - 3 endpoints short of the 5 ps margin, worst +4.7 ps; 62 hold
       buffers
   * - delay-cell stage
     - no endpoint short of 5 ps in any mode at FF, so no cell added
   * - final DEF, placed cells and cell area
     - 38,467 cells, 6,523.6 um2 (``make rect-layout-figures``)

The routed round's own table ended at -170.7 ps on ``u_fifo.credits[3]``
and reported that a mode that had been met missed and was repaired
(RSZ-9950) twice. The sessions of one mode and one corner after routing
found no hold endpoint under 5 ps in any of the four modes, and sign-off
met hold in every mode, so the figure is the round's reading in mid-repair,
which was not analysed further.

The final DEF was built twice, once by the run and once again from
placement by make calls that ran side by side on the same build folder and
raced on its content stamps. The second build's components and nets are
the same as those that sign-off exported from the first, so the flow
repeats itself at eight threads. Make calls on one build folder must not
run side by side.

Supply bumps
------------

The first whole sign-off runs of R3, with the bumps at the L's alignment
(the checkerboard centred on the outline and moved 5 um east and north),
passed every check but the drop:

::

    FAIL  ir           1 of 2 items passed, 1914 s
            fail drop/VDD: 2.3057 % (at most 2), 16.1 mV at sram_clock_21361_rclk_buffer (123.444, 79.65)
    FAIL  ir           1 of 2 items passed, 2268 s
            fail drop/VDD: 2.4454 % (at most 2), 17.1 mV at sram_clock_21361_rclk_buffer (123.444, 79.65)

The worst point is a read clock buffer of the FIFO SRAMs in the 5 um
channel between the east FIFO pair and the east edge. At the L's alignment
the rectangle has VDD columns at x 19.08, 61.08 and 97.08 um, so the east
26 um of the block, the FIFO's read side, has no VDD bump. The block's own
grid was left as it is, since it is the L's, and three alignments of the
bump array were tried with sign-off's drop check alone (``--only ir``) on
the same layout:

.. list-table::
   :header-rows: 1

   * - alignment (VDD columns, VDD rows, um)
     - VDD base grade
     - VSS base grade
     - VDD grade 1125
     - VSS grade 1125
   * - the L's: 19.08, 61.08, 97.08; 19.24 to 139.24
     - 2.31%
     - 1.32%
     - 2.45%
     - not read
   * - 25.08, 61.08, 103.08; 39.24 to 159.24
     - 2.14%
     - 1.21%
     - not run
     - not run
   * - 25.08, 61.08, 103.08; 19.24 to 139.24
     - 2.04%
     - 1.42%
     - not run
     - not run
   * - 7.08, 43.08, 85.08, 121.08; 19.24 to 139.24 (kept)
     - 1.50%
     - 1.59%
     - 1.64%
     - 1.76%

Each row moves the array as a whole, 40 um a rail with VSS 20 um east and
north of VDD. The kept alignment starts the array 4.08 um inside the west
edge, which gives four VDD columns and three VSS columns (22.08, 64.08 and
106.08 um) and leaves no point of the block more than 22 um in x from a
column of either rail. Its east VDD column feeds the M9 strap at x 121.08 um
from a bump 3 um east of it, at the block's edge. The feed point script now
starts each rail's array at its first bump on the block, which gives the L's
sources unchanged, and takes the offset (``make rect-power-sources``).
