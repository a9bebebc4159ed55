Bistre-SC integration notes
===========================

These notes are for the chip team that places Bistre-SC on the I/O die. The
ports and protocol rules are given in *Bistre-SC interface*, and the layout
in *Bistre-SC floorplan*.

Clocks
------

``clk_a`` must run whenever ``rst_core_n`` is asserted. The rate mux resets
to ``clk_a``, and every core flop takes its reset synchronously, so a core
reset without ``clk_a`` leaves the block in an unknown state. ``clk_b`` may
stop while rate A is in effect and ``clk_a`` while rate B is in effect.
``clk_scan`` may stop whenever ``scan_mode`` is low.

The die-side fabric must select its clock in step with the block, through
``ccu_rate_ack`` and ``ccu_fabric_rate``. The chip clock controller moves
the fabric to the new clock only after ``ccu_rate_ack`` shows the new rate,
and then sets ``ccu_fabric_rate``. The block keeps every ready low from the
request until all three signals agree, so no transfer crosses a clock
change. ``ccu_rate_req`` must not change again before the exchange ends.

Resets
------

A core reset empties the records, the skid buffers, the line free list, the
completion queues, the egress FIFO and the counters. ``die_reset`` is high
from the assertion of ``rst_core_n`` until the records have been
initialized, about 130 ``clk_a`` cycles after the release, and each die must
restart its port when it sees it. The readies rise after it falls.

Either reset clears the egress credit counter, and ``egr_reset`` is high
until both sides of the egress FIFO are out of reset. The home must drop a
record of which it has received only part when ``egr_reset`` rises, and
return one credit for each free entry of its buffer after ``egr_reset``
falls. Summaries that were in the FIFO are lost, and the home retries those
snoops with a newer epoch.

Protocol limits
---------------

The home must keep at most 108 snoops outstanding on a slice whose responses
may carry a line. A retried snoop counts once, and twice while a summary
of an older epoch may still be queued in the block, because that summary
holds a line of its own.
128 lines are shared by the outstanding snoops and by at most 20 line
headers that no bank has judged yet, so with more outstanding snoops the
line free list can run empty while a needed partial waits, and the slice
deadlocks.

The home must not move a snoop ID more than seven epochs ahead of a partial
still in flight, nor more than seven epochs past the newest epoch of that ID
that has completed in the block (its summary received, or lost in an egress
reset after all its partials had arrived). Epochs compare modulo 16, and a larger step
makes current partials look stale. A die that owns a dirty line keeps the
line and its state, and sends both again in every newer epoch of the snoop,
until the home has received the summary, because a retry discards the
line of the older epoch.

Physical figures
----------------

The SRAM views are the platform's abstract models with typical timing only,
so the timing, power and IR-drop figures that depend on them are estimates.
The SRAM power taken for the grid is 3 mW for each 256x64, 2 mW for each
128x64 and 1.5 mW for each 64x64 macro.

Supply
------

VDD and VSS are pins on the M9 straps, 1.92 um wide, one of each rail every
6 um, running north to south over the whole L (*Bistre-SC floorplan*). The
block's static drop was judged with each rail fed at 12 points 40 um apart,
on a checkerboard of 20 um tiles centred on the outline, the VSS points
20 um east and north of the VDD points; bumps placed otherwise change the
drop. On VDD the drop at the record banks beside the notch is 3.0% at the
sign-off command's power, over the limit of 2%, and open; VSS has 1.7%.
The chip's own drop comes on top of the block's.
