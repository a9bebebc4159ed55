CB1: the clock buffers of L21b and L22
======================================

CB1 is no build. It compares the clock trees of L21b and L22 (*L21* and
*L22*), which were built from the same synthesized netlist (the same
SHA-256), with the same floorplan DEF and the same global placement, as the
flow logs of both show. The one change of input is the 55 spare cell
clusters that ``flow/spare_cells.tcl`` adds to L22 after global placement.
The tree builder had the same options in both builds. L21b ran on six
threads and L22 on eight. ``make layout-figures`` on the two final DEFs::

    run L21b, l21b_final.def
      clock tree buffers                      464       83.9
      spare cells                               0        0.0
      placed in all                        37,546    6,458.2
    run L22, l22_final.def
      clock tree buffers                      565       85.6
      spare cells                             495       48.1
      placed in all                        38,314    6,517.6

Cause
-----

Both figures count the same kinds of cell. Each is the tree builder's own
buffers (444 on L21b and 545 on L22, the sum of its counts per clock) and
the 20 SRAM clock buffers of ``flow/post_cts.tcl``. A walk from the four
clock ports through every buffer, gate and OR cell finds exactly these cells
on the clock networks, and no clock buffer off them. No step after the tree
adds or removes one. L22's DEF after the tree stage holds the same tree as
its final DEF, and every hold and repair buffer lies off the clock nets. The
builder saw the same sinks in both builds: 10,152 of ``clk_a``, 297 of
``clk_xs``, 5 of ``clk_b`` and 4 of ``clk_scan``. The clock pin of each
spare flop is on its cluster's tie-low net (55 of 55), and no other spare
cell is on a clock net.

The difference is the shape of the core tree. On L21b the rate mux OR cell
drives one BUFx16f, which drives four BUFx12, and the 32 ingress clock gates
sit at level 3. On L22 the OR cell drives three BUFx12 and one BUFx8 itself,
the gates sit at level 2, and every path below the OR cell is one cell
shorter. The clock pins were then cut into more and smaller leaves. The
5,988 pins that no gate controls went to 146 BUFx8 leaves of 41 pins in
the median, against 106 BUFx12 leaves of 57, and the 4,160 behind the gates
to 293 leaves of 14, against 225 of 18. Of the 32 gates, 26 gained one to
four leaves. The smaller cells keep the clock buffer area within 1.7 um2
(2%) of L21b's for 101 more cells. The routed clock wire grew by 1.3%, and
the builder's latency fell by 8 to 10 ps with about the same skew. The
``clk_xs`` tree also lost a level, and there the leaves grew instead, 12
of them in place of 16.

The spare cells did not move the sinks. Between the two final DEFs the
10,492 flops and clock gates moved by 0.27 um in the median and by 0.70 um
at the 90th percentile, no more within 4 um of a cluster than elsewhere.
The leaves of L22 are no further from their flops (1.4 um from the centroid
in the median, against 1.6 um on L21b). With the same placement estimate on
both DEFs, the gated leaves of L22 reach a worst clock pin transition of
36.7 ps in the median, against 39.4 ps on L21b, well below the builder's aim
of 55 ps, so transition did not bound them. The builder's log gives the
same aim and the same limit of 64 pins per leaf for both builds and no
reason for the shape (*Tools*, section Clock trees of L21b and L22).

The spare cells are thus the trigger of the jump, not a cost that comes with
them. The spare-cell branch was also built before its merge, on L21a's
netlist, floorplan DEF and global placement. There the same 55 clusters
left 474 clock buffers, as on L21a, and the builder made 359 leaves where
it had made 361. Of the five trees read here (L20, L21a, L21a with the
spare cells, L21b and L22), the builder's ``clk_a`` tree held 395 to 418
buffers in four, and 504 on L22. The builder therefore lands on a different
tree shape after a small change of placement, and L21b's tree, the smallest
of the five, is as much a result of that as L22's.

