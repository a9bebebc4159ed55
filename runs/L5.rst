L5 and L6: first routed layout and the clk_xs delay chain
=========================================================

Run L5 was the first to reach GDS: no router fault, setup met by +52.6 ps
with the flow's constraints on extracted parasitics, 11,734 um2 of cells and
SRAMs. It went through the whole sign-off run (``build/signoff_full``) and
through the project's clock check on its extracted parasitics.

The clock check failed three rows at ss::

    rate_a      SS     clk_xs    clk_xs       301      0   150.7   279.4   108.3  skew over 80
    scan_shift  SS     clk_scan  clk_scan   10415      0   247.3   403.4   111.9  skew over 80; insertion over 350

The earliest sinks of ``clk_xs`` in the rate modes were the rate mux's own
``clk_xs`` flops (171 ps), the latest the FIFO read clocks (403 ps in scan
shift). The arrival of ``clk_scan`` was 71 ps at the core scan gate and 182 ps
at the ``clk_xs`` scan gate. The tree builder balances all sinks of
``clk_scan``, which drives both trees in scan shift, and had already delayed
``clk_scan`` on its way to the ``clk_xs`` scan gate by what the core tree is
deeper. The four-stage chain that the hook put in front of the ``clk_xs``
root buffer (see *L1: first clock trees*) came on top of that, and also set
the ``clk_xs`` tree 108 ps after the rate mux's ``clk_xs`` flops, which the
builder had balanced against the tree without the chain.

The sign-off run failed where the netlist was read, because each delay stage
and each SRAM clock buffer had the name of its output net::

    ERROR: Cannot add cell `\clk_xs_delay_1' because a signal with the same name was already created

so that rtl, structure, crossings, equivalence, power, ir and the gate-level
run did not judge the layout, and 24 nets had no parasitics.

Run L6 left the chain out and gave the SRAM clock buffers names of their own.
It routed with no overflow and no fault (setup +76.9 ps, flow constraints).

.. list-table:: Clock check, ss, extracted parasitics
   :header-rows: 1

   * - row
     - L5 skew (ps)
     - L5 latest (ps)
     - L6 skew (ps)
     - L6 latest (ps)
   * - rate_a, ``clk_core``
     - 46.7
     - 340.9
     - 50.1
     - 343.4
   * - rate_a, ``clk_xs``
     - 108.3
     - 279.4
     - 41.8
     - 209.7
   * - scan_shift, ``clk_scan``
     - 111.9
     - 403.4
     - 50.1
     - 341.1

The core tree's latest arrival stays 7 ps under the limit of 350 ps and
above the plan of 320 ps. Two findings of L5's sign-off run stand for the
next runs: repair after the tree had sized the core OR cell of the rate mux
to an SLVT OR3x4, against the LVT clock cells of the plan, and the setup of
``scan_in[15]`` in the rate modes, which is taken up in *L7*.
