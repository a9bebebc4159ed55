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
the same as those that sign-off exported from the first. A clean clone of
commit ``b850046`` then rebuilt it with ``make rect-layout`` in 5.4 minutes
on eight threads, to the same final DEF, SHA-256
``0adde8cc2ff604061c4cec1f7598f6431644126b01a85d63942b0e44becbf7bb``. Make
calls on one build folder must not run side by side.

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
     - 1.64%
     - 1.59%
     - 1.76%

Each row moves the array as a whole, 40 um a rail with VSS 20 um east and
north of VDD. The kept alignment starts the array 4.08 um inside the west
edge, which gives four VDD columns and three VSS columns (22.08, 64.08 and
106.08 um) and leaves no point of the block more than 22 um in x from a
column of either rail. Its east VDD column feeds the M9 strap at x 121.08 um
from a bump 3 um east of it, at the block's edge. The feed point script now
starts each rail's array at its first bump on the block, which gives the L's
sources unchanged, and takes the offset (``make rect-power-sources``).

Sign-off
--------

Whole sign-off runs of the working copy on R3 with the kept alignment, side
by side with six threads each (91 minutes, the clock check alone 89),
passed every check but ``record``, because
``runs/signoff.csv`` held no row for the derivative yet::

    SIGNOFF FAIL bistre_sc_r (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL bistre_sc_r_g1125 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The runs with ``--record`` that write those rows follow (section Record).

.. list-table:: Worst slack by mode at sign-off, ps
   :header-rows: 1

   * - mode, corner
     - base grade
     - grade 1125
   * - rate_a, SS, setup
     - +95.4 (``egr_credit`` to ``u_fifo.credits[3]``, ``clk_xs``)
     - +86.1 (``clk_core``, among them ``g_bank[3].u_bank.b1_hit`` to
       ``queue[3][1]`` and ``u_dirty.free_map[73]`` to ``free_map[124]``)
   * - rate_b, SS, setup
     - +95.4 (``egr_credit``)
     - +95.4
   * - scan_shift, SS, setup
     - +515.0
     - +462.0
   * - hold, FF: rate_a, rate_b, scan_shift
     - +6.3, +6.3, +6.2 (``die0_data[102]`` in scan shift)
     - +6.3, +6.3, +6.2

.. list-table::
   :header-rows: 1

   * - figure
     - base grade
     - grade 1125
     - goal
   * - power, sign-off (mW)
     - 86.27
     - 93.74
     - 87.05 and 94.59
   * - worst drop VDD, VSS
     - 1.50%, 1.64%
     - 1.59%, 1.76%
     - 2%
   * - cell area, wire
     - 6,523.6 um2, 342,205 um
     - the same layout
     - 6,583 um2, 344,751 um
   * - die area
     - 21,416.5 um2
     - the same layout
     - 21,600 um2
   * - clock skew, latest arrival, clock slew (sign-off)
     - 32.4 ps, 303.7 ps, 38.9 ps
     - the same tree
     -
   * - coverage lines and branches, mutants
     - 98.2%, 98.7%, 30 of 30 and 20 of 20
     - the same
     -
   * - DRC deck
     - 0 faults on 45 of 221 windows
     - the same draw
     -

Hold at sign-off is +6.2 ps, above the flow's 5 ps margin and above the
L's +3.9 ps. The worst setup path at the base grade is the egress credit
input, as on the L, and at grade 1125 a group of ``clk_core`` paths stands
at +86.1 ps, where the L stood at +82.6 ps.

Own checks on R3's database (``make rect-own-checks``, one at a time):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-slvt``
     - pass, 2.9% SLVT (1,111 of 38,467)
   * - ``check-clocks``
     - pass; ``clk_core`` in rate A 10,172 sinks, 236.3 to 296.6 ps at SS,
       skew 16.3 ps; rate B latest 311.0 ps; scan shift over both trees
       10,473 sinks, latest 327.0 ps, skew 33.2 ps; ``clk_xs`` 301 sinks,
       skew 12.4 ps; 54 spare flops with a tied clock set aside
   * - ``scan-shift``
     - pass, 16 chains, 10,407 flops
   * - ``die-input-hold``
     - at least +8.7, +6.8 and +7.1 ps in rate A, rate B and scan shift at
       FF over 1,032 die inputs
   * - ``rate-switch``
     - pass (RTL)
   * - ``rate-switch-layout``
     - fail, pending: mux output low 498 ps (base grade) and 441 ps (grade
       1125) at SS and FF, leaf 492 and 494 ps, 436 and 437 ps
   * - ``views-check``
     - pass, worst +3.95 ps at both grades (``die3_ready`` on ``clk_a``,
       late fall, SS)
   * - bad inputs: ``rate-switch-layout-bad``, ``views-check-bad``,
       ``die-input-hold-bad``, ``layout-figures-bad``
     - each fails as it must

The clock check, die-input hold, SLVT and views ran before the comment
lines of ``flow/rect/floorplan.py`` were last edited, on the same DEF.

make check
----------

With release 1.4's layout frozen, ``make check`` places the derivative
instead of the L and no longer routes the L for the patch equivalence. From
a clean checkout of commit ``4510f92`` (``.ci/run``, empty environment, 8
cores, beside two sign-off sessions of one thread each) it passed in
16 minutes 10 seconds, against 33 minutes for release 1.4's::

    checks: 3 passed, 0 failed
    real	16m10.164s

Record
------

Whole runs of the same working copy at commit ``4510f92`` with
``--record``, side by side with six threads each (88 minutes), wrote the
derivative's 15 main figures a configuration into ``runs/signoff.csv`` and
gave the same figures as the first pair::

    SIGNOFF PASS bistre_sc_r: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bistre_sc_r_g1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check had nothing to compare, since these runs wrote the rows.
The goals check held the derivative's goals in both (7 of 7). These are
runs of a working copy, not of a clean checkout, and the release run of all
four configurations has not been made.