No change follows for release 1.3. L23 carries L22's tree and passes the
clock check and sign-off at both grades. The clock buffer count alone is a
poor measure of the tree's cost, and the area by origin of ``make
layout-figures`` is the figure to follow. Note that on L22 and L23 the core
root is the OR cell itself. Its output transition is about 53 ps by the
placement estimate, against 24 ps on L21b, where *Bistre-SC clock tree*,
section Structure, still describes L20's root BUFx16f.

Figures
-------

.. list-table:: Clock trees of L21b and L22
   :header-rows: 1

   * - figure
     - L21b
     - L22
   * - builder's buffers, ``clk_a`` (core tree and port paths)
     - 395
     - 504
   * - builder's buffers, ``clk_xs``, ``clk_b``, ``clk_scan``
     - 27, 11, 11
     - 19, 11, 11
   * - SRAM clock buffers
     - 20 (16 BUFx12, 4 BUFx8)
     - 20 (BUFx8)
   * - clock buffers by master (BUFx16f, BUFx12, BUFx8, BUFx4)
     - 38, 141, 134, 151
     - 35, 6, 267, 257
   * - clock buffer area (um2)
     - 83.9
     - 85.6
   * - levels, ``clk_a`` and ``clk_xs`` (builder)
     - 11 and 7
     - 10 and 6
   * - leaves for the 5,988 ungated pins
     - 106 BUFx12, 57 pins in the median
     - 146 BUFx8, 41 pins
   * - leaves for the 4,160 gated pins
     - 104 BUFx8 and 121 BUFx4, 18
     - 68 BUFx8 and 225 BUFx4, 14
   * - worst leaf transition at a clock pin, median, ungated and gated (ps, estimate)
     - 46.7 and 39.4
     - 47.1 and 36.7
   * - ``clk_a`` latency and skew, builder's estimate (ps)
     - 279.1 to 296.9, 17.8
     - 270.8 to 287.4, 16.7
   * - largest transition at a register, builder's estimate (ps)
     - 53.3
     - 54.4
   * - ``clk_a`` wire, builder's estimate (um)
     - 16,597
     - 16,826
   * - routed wire of all clock tree nets (um)
     - 18,006
     - 18,236

.. list-table:: Core tree below the rate mux OR cell, final DEFs
   :header-rows: 1

   * - level
     - L21b
     - L22
   * - 1
     - 1 BUFx16f
     - 3 BUFx12, 1 BUFx8
   * - 2
     - 4 BUFx12
     - 32 ICGx1, 19 BUFx8
   * - 3
     - 32 ICGx1, 9 BUFx12, 7 BUFx8
     - 30 BUFx16f and 2 BUFx12 behind the gates, 146 BUFx8 leaves,
       16 BUFx8 for SRAMs
   * - 4
     - 32 BUFx16f behind the gates, 106 BUFx12 leaves, 16 BUFx12 for SRAMs
     - 68 BUFx8 and 225 BUFx4 leaves behind the gates
   * - 5
     - 104 BUFx8 and 121 BUFx4 leaves behind the gates
     -

The builder's counts and estimates are from its log in each build. The other
figures were read from the final DEFs in a session of their own, which no
make target repeats. The transitions come from one placement estimate of
each final DEF with the flow's wire values, clock nets at M5, and the flow's
constraints at SS. L21b's flow ran the tree stage twice on six threads, and
release 1.3's clean rebuild repeated L22's on eight. Each gave the same tree
again, so each build's tree is repeatable.

Not checked
-----------

No tree was built again, so which of the spare cells' effects made the
builder choose the shorter tree is not known. It can be the room that the
clusters take in the rows, the small shifts of logic cells around them, or
the thread count (six against eight). L21b's database before the tree was
not kept, so the flop places were compared after the repair and
legalization that follow the tree. Three runs of the tree stage alone on
copies of L22's placed database would settle it: as it stands with six
threads, as it stands with eight, and with eight threads after the 495
spare cells and their 110 tie nets are deleted and no other cell moved.
The tree's power and the capacitance of its nets were not measured, the
transitions are placement estimates rather than extracted figures, and the
clock check was not run on L21b for this record, so insertion and skew are
compared by the builder's estimate alone.
