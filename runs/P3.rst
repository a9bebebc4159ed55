P3: placement of the full RTL
=============================

P3 placed synthesis run S2 (skid depth 4, 31,507 cells) in the L sized at
52% from it, with scan flops swapped and the 16 chains stitched. It is the
placement that the layout runs L1 to L11 start from. Its figures are in
*Bistre-SC floorplan* (Results).

Timing was met in every mode at SS with OCV and uncertainty, before clock
tree synthesis and so with ideal clocks. The slacks rest on the abstract
SRAM timing views and are estimates.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - WNS (ps)
     - target (ps)
   * - rate_a
     - ``clk_core``
     - +55.2
     - -50 or better
   * - rate_a
     - ``clk_xs``
     - +162.2
     - -44 or better
   * - rate_b
     - ``clk_core``
     - +58.7
     - -67 or better
   * - rate_b
     - ``clk_xs``
     - +106.2
     - -44 or better

The worst endpoints were those of the port grant loop and the egress credit
counter. P3's own path reports were overwritten by the later layout runs, so
the endpoints below are from the placement report of the run before it, on
the same RTL with skid depth 3::

    setup clk_core   wns     84.9 ps at g_port[7].u_ingress.skid_count[1]$_SDFF_PP0_/D
    setup clk_xs     wns    163.2 ps at u_fifo.credits[1]$_DFFE_PP_/D
    setup clk_core   wns     20.9 ps at scan_out[15]          (rate_b)

The first is the grant loop of a die port (head decode, the bank's
round-robin, the grant and the skid-buffer pop), which runs from the west
edge to the allocator and back, about 22 gate levels. Port 7 lies furthest
from the allocator. No RTL change was needed for it. The third was a
constraint fault, not a path: chain 15 runs on ``clk_xs``, but its scan
ports were timed on ``clk_core``. The scan ports of chain 15 are now timed on
``clk_xs``.

SLVT cells were 5.8% of the standard cells after repair, against a limit of
25%.

Not checked at this stage: hold, clock skew and insertion, IR drop.
