L15: release 1.1's fixes in the sources, scan stitched after placement
======================================================================

L15 is the first layout of release 1.2 from the RTL. It takes three changes
over L13's flow: the rate mux wrapper with the combining stage of *ECO1*
(``clk_a``'s gate alone on an OR2x6 SLVT, ``clk_b``'s and ``clk_scan``'s
gates joined by an OR2x2 SLVT ahead of it), ``FAx1`` barred in synthesis and
repair, and the scan stitch moved to the hook after global placement.

L13's chains had kept instance-name order because the stitch ran as the
hook of the placement without pins, which the flow skips when every pin is
already placed, so the script sorted cells that had no place yet and its
stable sort kept the database's order. In L13 the chains were in the
netlist during global placement, which pulled each chain's flops together:
its chains came to 1.28 to 2.25 times a nearest-neighbour tour of their
flops, and its scan-in wire (release 1.1's database) was 31,261 um of links
from cell to cell and 78,279 um of routed wire on the nets into the SI pins,
most of it the flops' own functional nets.

Synthesis gave 31,833 cells (area 9,904.8 um2) with a layout estimate 37 ps
short of 1,000 ps, as L13's did. The run stopped at global route.

.. list-table::
   :header-rows: 1

   * - figure, flow constraints at SS
     - L13
     - L15
   * - setup WNS after detailed placement (ps)
     - +73.7
     - +72.5
   * - setup WNS at global route (ps)
     - +88.5
     - +19.5
   * - hold cells at global route
     - 4,502
     - 8,338
   * - of them on nets into SI pins
     - 276
     - 3,561
   * - global route overflow (tracks)
     - 28
     - 12

The worst path at global route runs from a bank's completion queue
(``g_bank[1].u_bank.queue[4][10]``) through the egress arbiter to
``g_port[0].u_ingress.skid_count[2]``, the logic in which trial L14 had lost
its margin. The analysis of L14 against L13, stage by stage, found that
barring ``FAx1`` does not cost the margin: L14's worst paths had the same or
better slack through synthesis (+126.5 ps against +103.2 ps with ideal
clocks) and after the clock tree (+18.9 against +15.3 ps). The repair after
global routing aims at 0 ps and gives back what lies above. L13 came into it
at -2.2 ps and left near +88 ps, while L14 came in at +5.0 ps and a
buffering step took it from +47 to +8.7 ps, with the worst path's last five
cells set to RVT. L15 shows the same.

With the chains stitched by location, neighbouring flops are joined by
short wires, and a shift path between a flop behind a slot's clock gate and
a flop on a plain leaf needs hold cells::

    g_port[2].u_ingress.g_slot[2].entry[129] -> g_bank[0].u_bank.b0_partial[17]/SI, scan_shift, FF
    launch clock 152.5 ps, capture clock 181.3 ps, uncertainty 8.0, pessimism removed -10.1,
    hold time 10.6, clock to QN 38.8 ps: 1.5 ps of slack without a hold cell, under the flow's 15 ps margin

A side run at the tree with a hold margin of 5 ps left 4,876 hold cells.

What L15 decided: repair aims at a setup margin, the shift order follows
the clock leaves, and hold repair gets the library's delay cells
(*L16: delay cells, setup margin and leaf order*).
