L3 and L4: router faults at the bank pins and the egress pins
=============================================================

Run L3 routed globally with no overflow and setup met by +17.1 ps with the
flow's constraints on global-route parasitics. Detailed routing stopped after
ten rounds with 1,677 faults, and the extraction in the final report then
refused the layout (``RCX-0577 271 faults of the layout; no parasitics are
kept``)::

    Violations left: 623 Metal Spacing on M4, 269 Short on M4, 262 Short on M5,
    258 Lef58SpacingEndOfLine on M5, 217 Lef58EolKeepOut on M4, ...
      26 at ( 62.21 161.38 ) - ( 62.36 162.70 ): pins or wires hemmed in by obstructions or supply wires

Two causes were read from the fault list.

* The 516 faults on M5 lay at y 84.24, one short and one end-of-line fault on
  each of the 258 egress pins. These pins stood with their upper ends on the
  notch's routing blockage. They were moved 0.1 um south, and ``clk_xs`` and
  ``egr_credit`` 0.1 um west, clear of it.
* The faults on M4 lay on the pin edges of the four record banks
  (``fakeregfile_128x64``), at x 62.2 and 75.6, between signal wires and the
  macros' VDD and VSS bars. In this macro the supply bars start 0.048 um from
  the edge, 0.024 um beyond the end of the signal pins, and 78 of its pins
  share an M4 track with a bar. No M3 track passed through the pin centres,
  so the router's access point lay outside the pin. The bank columns were
  moved west by 0.021 um, which puts an M3 track through every pin centre.

Run L4 had the egress pins clean and 366 faults left, all at the bank pins::

    Violations left: 155 Metal Spacing on M4, 107 Lef58SpacingEndOfLine on M4,
    55 Short on M4, 40 Lef58EolKeepOut on M4, 3 Cut Spacing on V4, ...

The remaining wires ran from the pins east into the macro, from x 62.289 to
62.325, which is under the M5 track at x 62.316: the router reached these pins
by a via to M5, whose M4 landing runs past the pin's end into the supply bar.
Run L5 blocks M5 over the first 0.1 um of each bank's pin edge
(``flow/macros.tcl``), so the pins are reached on M4 from the west.

.. list-table::
   :header-rows: 1

   * - figure
     - L3
     - L4
     - L5
   * - router faults after detailed routing
     - 1,677
     - 366
     - 0
   * - global route overflow (tracks)
     - 0
     - 1 (M6)
     - 1 (M4)
   * - setup WNS at global route, flow constraints (ps)
     - +17.1
     - not read
     - +51.5

A trial that moved the bank macros of L3's database in a session of its own
and routed it again gave 194,000 faults on M2 and M3, because that session
lacked the flow's routing set-up. It decided nothing and is not counted.
