L18: hold margin of the routed round
====================================

L18 lowers the hold margin of the tree stage from 15 to 5 ps, the margin
with which the routed round (``flow/eco.tcl``) repairs hold on the extracted
layout in every mode, and makes the leaf order's second penalty 3 um for each
ps by which the next leaf's clock comes later than 5 ps before the current
one's.

.. list-table::
   :header-rows: 1

   * - figure
     - L17
     - L18
   * - hold cells, final
     - 2,362
     - 1,951
   * - on D pins, SRAM pins, SI pins, others
     - 1,210, 520, 504, 128
     - 1,193, 522, 195, 41
   * - hold buffers added by the routed round
     - 94
     - 88
   * - setup WNS, flow constraints at SS, final report (ps)
     - +75.2
     - +74.4
   * - setup WNS, sign-off modes before the routed round (ps)
     - +46.7
     - +9.9

The hold cells came under the aim of 2,250, but the setup figure of the
sign-off modes fell to +9.9 ps, at the scan output of chain 5 in rate A::

    Startpoint: u_regs.resp_entry[89]   Endpoint: scan_out[5] (output port clocked by clk_core)
    Corner: rate_a_slow   slack 9.9 ps

The scan outputs carry the core clock's port budget in the rate modes, and
the reorder had ended chain 5 on a flop far from its port. L19 starts and
ends each chain on the flops nearest its scan ports.
