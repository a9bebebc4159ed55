L11: denser upper grid
======================

Run L10's drop (*L10: sign-off run*) came mostly from the upper grid: the
M9 and M8 straps carried up to 15 and 6 mA over 20 um, and the M7 straps,
0.544 um wide, joined M6 to M8 only every 20 um. Run L11 halves the pitch of
the M7, M8 and M9 straps to 10 um for each rail, with the same widths and
the same feed points, which ``scripts/power_sources.py`` placed on every
fourth M9 strap of each rail. L11 ran with two threads while other runs
shared the machine; L9 and L10 had given the same layout with four and eight
threads. Its databases are those of ``build/flow``.

The power and drop checks of the sign-off command, run on L11 alone
(``--only power,ir``)::

    fail drop/VDD: 6.3071 % (at most 2), 44.1 mV at g_bank[2].u_bank.u_ram.u_macro (79.813, 150.72)
    fail drop/VSS: 7.7437 % (at most 2), 54.2 mV at g_bank[2].u_bank.u_ram.u_macro (79.813, 150.336)
    figures: power_mw=101.06

.. list-table::
   :header-rows: 1

   * - figure
     - L10
     - L11
   * - drop on VDD, worst (%)
     - 10.6
     - 6.3
   * - drop on VSS, worst (%)
     - 16.6
     - 7.7
   * - drop on VSS, median cell (mV)
     - 55.1
     - 18.7
   * - setup WNS, flow constraints (ps)
     - +62.9
     - +27.5
   * - global route overflow (tracks)
     - 2
     - 3
   * - router faults
     - 0
     - 0
   * - sign-off setup, worst (ps)
     - +82.2
     - +43.1
   * - sign-off hold, worst (ps)
     - +7.4
     - +12.6
   * - latest clock arrival at ss, clock check (ps)
     - 321.4
     - 339.6

The median cell now sees 2.7% of drop, and the worst places are the SRAMs,
whose 10 mA each enter the grid through the M5 and M6 straps over them and
the one M7 strap of each rail that crosses a bank. The block stays far above
the limit of 2%. Most of the power is that of the abstract SRAM models, on
top of which the sign-off command adds the specification's SRAM figures, so
the drop is an estimate. With the specification's figures alone (44 mW in
all) the drop would be lower, but that was not run.

L11's layout then passed the sign-off command's slack, electrical, drc,
routing, lvs, grid and placement checks (``--only``, logs in
``build/signoff_l11_slack`` and ``build/signoff_l11_layout``). The checks that
audit the constraints as a whole (clocks, sdc, constrained, exceptions) and
those of the netlist (equivalence, rtl, gate-level runs, mutants) were run on
L10 only, whose netlist differs from L11's in placement, buffering and the
grid. The project's clock check, SLVT share and scan shift pass on L11
(43.5 ps of skew and 339.6 ps of insertion at ss, 3.3% SLVT, every chain
shifts). The rate switch check runs on the RTL and was not run here.

Whole sign-off run
------------------

A whole run of the sign-off command on L11 (``signoff run
signoff/bistre_sc.toml``, logs in ``build/signoff_whole_l11``) took 60
minutes while layout run L12 shared the machine. Excerpt::

    PASS  equiv        6 of 6 items passed, 269 s
    PASS  lvs          7 of 7 items passed, 270 s
    PASS  rtl          6 of 6 items passed, 609 s
    PASS  crossings    9 of 9 items passed, 832 s
    PASS  slack        72 of 72 items passed, 904 s
    OPEN  ir           0 of 2 items passed, 1122 s
    PASS  drc          3 of 3 items passed, 1899 s
    PASS  mutants      2 of 2 items passed, 2062 s
    PASS  clocks       21 of 21 items passed, 3589 s
    PASS  sdc          35 of 35 items passed, 3596 s
    FAIL  record       9 of 10 items passed, 0 s
            fail listed: 7 figures are not in runs/signoff.csv (--record writes them): bench_partials_per_kcycle, bench_summaries_per_kcycle, excepted_endpoints, exceptions, max_delays_ns and 2 more
    SIGNOFF FAIL bistre_sc (not signed off): 27 passed; failed: record; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but ir and record passed. The record check failed because
``runs/signoff.csv`` had been written by a run of some checks only
(``--only``), which leaves out the figures of the others; a whole run with
``--record`` writes them all.
