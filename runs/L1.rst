L1: first clock trees
=====================

The placed database of the frozen outline went through clock tree synthesis
with the SRAM clock pins taken off before the tree and hung on it after
(``flow/pre_cts.tcl``, ``flow/post_cts.tcl``), the tree builder bounded to
50 ps of skew, LVT buffers only, and timing repaired after the constraints
were read again with the tree built. The stage ran in under a minute.

The tree builder's own report, at ss with placement parasitics::

    Clock net "clk_a" has 10102 sinks.
        Created 429 clock buffers.
     Latency 287.7 - 297.1 ps, skew 9.4 ps, largest slew at a register 37.5 ps
    Clock net "clk_xs" has 297 sinks.
     Latency 163.7 - 166.5 ps, skew 2.8 ps, largest slew at a register 29.1 ps

The hook measured 199.2 ps of mean insertion below the core OR cell and
87.0 ps below the ``clk_xs`` OR cell, and put a chain of BUFx2 cells at the
``clk_xs`` OR output to close the gap. Nine stages were estimated and five
kept, which gave 226.6 ps, 27 ps too much. The first stage drove the whole
wire from the rate mux to the tree's root buffer, so the delay per stage
was far from constant. The chain was then moved next to the root buffer,
where five stages gave 207.2 ps.

Hold repair after the tree inserted 4,937 buffers (+3.8% area), most of them
on the die port inputs, whose minimum input delay of 0 ps counts from the
mean clock arrival. Setup met with +21.6 ps (flow constraints, placement
parasitics).

Run L5 later showed that the delay chain was wrong in its aim, see
*L5: first routed layout*.
