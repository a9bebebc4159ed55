L13: half-pitch M5 straps and denser M7 and SRAM grids
======================================================

L12 under the present limits
----------------------------

The locked limits changed after L12 (*L12: SRAM macro grids and the widest
upper mesh*). Sign-off now adds the specification's 3 mW only to the
256x64 RAM, whose Liberty view states less, and takes the register files at
the power that their views state. The power and ir checks of the sign-off
command were run again on L12 with the new limits (``--only power,ir``):
power came to 87.0 mW, and the drop to 2.27% on VDD (15.9 mV, at the
write clock buffer of the FIFO's SRAM clock branch, (112.9, 80.7) um, in
the FIFO corner under the notch) and 1.56% on VSS (10.9 mV). VDD still
missed the limit of 2%.

Each SRAM's power as sign-off counted it for the drop, from the
per-instance power of that run, against the specification's figure. None
is counted below its figure.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - macro
     - counted by sign-off, each (mW)
     - specification, each (mW)
   * - four record banks
     - ``fakeregfile_128x64``
     - 5.51 to 5.52 (view alone)
     - 2
   * - four dirty-line RAMs
     - ``fakeram_256x64``
     - 5.82 (2.82 from the view, 3 added)
     - 3
   * - four FIFO register files
     - ``fakeregfile_64x64``
     - 5.85 to 5.87 (view alone)
     - 1.5

Where the drop arises
---------------------

The flow's drop analysis (the layout tool's grid analysis, as in
``flow/grid_estimate.tcl``) was run on L12's routed database with sign-off's
per-instance power and L12's feed points, each time with the resistance of
one part of the grid set near zero. The estimate reads about 30% high at the
banks and 10% high at the FIFO against sign-off, so the table compares
parts of the grid rather than predicting sign-off's figure. These are
exploratory estimates, and the scripts that set them up are not kept.

.. list-table:: Worst VDD drop of the analysis (mV)
   :header-rows: 1

   * - grid as analysed
     - record banks
     - FIFO corner
   * - L12 as built
     - 20.3
     - 17.7
   * - M8 and M9 ideal
     - 12.8
     - 6.3
   * - M5 to M7 and their vias ideal
     - 12.1
     - 7.7
   * - M7 metal ideal
     - 16.8
     - 13.2
   * - M5 and M6 metal ideal
     - 17.2
     - 13.0
   * - M1 to M4 ideal
     - 16.1
     - 15.4
   * - V8 ideal
     - 18.9
     - 16.4

No single layer holds the drop. The M8/M9 mesh carries the current
laterally from feed points up to 30 um away, and the M5 to M7 straps with
their vias carry it down to the rails and bars, and each share is of the
same size. M8 and M9 are already as wide and close as the rules allow, and
the feed points keep the plan's pitch of 40 um and the offset chosen for L12
(the checkerboard centred on the outline), so the fix went into the lower
straps. The grid's VSS straps on M9 and M8 stop short of the notch edge
(M9 at x 82.08 um ends at y 83.24 um), but moving the straps' offset did not
change the VDD drop in the analysis.

Candidate grids, analysed the same way, each adding to the one before:

.. list-table:: Worst VDD drop of the analysis (mV)
   :header-rows: 1

   * - grid
     - record banks
     - FIFO corner
   * - M7 straps doubled (core every 5 um, SRAM grid every 2.088 um)
     - 18.7
     - 16.5
   * - and the SRAM grid's M6 straps every 1.92 um
     - 17.3
     - 16.3
   * - and the core M5 straps every 2.7 um (L13)
     - 17.3
     - 14.1

The last was taken as L13, at a predicted sign-off drop of about 1.9% on
VDD. L13 changes only ``flow/pdn.tcl``, and is DR-20 in *Bistre-SC design
review*.

Layout and sign-off
-------------------

L13 was built with eight threads, as ``make`` does by default, in the
working copy and again from a clean checkout of commit ``1be0c4f`` by
``make signoff SIGNOFF_FLAGS=--record``. The two builds' final DEF files are
equal (SHA-256 ``ce3dec50...``).

