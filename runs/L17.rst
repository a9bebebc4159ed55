L17: tie nets kept whole, delay-cell input buffers
==================================================

L17 keeps the joined tie nets dont_touch once the flops are swapped, makes
every die data input's buffer an HB4xp67 whatever cell it is, and adds to
the leaf order a further 40 um where the next leaf's clock comes less than
5 ps before the current one's. It ran to the final database.

.. list-table::
   :header-rows: 1

   * - figure
     - L16
     - L17
   * - tie cells
     - 598
     - 104
   * - die data input buffers made HB4xp67
     - 4
     - 1,024
   * - setup WNS, flow constraints at SS, final report (ps)
     - 
     - +75.2
   * - setup WNS, sign-off modes before the routed hold round (ps)
     - 
     - +46.7
   * - hold cells, final
     - 2,872 at global route
     - 2,362
   * - changes of clock leaf along the chains (to a later clock)
     - 704
     - 769 (723)

Hold cells of the final database by what they end on: 1,210 on D pins,
most of them the die input registers, 520 on SRAM pins, 504 on SI pins and
128 on others. The die inputs still take one cell each, because the HB4xp67
buffer gives about 23 ps more than a BUFx2 and the path needs 39.5 ps at FF
(*Bistre-SC timing constraints*, section Port budgets). The leaf order's second
penalty changed little: most leaves of a chain arrive within 5 ps of each
other, so nearly every change of leaf counts as late.
