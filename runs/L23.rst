L23: the routed round over every mode, signed off at both grades
==================================================================

L23 is L22 with the routed round's mode list set where it is used, so the
round times rate A, rate B and scan shift at the base grade and rate A at
grade 1125, at SS and FF. Everything up to the routed database is L22's.
The round found nine hold misses, the worst -7.1 ps at
``u_fifo.credits[6]`` in scan shift at FF, and added 32 hold buffers (26 on
L22). It stopped at +2.0 ps, short of its 5 ps margin, at an SI pin of a
record bank register. The final DEF has SHA-256
``0a24963bcde49138e082ca025d709af34a1774a1a36359e0fe79e017f1792387``.

Whole sign-off runs of the working copy on both configurations, side by
side with seven threads each and ``--record`` (59 minutes)::

    SIGNOFF PASS bistre_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bistre_sc_g1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check had nothing to compare, since these runs wrote
``runs/signoff.csv``. The goals check held release 1.3's goals in the base
grade's run (7 of 7).

.. list-table:: Worst slack by mode at sign-off, ps
   :header-rows: 1

   * - mode, corner
     - base grade
     - grade 1125
   * - rate_a, SS, setup (``clk_core`` paths)
     - +170.0 (``die5_valid`` to ``g_port[5].u_ingress.ready_q``)
     - +83.3 (``u_dirty.free_map[37]`` to ``free_map[118]``)
   * - rate_a and rate_b, SS, setup (``clk_xs`` paths)
     - +82.9 (``egr_credit`` to ``u_fifo.credits[2]``)
     - +82.9
   * - rate_b, SS, setup (``clk_core`` paths)
     - +345.0
     - +345.0
   * - scan_shift, SS, setup
     - +526.5
     - +418.7
   * - hold, FF: rate_a, rate_b, scan_shift
     - +8.3, +8.3, +3.9
     - +8.3, +8.3, +3.9

The worst setup path of both grades is the egress credit input on
``clk_xs``, whose period is the same in both, and which took the hold
buffers of scan shift. At grade 1125 the worst ``clk_core`` path is in the
dirty buffer's free map, +83.3 ps, 9.4% of the period.

.. list-table::
   :header-rows: 1

   * - figure
     - base grade
     - grade 1125
   * - power, sign-off (mW)
     - 86.17
     - 93.63
   * - worst drop VDD, VSS
     - 1.45%, 1.54%
     - 1.63%, 1.64%
   * - clock skew, sign-off (ps)
     - 42.0
     - 42.0
   * - cell area (um2), wire (um)
     - 6,518.0, 339,967
     - the same layout

Power and drop rest on the abstract SRAM models and are estimates. The SRAMs
draw 68.7 mW of the base grade's power and 74.2 mW at grade 1125.

The project's own checks on L23 (``make checks`` and the others of ``make
signoff``, run beside the sign-off runs): SLVT share 3.9%; the clock check
passed in every mode and corner, with the 55 spare flops set aside as tied;
scan shift passed on all 16 chains; die-input hold at FF in rate A from
+8.8 ps (median +26.9 ps); the routed rate switch failed as listed in
``signoff/pending`` (498 ps against 500 ps at the base grade, 442 ps
against 444 ps at grade 1125); its bad netlist failed at both grades as it
should.

What the grade cost
-------------------

Cell area by origin (``make layout-figures``) of each build:

.. list-table:: Cell area (um2)
   :header-rows: 1

   * - origin
     - L20
     - L21a
     - L21b
     - L22
     - L23
   * - logic from synthesis
     - 5,906.8
     - 5,882.8
     - 5,873.0
     - 5,884.2
     - 5,884.2
   * - timing repair
     - 292.2
     - 340.1
     - 379.5
     - 356.0
     - 356.0
   * - hold buffers
     - 114.6
     - 115.3
     - 116.3
     - 138.2
     - 138.6
   * - clock tree buffers
     - 89.3
     - 86.7
     - 83.9
     - 85.6
     - 85.6
   * - tie cells, scan buffers
     - 5.5
     - 5.5
     - 5.5
     - 5.5
     - 5.5
   * - spare cells and their ties
     - 0
     - 0
     - 0
     - 48.1
     - 48.1
   * - all
     - 6,408.5
     - 6,430.4
     - 6,458.2
     - 6,517.6
     - 6,518.0

By class of fix, against release 1.2: synthesis and repair at the grade's
period (L21a) cost 21.9 um2, mostly repair buffers and sizing (+47.9 um2)
against 24.0 um2 less logic; the counters' registered carries (L21b) a
further 27.8 um2, of which the 52 flag registers are part and repair the
rest; the spare cells 48.1 um2 and the layout that they moved another
11.3 um2; the routed round over every mode 0.4 um2. In all the grade and
the spares cost 109.5 um2 (1.7%), 0.15 mW at the base grade's workload
against release 1.2 (0.2%), and no wire (339,967 um against 337,228 um,
0.8%). Builds differ by placement alone by amounts of the same order as
each step, so the steps are approximate; the spare cells' area is exact.