The whole sign-off run took 36 minutes and gave SIGNOFF PASS in all three
modes. Excerpt of its report::

    PASS  placement    4 of 4 items passed, 32 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  lvs          7 of 7 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  routing      6 of 6 items passed, 625 s
    PASS  electrical   19 of 19 items passed, 722 s
    PASS  slack        72 of 72 items passed, 725 s
    PASS  ir           2 of 2 items passed, 732 s
            pass drop/VDD: 1.9284 % (at most 2), 13.5 mV at clkbuf_leaf_1__11173_ (108.324, 81.81)
            pass drop/VSS: 1.1033 % (at most 2), 7.72 mV at u_fifo.g_ram[0].u_ram.u_macro (93.226, 70.128)
    PASS  drc          3 of 3 items passed, 927 s
            note: the deck ran on 58 of the die's 289 windows; --seed draws others
    PASS  clocks       21 of 21 items passed, 2155 s
    N/A   antenna      the kit has no antenna rules
    SIGNOFF PASS bistre_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks followed in the same ``make signoff`` (*Bistre-SC
project checks*). The SLVT share, the clock check, the scan shift through
all 16 chains and the RTL rate switch passed. The rate switch on the routed
netlist with the layout's delays failed at every step of both corners on
the steady low phase of ``clk_core`` in rate A (466 ps at SS, 483 ps at
FF, against 500 ps), with no phase shortened by a switch, so ``make
signoff`` ended with exit status 1. That miss is listed in
``signoff/pending``. ::

    PASS SLVT share 5.8%, limit 25%
    PASS skew at most 80 ps and insertion at most 350 ps in every row
    SCAN SHIFT PASS
    rate-switch: pass in both simulators

The worst VDD drop moved from the FIFO's SRAM clock buffer to a leaf buffer
of the ``clk_xs`` tree beside it, under the notch's south edge, and the worst
VSS drop to FIFO SRAM 0.

.. list-table::
   :header-rows: 1

   * - figure
     - L12
     - L13
   * - global route overflow (tracks)
     - 1 (M6)
     - 28 (M6 27, tightest at (90.1, 83.2) um by the notch corner)
   * - detailed routing violations
     - 0
     - 0
   * - setup WNS before the ECO, all modes (ps)
     - +48.8
     - +82.3
   * - hold WNS before the ECO, all modes (ps)
     - +7.6
     - +9.1
   * - placed standard cells
     - 40,181
     - 40,498
   * - SLVT share
     - 3.9%
     - 5.8%
   * - sign-off setup, worst (ps)
     - +65.4
     - +93.5 (rate A, ss)
   * - sign-off hold, worst (ps)
     - +14.0
     - +14.4 (ff)
   * - sign-off power (mW)
     - 87.0 (present limits)
     - 87.06
   * - sign-off drop on VDD
     - 2.27% (present limits)
     - 1.93% (13.5 mV)
   * - sign-off drop on VSS
     - 1.56% (present limits)
     - 1.10% (7.72 mV)
   * - flow estimate of the drop, VDD and VSS
     - 1.26%, 0.78%
     - 0.94%, 0.50%
   * - insertion, clock check at ss (ps)
     - 324.2
     - 333.8
   * - skew, clock check at ss (ps)
     - 23.4
     - 31.1

The flow estimate rows are from ``make grid-estimate``, with the SRAMs at the
specification's figures alone.

What was traded
---------------

The denser grid takes routing resource. Global routing overflows by 28
tracks, 27 of them on M6 along the FIFO row under the notch, where the SRAM
grid's M6 straps now stand every 1.92 um; detailed routing clears them. The
clock tree's insertion and skew rose (table above): the latest arrival is
still under the limit of 350 ps, but above the plan's 320 ps, and the skew
is within the limit of 80 ps. The tree builder placed fewer buffers (453
against 508), and *Bistre-SC clock tree* gives what is known of the cause.
Setup and hold margins grew. The drop was judged the more pressing limit,
so the clock margins were given up for it.

Not checked
-----------

The drop rests on the abstract SRAM views' power and the platform's
extraction of the grid, so it is an estimate. DRC was judged on 58 of the
289 windows that sign-off draws. Candidate grids other than the three
above were not analysed.
