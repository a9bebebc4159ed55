ECO2: DROP_PORTS on the spare cells of L23
==========================================

Release 1.4 adds the ``DROP_PORTS`` register as a metal-only change on
layout L23, the routed database of release 1.3. ``make eco2`` rebuilds L23
from the released sources (final DEF SHA-256 ``0a24963b…``, the released
one), joins spare cells to its netlist (``flow/eco2.tcl``), routes the nets
that change in a session of their own (``flow/eco2_route.tcl``), splices
those routes into the patched DEF (``scripts/eco2_splice.py``), has the
router check the whole spliced layout (``flow/eco2_read.tcl``) and hands it
to the flow's final report and GDS stages as the variant ``eco2``. The RTL
change is the patch ``eco/drop_ports_rtl.patch``, applied to a copy of the
sources, so the released RTL still builds L23.

The patch takes 74 spares in 16 clusters: 8 flops, 27 inverters, 12 NAND2,
11 NOR2 and 16 AOI cells. It adds 74 nets, moves the two response entry
loads of each of the eight read data nets to the patch's output, and joins
new loads to 33 nets of the released netlist (the eight drop events, the
write data, address, write and valid flops of the request register, the
synchronized core reset and eight ``clk_core`` leaves). The routing session
holds every other net as special wires, routes 106 nets whole on M2 to M5
(the new nets, the eight read data nets and the spares' tie nets), and
routes each of the 33 joined nets from its new pin to an old pin, keeping
its released wires. Six tie nets kept only their tie cell and lost their
wires. The session takes under a minute on eight threads.

Five attempts were built in the working copy. The rehearsal run (a clean
``make signoff SIGNOFF_FLAGS=--release`` of commit ``4deb61d``) signed off
attempt B.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - flow's worst setup, grade 1125
     - faults
   * - A
     - spares chosen for the least wire
     - +53.06 ps (``drop_count[1]``)
     - not checked
   * - B
     - drop nets weighted six times
     - +73.44 ps
     - sign-off routing: one end-of-line fault on M2 (reset branch and
       ``_26249_``); sign-off DRC: one V1.S.2 fault (two vias of
       ``clknet_leaf_76`` on one flop clock pin)
   * - C
     - router faults of the layout routed again from the next old pin
     - +73.44 ps
     - router check clean; the V1.S.2 fault not looked for
   * - C2
     - branches joined to the net's wire on M3 or M4 instead of a pin
     - not finished
     - router check: 33 overlap markers, one at each joint
   * - D
     - reset from the synthesized reset inverter; branch vias held to the
       drawn V1 spacing
     - +73.46 ps (L23: +73.63 ps)
     - router check clean; no crowded pin via

Attempt A chose the spares by wire length alone and put bit 2's hold gate
30 um from its drop net. The branch slowed that net's AND3x1 to a 113 ps
transition, and the drop counter's path lost 20 ps. Attempt B counted the
drop nets' branches six times, which keeps every drop branch under 20 um,
and the drop counter's slack came back to within 0.2 ps of L23's.

The session's own report is full of faults that are not the layout's,
between a joined net's held wires and its other pins, which are off the net
in that session only. The router stops once its count stops falling, and
on B it had left one real fault. From attempt C on, the stage sorts the
session's faults, routes the nets of the patch in a fault of the layout
again, and has the router check the whole spliced layout, which must find
nothing (it finds nothing on L23 either). Without the repair passes that
check fails (``make eco2-route-check-bad``). The router takes the old vias
of a joined net for its own net's and does not hold a new via on the same
pin to the drawn V1 spacing, which the kit's deck found on B. Attempt C2
joined each branch to a stretch of the net's own wire instead, which the
router's check marks as an overlap at every joint, and sign-off allows no
router marker, so it was dropped. Attempt D holds each branch via on a pin
to 18 nm beside and 30 nm corner to corner from the net's old vias, and
routes a branch that breaks it again from the next old pin. In its first
pass four nets were routed again (one router fault, three crowded clock pin
vias), one in the second, and none in the third. The reset now comes from
the synthesized reset inverter ``_40260_``, which also stands in the placed
database, where ``make equivalence-eco2`` puts the same patch.

On attempt D's layout, against L23's final DEF: every component, pin and
special net is the same, 74 nets are new and 71 changed, and none has
changed wiring on M6 to M9 or a via from V5 up. The eight flag flops sit
0.7 to 2.4 um from the nearest sink of their leaf.

On the rehearsal run of attempt B, everything but routing and DRC passed at
both grades, the frozen check among them with the eight spare flops listed
under ``except``, and the equivalence, rtl and gate-level simulation checks.
The sign-off of attempt D is in *Release 1.4*.

Not checked here: attempts A, C and C2 were not signed off, and their
timing was read from the flow's final report only. The kit's DRC deck was
run by sign-off on 58 of the die's 289 windows.
