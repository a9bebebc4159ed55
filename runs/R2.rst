R2: Bistre-SC-R routed, and its last hold miss
==============================================

R2 is R1 with the rate mux region at the clock sinks' centroid,
(41.948, 83.398) um, taken through the tree, routing, the routed round over
every mode (``flow/eco.tcl``, rate A, rate B and scan shift at the base
grade and rate A at grade 1125, at SS and FF) and the final report.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement, rate A ``clk_core`` at SS, placement parasitics
     - +31.1 ps at grade 1125, +138.9 ps at the base grade (``u_arbiter.word[28]``)
   * - tree, mean insertion below the OR cells
     - ``clk_core`` 171.5 ps, ``clk_xs`` 103.9 ps
   * - global route, usage and overflow
     - 25.3%, 16 tracks on M6 (L23: 25.6%, 25)
   * - detailed route
     - 0 violations
   * - routed round, worst setup over every mode at SS
     - +68.1 ps
   * - routed round, hold
     - 35 endpoints short of the 5 ps margin, worst -6.5 ps
       (``u_fifo.credits[3]``); 123 hold buffers; stopped at -4.2 ps
       (RSZ-0064) on ``g_bank[0].u_bank.b1_partial[15]$_DFF_P_/SI``

The pin that the round left is the head of chain 7, a bank register 78 um
north of ``scan_in[7]`` on the south edge. Its capture clock comes from a
late ``clk_core`` leaf, 175.5 ps at FF, against the port's reference of
148.1 ps, and the port's input delay is 0 at the minimum, so the path needs
45 ps of delay and had one 30 ps delay cell. Timed in a session of one mode
and one corner, as sign-off times it, the pin read -0.4 ps in scan shift,
-0.2 ps in rate B and +1.2 ps in rate A at FF, 4 ps better than the round's
own reading over every mode.

Two attempts followed on the routed database:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - second round
     - the same round again in scan shift alone
     - 25 hold buffers on other endpoints; the pin again left at -4.2 ps
       (RSZ-0064); not kept
   * - delay cells
     - ``flow/rect/hold_fix.tcl``: every endpoint short of 5 ps in a session
       of one mode at FF gets one HB1xp67 per 10 ps it lacks at its pin,
       where its setup slack at SS can take twice their delay; then
       placement, routing of the changed nets and fill
     - one cell on that pin, 2 nets routed again, 0 router violations; the
       worst hold at FF in each mode then +5.4 ps (scan shift,
       ``u_dirty.lane_data[32]``), +5.6 ps (rate B), +7.2 ps (rate A, both
       grades)

The delay-cell stage is kept as the derivative's closing stage (variant
``shift`` of the flow, ``build/rect/rect.def``).

R2's placement put the resets, clock controller and scan pins where the L's
pin script puts them, between x 36 um and the rate mux. In the rectangle
that span is 3.4 um wide, so the 39 pins stood 0.087 um apart on M5, which
routed clean but gave them no room. R3 spreads them. R2 was not signed off
in full. Its layout picture and placement picture were not kept.
