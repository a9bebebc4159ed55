L12: SRAM macro grids and the widest upper mesh
===============================================

Run L11's drop (*L11: denser upper grid*) was worst at the record banks,
each of which draws about 10 mA at sign-off's power. The flow's drop
analysis (the grid analysis of the layout tool, as in
``flow/grid_estimate.tcl``) was run on L11's placement with the grid
rebuilt in several forms, with the per-instance power of sign-off's L11 run
and L11's feed points, to find where the drop arises. Those exploratory
scripts are not kept in the repository. With the resistance of M8 and M9
set near zero, the worst drop on VDD fell from 7.4% to 3.2%, and with that
of the M5 and M6 straps and their vias near zero, to 1.1%. The SRAM
currents crowded into the platform's M5 straps, 0.12 um wide every 5.4 um,
which meet each SRAM's supply bars at one or two places a rail, and then
spread through the M8 and M9 mesh to feed points up to 40 um away. These
figures are exploratory estimates, not sign-off's.

L12 changes three things, each from that analysis:

- a macro grid over each SRAM: M5 straps 0.312 um wide every 1.44 um, M6
  straps every 3.84 um and M7 straps every 4.176 um for each rail, joined to
  the bars and up to the M8 mesh (DR-19 in *Bistre-SC design review*);
- M8 and M9 straps 1.92 um wide every 6 um for each rail, the widest and
  closest the rules allow (2 um maximum width, 1 um wide-metal spacing);
- the feed points on a checkerboard of 20 um tiles centred on the outline,
  in place of a grid that started at the first strap; each rail keeps 12
  points 40 um apart.

It also feeds each SRAM's clock buffer from the nearest leaf buffer that
drives scan flops, which the leaf search of the clock tree step had missed
(*Bistre-SC clock tree*).

A first form, L12a, put the M6 straps over the SRAMs every 1.92 um. Its
global routing overflowed by 21 (20 on M6) in the corner between the FIFO
row and the notch, and the analysis gave those straps only 0.3 points of
drop, so L12 halves them; its global routing then overflowed by 1 (L11: 3).
L12 ran with eight threads, as ``make`` does by default, while a sign-off run
of L11 shared the machine. Its databases are those of ``build/flow``, and
L12a's of ``build/flow_l12a``.

.. list-table::
   :header-rows: 1

   * - figure
     - L11
     - L12
   * - global route overflow (tracks)
     - 3
     - 1
   * - setup WNS at global route, after repair (ps)
     - +22.1
     - +43.8
   * - setup WNS before the ECO, all modes (ps)
     - +27.5
     - +48.8
   * - hold WNS before the ECO, all modes (ps)
     - -1.3
     - +7.6
   * - router faults
     - 0
     - 0
   * - skew, clock check at ss (ps)
     - 43.5
     - 23.4
   * - latest clock arrival, clock check at ss (ps)
     - 339.6
     - 324.2
   * - SLVT share
     - 3.3%
     - 3.9%
   * - sign-off setup, worst (ps)
     - +43.1
     - +65.4
   * - sign-off hold, worst (ps)
     - +12.6
     - +14.0
   * - sign-off drop on VDD
     - 6.3%
     - 3.0%
   * - sign-off drop on VSS
     - 7.7%
     - 1.7%
   * - flow estimate of the drop, SRAMs at the specification's power, VDD
     - 2.30%
     - 1.26%
   * - flow estimate, VSS
     - 2.15%
     - 0.78%

The last two rows are from ``make grid-estimate`` (L11's with the feed
points that its sign-off run used). They count the SRAMs at the
specification's 26 mW alone and the standard cells at the default activity,
42 mW in all; sign-off counts 101 mW, because it adds the specification's
SRAM power to the 57 mW that the abstract SRAM views state themselves.

Sign-off
--------

L12 first went through the layout, timing and drop checks of the sign-off
command (``--only``, logs in ``build/signoff_l12_trial``), which passed all
but ir. Then ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout
of commit ``c5dc222`` with eight threads: it rebuilt the layout from the RTL
to GDS, each stage's database equal to that of the first L12 build (the
flow's database digests), ran the whole sign-off in all three modes in 45
minutes, and then the project's own checks. Excerpt of its report::

    PASS  placement    4 of 4 items passed, 48 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  lvs          7 of 7 items passed, 338 s
    PASS  equiv        6 of 6 items passed, 482 s
    PASS  electrical   19 of 19 items passed, 773 s
    PASS  slack        72 of 72 items passed, 780 s
    PASS  routing      6 of 6 items passed, 917 s
    PASS  crossings    9 of 9 items passed, 989 s
    PASS  power        6 of 6 items passed, 1198 s
    PASS  rtl          6 of 6 items passed, 1201 s
    OPEN  ir           1 of 2 items passed, 1354 s
            fail drop/VDD: 2.9946 % (at most 2), 21 mV at g_bank[2].u_bank.u_ram.u_macro (79.813, 150.72)
    PASS  gatesim      24 of 24 items passed, 1433 s
    PASS  drc          3 of 3 items passed, 1730 s
            note: the deck ran on 58 of the die's 289 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1860 s
    PASS  clocks       21 of 21 items passed, 2683 s
    PASS  sdc          35 of 35 items passed, 2685 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=6679.5 wire_length_um=3.5668e+05 power_mw=101.04 period_ns=1 setup_slack_ns=0.065444 hold_slack_ns=0.014018 ...
    SIGNOFF OPEN bistre_sc (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The VSS drop passed at 1.7171% (12 mV at FIFO SRAM 1). The worst setup path
(+65.4 ps, rate A at ss) runs from an ingress skid counter to a bank's
priority mask; the worst hold (+14.0 ps, ff) is a scan shift step inside a
bank queue. The sign-off clock check passed with port-register skew of at
most 13.2 ps against 50 ps, and clock-pin slew of at most 39.0 ps at tt.
The placement check counts 40,181 placed cells (L11: 41,338).

The project's own checks then passed in the same ``make signoff``: SLVT
share 3.9%, clock skew at most 23.5 ps and insertion at most 324.2 ps in
every mode and corner, every one of the 16 chains shifting its pattern, and
the rate switch bench; ``make signoff`` exited 0.

The drc check ran on 58 of the die's 289 windows of 10 um, as the sign-off
command does for a die of this size. Four more runs of the drc check alone
on the same GDS, with ``--seed`` 2, 3, 4 and 5 (logs in
``build/signoff_drc_seed*``), drew other windows and passed too; how far the
five draws overlap was not computed, so windows may remain that no run
checked.
