L16: delay cells, setup margin and leaf order
=============================================

L16 adds to L15:

- the delay cells HB1xp67 to HB4xp67 freed for layout (the platform's rule
  against weak cells bars the rest of the xp cells, and synthesis still bars
  the delay cells);
- setup repair aimed at +60 ps in every stage, because sign-off came out 10
  to 12 ps above the flow's last figure in L13 and L14 and the target is
  +50 ps;
- each chain reordered after the tree (``flow/scan_reorder.tcl``): the next
  flop is the nearest one, and a flop on another clock leaf counts as 20 um
  further away;
- tie cells of one kind on one SRAM or module joined eight pins to a cell;
- the die data inputs' buffers set to HB4xp67 after the tree.

It stopped at global route.

.. list-table::
   :header-rows: 1

   * - figure, flow constraints at SS
     - L15
     - L16
   * - setup WNS at global route (ps)
     - +19.5
     - +70.2
   * - hold cells at global route
     - 8,338
     - 2,872
   * - tie cells
     - 597
     - 598
   * - die data input buffers made HB4xp67
     - 
     - 4 of 1,024
   * - changes of clock leaf along the chains
     - 
     - 704
   * - global route overflow (tracks)
     - 12
     - 34

Two of the changes did not take. The placement's repair split the joined
tie nets again, one tie to a pin (*Tools*, for its message), and
the port buffering in global placement had taken HB1xp67 for the input
buffers, so a swap that looked for BUF cells found four. Of the 2,872 hold
cells, 1,007 chains of them still began at a die input buffer.
