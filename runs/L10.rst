L10: sign-off run
=================

Run L10's layout went through the whole sign-off run (``make signoff``'s
command, ``build/signoff_full``), with the feed points that
``scripts/power_sources.py`` wrote from its DEF: 12 on VDD and 14 on VSS, on
every other M9 strap of each rail and 40 um apart along it, the two rails
staggered by 20 um.

The run took 80 minutes, most of them in the timing audit of scan shift at
ss, and ended::

    SIGNOFF FAIL bistre_sc (not signed off): 27 passed; failed: ir, record

The record check failed because no run had been made with ``--record``.
Every check that judges the layout passed but the static drop, among them
the clock checks (clock-pin slew at tt, port skew), sdc, constrained and
exceptions::

    PASS  slack        72 of 72 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       21 of 21 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 10.627 % (at most 2), 74.4 mV at g_bank[2].u_bank.u_ram.u_macro (79.813, 150.72)
            fail drop/VSS: 16.643 % (at most 2), 117 mV at g_bank[2].u_bank.u_ram.u_macro (79.813, 150.336)

.. list-table:: Worst slack of the sign-off run (ps)
   :header-rows: 1

   * - mode
     - setup ss
     - setup ff
     - hold ss
     - hold ff
   * - rate_a
     - +82.2
     - +265.3
     - +38.0
     - +14.0
   * - rate_b
     - +130.9
     - +265.3
     - +38.0
     - +14.0
   * - scan_shift
     - +561.2
     - +714.8
     - +35.2
     - +7.4

The drop is spread over the whole block: a cell under a VSS feed point
already sees 54 mV. The sign-off power is 101 mW at tt, of which the twelve
SRAMs take 83 mW: 57 mW from their abstract Liberty views and 26 mW from the
specification's 3, 2 and 1.5 mW per macro, which the sign-off command adds
on top (``power.macro_mw``). Both the power and the drop therefore rest on
the abstract SRAM models and are estimates. With the specification's SRAM
figures alone the block would draw about 44 mW.

From the sign-off command's current file, the largest drops along one wire
segment were 40 mV on M9 (15 mA on a 1.6 um strap), 28 mV on M8, 19 mV on M6
and 12 mV on M7. The M8 and M9 straps, 1.6 um wide and 20 um apart for each
rail, carry each feed point's 10 mA over up to 20 um, and the SRAMs' current
enters the grid through the M5 and M6 straps over them.
