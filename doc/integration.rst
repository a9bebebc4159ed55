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

Hand-off views
--------------

``make views`` writes the views of the routed block into
``build/flow/views`` from the final database of the layout flow. Each
timing view is written in a session that has only its own corner's Liberty
loaded, because with several corners loaded every view takes the slow
clock-to-output. The SRAMs have a typical view only, which every corner
uses, so the timing of paths through them is an estimate.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
     - modes and corners
   * - ``bistre_sc.gds``
     - merged GDS of the routed block
     - copy of the flow's final GDS
     -
   * - ``bistre_sc.lef``
     - abstract with the L outline, pins and obstructions
     - ``flow/abstract_lef.tcl`` on the routed database
     -
   * - ``bistre_sc.v``
     - routed netlist without fill, tap and decap cells
     - ``flow/write_views.tcl``
     -
   * - ``bistre_sc_physical.v``
     - routed netlist with the 56,125 fill, tap and decap cells and the
       supply connections
     - ``flow/write_views.tcl``
     -
   * - ``bistre_sc_CORNER.spef``
     - parasitics of every signal net
     - one extraction in ``flow/write_views.tcl``, copied for each corner
     - ss, tt, ff
   * - ``bistre_sc_MODE.sdc``
     - the mode's constraints as the block was closed
     - ``flow/write_views.tcl``, at ss
     - rate_a, rate_b, scan_shift
   * - ``bistre_sc_MODE_CORNER.lib``
     - timing model of the block
     - ``flow/write_views.tcl``, one corner a session
     - each mode at ss, tt and ff

GDS
~~~

The GDS holds the standard cells and all the block's metal. The twelve
SRAMs are instances of the cells ``fakeram_256x64``, ``fakeregfile_128x64``
and ``fakeregfile_64x64``, which are empty in the GDS, with no shape and no
subcell, because the PDK gives these memories as LEF views only. The chip's
GDS merge must put the memories' layouts in place of these three cells by
name.

Abstract
~~~~~~~~

The LEF macro is a ``CLASS BLOCK`` of 168.048 x 168.480 um. Its outline is
the L that remains when the notch of 84.024 x 84.240 um is taken from the
northeast corner, given as a polygon on the ``OVERLAP`` layer in ``OBS``.
The routed DEF gives ``DIEAREA`` as the bounding box, a rectangle, and keeps
the notch out by blockages, so the script takes the notch from the
floorplan settings. The ASAP7 technology LEF defines no ``OVERLAP`` layer
(its definition is commented out), so a reader warns that the layer is
undefined and drops the polygon. OpenROAD's reader also drops every shape
that follows an undefined layer within the same ``OBS``, so the polygon
stands last. A reader without the layer sees the bounding box as the size
and the L in the obstructions, which leave the notch free on every layer.
OpenROAD, tried by hand on the LEF, read all 1,345 pins and the obstructions
of M1 to M8 and dropped the polygon alone.

Every signal pin keeps the layer and rectangle of the routed DEF, on the
edge given in *Bistre-SC floorplan*: 523 pins on M4, 300 on M5 and 520 on
M6. ``VDD`` and ``VSS`` are pins on the block's M9 straps, 27 straps for
``VDD`` and 28 for ``VSS``.

.. list-table::
   :header-rows: 1

   * - layers
     - obstruction over the L
   * - M1 to M3, M7
     - whole L
   * - M4 to M6
     - whole L, less a channel at each pin from the pin out to its edge, one
       track pitch wider than the pin on each side
   * - M8
     - whole L, because M8 carries the supply mesh (1.92 um straps every
       6 um for each rail)
   * - M9
     - none, the supply pins only

The channels also cross the 0.1 um by which the egress pins and the
``clk_xs`` and ``egr_credit`` pins stand inside the notch's edges. Routing of
the top on M9 over the block must keep its spacing to the supply straps.

Timing models
~~~~~~~~~~~~~

The models are written from the mode's constraints without the
``set_driving_cell`` lines, because the driving cell would otherwise be
counted into every arc. The clock arcs name the clock ports: ``clk_a`` in
rate A (the rate mux's ``clk_core`` included), ``clk_b`` in rate B,
``clk_xs``, and ``clk_scan``. Each output has two ``rising_edge`` groups for
a clock. The group with ``sdf_cond`` holds the early times and the other the
late ones, as the comment at the head of each file says. The load index of
an output table starts at the model's own pin capacitance (9.449 fF on
``die0_ready``), to which the top's load is added.

