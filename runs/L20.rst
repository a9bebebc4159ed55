L20: scan outputs released and buffered
=======================================

L20 is L19 with the scan outputs mended. The stitch now removes whatever
drove a scan output in the source (a tie cell and two buffers, since the RTL
ties the scan outputs low), gives each ``scan_out`` port a BUFx4 of its own
beside the chain's last flop, names that net after its port and joins the
new buffers to the supplies. The reorder after the tree moves the port's
buffer to the chain's new last flop. L20 is the layout of release 1.2.

L20 was built three times, with the same placement and wires: first with
the port nets named ``scan_out_net_N``, which the scan shift trace refused
as ``assign`` statements in the written netlist, then with the nets named
after their ports, and last with the supplies joined at the stitch, which
the gate checks after global placement asked for. The last two builds give
the same final DEF, and the first differs from them in those 16 net names
and their order alone. The whole sign-off run below ran on the first build,
and the own checks on the first (clock, SLVT, rate switch on the routed
netlist, views) and on the second (scan shift).

Sign-off, whole run of the working copy with ``--record`` (34 minutes)::

    PASS  structure    6 of 6 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  slack        72 of 72 items passed, 653 s
    PASS  power        6 of 6 items passed, 819 s
    PASS  drc          3 of 3 items passed, 1004 s
    PASS  ir           2 of 2 items passed, 1017 s
    PASS  clocks       21 of 21 items passed, 2011 s
    figures: ... synth_cells=31821 ... cell_area_um2=6408.5 wire_length_um=3.3723e+05
      power_mw=86.025 period_ns=1 setup_slack_ns=0.075626 hold_slack_ns=0.006661 ...
    SIGNOFF PASS bistre_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is ``u_regs.bank_counter[131]`` to ``[159]`` in rate A
at SS (+75.6 ps), and the worst hold path a die input at FF in scan shift
(``die6_data[11]``, +6.7 ps), where the hold repair of the routed round
stops at its 5 ps margin. The drop is 1.965% on VDD (13.8 mV at an SRAM
clock buffer of the FIFO, (108.2, 81.8) um) and 1.09% on VSS. Timing, power
and drop rest on the abstract SRAM models and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (ECO1)
     - L20
   * - placed cells
     - 40,599
     - 37,448
   * - hold cells
     - 4,507
     - 1,949
   * - tie cells
     - 615
     - 88
   * - cell area, sign-off (um2)
     - 6,693.3
     - 6,408.5
   * - wire length, sign-off (um)
     - 359,923
     - 337,228
   * - power, sign-off (mW)
     - 87.09
     - 86.03
   * - setup, hold, sign-off (ps)
     - +93.9, +14.3
     - +75.6, +6.7
   * - insertion at SS: rate A, rate B, scan shift (ps)
     - 332.2, 345.0, 344.3
     - 320.0, 332.4, 339.8
   * - scan-in wire, routed and cell to cell (um)
     - 78,279 and 31,261
     - 60,494 and 22,071

Hold slack at the 1,032 die inputs at FF (``make die-input-hold``), rate A:
release 1.1 from +19.9 to +38.2 ps with median +27.6 ps and 3,426 hold
cells on the worst paths; L20 from +8.0 to +46.7 ps with median +25.9 ps
and 1,215 hold cells on them. In rate B and scan shift the minimum is
+6.7 and +6.6 ps.

The rate switch on the routed netlist misses as before, by 2 ps at SS and
1 ps at FF on the low phase at the mux output (``signoff/pending``). Scan
shift passes on all 16 chains, the views check passes at SS, TT and FF
(worst difference 4.60 ps, ``die3_valid`` setup in scan shift at SS), and
the clock check passes (skew at most 36.7 ps).
