L24 and R4: the mended sources at the old placement density
============================================================

L24 (the L, ``make final``) and R4 (Bistre-SC-R, ``make rect-layout``) are
the first layouts of the sources that hold ``DROP_PORTS`` and the mend of
the egress reset, in which the egress write side leaves reset only after the
read side has been seen in reset at a ``clk_xs`` edge. Every flow script is
that of L23 and R3. The L is synthesized afresh, so its ``DROP_PORTS``
flops are scan flops like the derivative's, and no metal-only patch is put
on it.

Both layouts routed with no violation and met timing in the routed round,
but both missed the wire goal of 344,751 um (release 1.4's wire plus 1%).
The sign-off command's size, routing and goals checks on L24::

    fail wire_length_um: 3.4628e+05 (at most 3.4475e+05)

.. list-table::
   :header-rows: 1

   * - figure
     - L23 (release 1.3)
     - L24
     - R3 rebuilt
     - R4
   * - synthesized cells
     - 31,688
     - 31,935
     - 31,937
     - 31,935
   * - global placement, routability round
     - no (top 1% at 0.992)
     - no (0.980)
     - no (0.971)
     - yes (1.006)
   * - global placement, final HPWL (um)
     - 271,258
     - 278,335
     - 270,033
     - 275,350
   * - routed wire (um)
     - 339,967
     - 346,276
     - 342,205
     - 347,204
   * - routed round, worst setup and hold before repair (ps)
     - not read
     - +81.2, -8.6 (53 hold buffers)
     - +77.2, +4.7
     - +74.4, -4.3

R3 rebuilt is the derivative's flow on the same sources with the reset
control of release 1.5 in a build folder of its own. It gave R3's final
wire exactly, so the flow repeats and the difference lies in the netlist.
The mend adds five flops and one gate input, but synthesis maps the whole
block afresh: the netlists hold almost the same number of cells, while the
counts of many cell types differ by tens to hundreds (AO32x1 3,282 against
3,156, OA22x2 505 against 386). Global placement starts from that netlist,
ends 2.6% (L) and 2.0% (R) longer, and the routed wire follows. In R4 the
routing estimate at the top 1% of the grid reached 1.006 of its target,
which set off a routability round that inflates the cells, and the estimate
of wire went from 293,836 to 307,071 um.

The placement of both layouts fills about 45% of the rows (42.5% of the
movable area at global placement), and the target density of 0.62 spreads
the cells further than routing needs: the top 5% of the grid stands at
0.71 to 0.85 of its capacity. The next runs raise the target to 0.68 (*L25
and R5*).

Not done on these layouts: whole sign-off runs, the project's own checks
and the hand-off views. Their databases are not kept in the build.