The clock-to-output arcs hold nominal delays, without the block's derates,
so the top must derate them as it derates its own cells (5% early and late).
The setup and hold arcs include the block's derates, because a top does not
derate timing checks. The block times its reset ports by a maximum delay of
800 ps that ignores the clock latency. The models can't express that, and
give ``rst_core_n`` and ``rst_xs_n`` setup arcs that count the latency.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The parasitics are extracted from the routed database with the platform's
extraction rules and the cut resistances that the flow stored in the
database (V1 to V3 17.2 ohm, V4 and V5 11.8 ohm, V6 and V7 8.2 ohm, V8
6.3 ohm), as the sign-off command extracts. The rules file holds one process
model and the PDK has no rules for other corners, so one extraction serves
ss, tt and ff, and the three files are equal. The sign-off command's own
extraction also gives one file for every corner. The files are named by
corner so that a flow that reads one for each corner finds it.

Each ``bistre_sc_MODE.sdc`` is the mode's constraints as read on the routed
database with the ss parasitics and written out again. It holds the clocks,
the driving cell ``BUFx4_ASAP7_75t_R`` on every input, 5 fF on every output,
the derates, the case analysis, the exceptions, and the port delays with the
reference pins that the clock arrival procedure chose at ss. The procedures
are resolved, so the file needs no other file.

Check of the views
~~~~~~~~~~~~~~~~~~

``make views-check`` holds the views to the layout
(``scripts/check_views.py``, with its sessions in
``scripts/check_views.tcl``). The LEF is read with the technology LEF into
a new session of the layout tool. Every pin of the DEF must be there with
the same layer and rectangle and no other pin, ``VDD`` and ``VSS`` on M9
alone, the size equal to the bounding box and the ``OVERLAP`` polygon (read
from the file, since the reader drops it) equal to the L. M1 to M8 must be
covered over the L except at the pins' channels, with nothing over the
notch.

For each mode at ss and ff, the routed netlist is timed flat with that
corner's SPEF and Liberty and the constraints of the models. For every data
port, clock and port transition, the worst path gives the flat arc.

.. list-table::
   :header-rows: 1

   * - arc
     - flat value
   * - setup
     - data delay from the port plus the setup time, less the capture
       clock's latency
   * - hold
     - capture clock's latency plus the hold time, less the data delay
   * - clock to output, early and late
     - arrival at the port after the launch edge, without derates

Each Liberty arc is read from its table at the port's slew (0 ps, as no
driving cell is set) and load, and compared. An arc on one side only fails.
The tolerance is 10 ps, 1% of the ``clk_a`` period and a third of its setup
uncertainty, because the model tabulates each arc over slew and load and
merges all paths of a port and clock into one value.

The check passed on the database of layout run L12 at commit 329f4c3.
Every arc of the models has a flat counterpart and the reverse.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - arcs
     - worst difference, Liberty less flat (ps)
     - arcs over 5 ps
   * - rate_a
     - ss
     - 5,343
     - -9.4 (``die2_valid`` setup, rise)
     - 1
   * - rate_a
     - ff
     - 5,343
     - -3.8 (``die2_valid`` setup, rise)
     - 0
   * - rate_b
     - ss
     - 5,343
     - -9.4 (``die2_valid`` setup, rise)
     - 1
   * - rate_b
     - ff
     - 5,343
     - -3.8 (``die2_valid`` setup, rise)
     - 0
   * - scan_shift
     - ss
     - 5,344
     - -9.4 (``die2_valid`` setup, rise)
     - 3
   * - scan_shift
     - ff
     - 5,344
     - -3.8 (``die2_valid`` setup, rise)
     - 0

All other arcs lie within 1.2 ps, except two in scan shift: the hold arc of
``die5_valid`` (7.6 ps at ss, 3.8 ps at ff) and the setup arc of
``die6_valid`` (5.5 ps at ss, 2.6 ps at ff). The setup arc of ``die2_valid`` is 9.4 ps
optimistic at ss, within 0.6 ps of the tolerance, on a port with 177 ps of
flat setup slack in rate A. The tt models are written but not checked, and
the tables are checked only at the slew and load that the block was closed
with. The flat timing uses the same timer as the models.

``make views-check-bad`` runs the same check on a copy in which
``die0_valid`` is moved from M4 to M6 and the early rising clock-to-output
of ``die0_ready`` is raised by 60 ps, at rate A and ss, and expects it to
fail with both reasons::

    FAIL pin die0_valid: the LEF has M6 at the west 0.000 166.368 0.084 166.392, the DEF M4 at the west 0.000 166.368 0.084 166.392
    FAIL arc rate_a ss die0_ready clk_a early rise: Liberty 496.09 ps, flat 436.43 ps, off by +59.66 ps
