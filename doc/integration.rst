Bistre-SC integration notes
===========================

Bistre-SC is the socket snoop combiner of one home slice of the I/O die,
hardened as one flat ASAP7 block, ``bistre_sc``, on an L-shaped outline. Its
core runs on ``clk_core``, which the block's own glitch-free mux takes from
``clk_a`` (rate A, 1.0 GHz at the base grade) or ``clk_b`` (rate B,
750 MHz) as the chip clock controller requests, and its egress read side
runs on ``clk_xs`` (1.125 GHz). The ports and protocol are specified in *Bistre-SC interface*,
the design behind them in *Bistre-SC specification*, and the layout in
*Bistre-SC floorplan*. The block is layout L27 (*L26, R6, L27 and R7* in
*Bistre-SC runs*), synthesized and laid out from the sources, which hold the register
``DROP_PORTS``. The one layout is signed off at two speed grades, the base
grade with rate A at 1.0 GHz and grade 1125 with rate A at 1.125 GHz
(*Bistre-SC specification*, section Clocking), and the flow closes grade
1125. Sign-off times the block at SS (0.63 V, 100 C) with 5% OCV for setup
and hold, and at FF for hold.

Earlier releases build from their own commits. Release 1.4's layout, L23
with the metal-only ``DROP_PORTS`` patch, and release 1.5's pair of it and
Bistre-SC-R's layout R3 build at commit ``9cd784e`` (``make eco2`` and
``make rect-layout`` there), and release 1.3's L23 at the same commit
(``make final``). Release 1.2's L20 builds at ``2e6acf8``, release 1.1, an
ECO on release 1.0's L13, at ``bf8dc9e``, and release 1.0 at ``3d119c5``.
The pins, keep-outs and grid given below for run L13 were not measured
again on L27, which was made by the same floorplan, pin and grid scripts.

Port budgets
------------

Every port group is timed against one clock in each mode. An input delay is
the time that the chip may take from the clock edge to the block's pin, and
an output delay the time that the chip needs from the pin to its capturing
edge. Both count from the mean arrival of that clock at the block's
registers, which the constraints take at one reference register pin of the
built tree (``bistre_sc_MODE.sdc`` names it). Every minimum delay is 0 ps,
so the chip must hold each input until that edge, and must cover its own
hold from a block output that changes from that edge on. Times are in ps.
Rate B and scan shift are the same at both speed grades, and grade 1125
changes rate A alone (``rate_a_g1125``, with ``clk_a`` at 888.9 ps).

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - ``rate_a``, base grade
     - ``rate_a_g1125``
     - ``rate_b``
     - ``scan_shift``
   * - ``dieN_valid``, ``dieN_data``
     - in
     - 450.0, ``clk_core``
     - 400.005 (45% of 888.9), ``clk_core``
     - 599.985 (45% of 1333.3), ``clk_core``
     - 4000.0, ``clk_scan``
   * - ``dieN_ready``, ``die_reset``
     - out
     - 450.0, ``clk_core``
     - 400.005, ``clk_core``
     - 599.985, ``clk_core``
     - 4000.0, ``clk_scan``
   * - ``ccu_rate_req``, ``ccu_fabric_rate``
     - in
     - 500.0, ``clk_core``
     - 444.45 (50% of 888.9), ``clk_core``
     - 666.65 (50% of 1333.3), ``clk_core``
     - 4000.0, ``clk_scan``
   * - ``ccu_rate_ack``
     - out
     - 500.0, ``clk_core``
     - 444.45, ``clk_core``
     - 666.65, ``clk_core``
     - 4000.0, ``clk_scan``
   * - ``egr_valid``, ``egr_data``, ``egr_reset``
     - out
     - 400.0, ``clk_xs``
     - 400.0, ``clk_xs``
     - 400.0, ``clk_xs``
     - 4000.0, ``clk_scan``
   * - ``egr_credit``
     - in
     - 450.0, ``clk_xs``
     - 450.0, ``clk_xs``
     - 450.0, ``clk_xs``
     - 4000.0, ``clk_scan``
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     - 400.0, ``clk_core``
     - 355.56 (40% of 888.9), ``clk_core``
     - 533.32 (40% of 1333.3), ``clk_core``
     - 4000.0, ``clk_scan``
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - 355.56 (40% of 888.9), ``clk_xs``
     - 355.56, ``clk_xs``
     - 355.56, ``clk_xs``
     - 4000.0, ``clk_scan``
   * - ``rst_core_n``, ``rst_xs_n``
     - in
     - at most 800.0 to every register, clock latency ignored, no hold
     - as in ``rate_a``
     - as in ``rate_a``
     - as in ``rate_a``
   * - ``scan_mode``, ``scan_en``
     - in
     - held at 0
     - held at 0
     - held at 0
     - held at 1

``clk_core`` is the mux output, a generated clock of ``clk_a`` in rate A and
of ``clk_b`` in rate B. The timing models name the clock port instead
(``clk_a`` or ``clk_b``), with the mux and the tree counted into each arc.
``scan_mode`` and ``scan_en`` carry no delay, because every mode holds them
constant. In the rate modes the scan ports are timed on the clock of their
chain, because ``scan_out[k]`` follows the last flop of chain k and toggles
with traffic. The chip must ignore the scan outputs in functional
operation.

Every input, the clocks included, is timed with a ``BUFx4_ASAP7_75t_R``
driver, and every output with a load of 5 fF. A chip whose drivers or loads
differ must time the ports with the models rather than with these budgets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - source
     - must run
     - may stop
   * - ``clk_a``
     - 1.000, 0.8889 at grade 1125
     - PLL output A
     - in rate A, through every rate switch, and whenever ``rst_core_n`` is
       asserted
     - in rate B outside a switch and a core reset
   * - ``clk_b``
     - 1.3333
     - PLL output B, asynchronous to ``clk_a``
     - in rate B and through every rate switch
     - in rate A, and in a core reset
   * - ``clk_xs``
     - 0.8889
     - inter-socket link flit clock, asynchronous to both
     - while egress words are to move, and after a reset for the egress
       write side to leave reset and ``egr_reset`` to fall
     - at any time, which holds the egress
   * - ``clk_scan``
     - 10.0
     - test controller
     - in scan shift
     - whenever ``scan_mode`` is low, and it must be held low while
       ``scan_mode`` falls

The setup uncertainty is 3% of each period, 30 ps on ``clk_a`` at the base
grade and 26.7 ps at grade 1125, and 40, 26.7 and 300 ps on ``clk_b``,
``clk_xs`` and ``clk_scan``. ``clk_core`` takes the uncertainty of the clock
it runs on. The hold uncertainty is 8 ps on every clock.

``clk_core`` is not a port. The rate mux (``u_rate_mux``) has three clock
gates, for ``clk_a``, ``clk_b`` and ``clk_scan``, all LVT but the ``clk_a``
gate, which the layout takes at RVT. The ``clk_a`` gate
drives one input of an OR2x6 SLVT cell (``u_rate_mux.u_or``), whose other
input is an OR2x2 SLVT cell that joins the ``clk_b`` and ``clk_scan`` gates,
and one clock tree below the OR2x6 serves every core register and core SRAM
clock pin in both rates. Each rate gate's enable passes two flops of its own
clock, and a side opens only after it has seen the other side's enable low,
so ``clk_core`` stays low between the last pulse of one clock and the first
of the other and every pulse is a whole high phase of its source. The
``clk_xs`` tree hangs below one OR cell of a ``clk_xs`` gate and a
``clk_scan`` gate. ``clk_core`` has no edges for about two cycles of each
clock during a rate switch. In steady rate A the routed layout (``make
own-checks`` on L27) gives ``clk_core`` a shortest phase at the mux output
of 499 ps at SS and 498 ps at FF for the 500 ps phases of ``clk_a`` at the
base grade, and of 443 ps at SS and 442 ps at FF for the 444 and 445 ps
phases at grade 1125, because rise and fall delays differ on the clock path
(*Bistre-SC project checks*, section Rate switch on the routed layout). The
rate mux resets to ``clk_a``, and the core flops take their reset
synchronously, so a core reset without ``clk_a`` leaves the block in an
unknown state.

Insertion delay and skew as built are given in *Bistre-SC clock tree*. The
timing models carry the insertion of each clock, so a top that times the
block with them balances its own clocks against it.

Rate switch
-----------

A rate change is a four-phase exchange between the chip clock controller
and the block, on ``ccu_rate_req``, ``ccu_rate_ack`` and
``ccu_fabric_rate`` (0 for rate A, 1 for rate B). After a core reset all
three are low and the block runs at rate A. The block registers
``ccu_rate_req`` and ``ccu_fabric_rate`` in one flop each on ``clk_core``,
without a synchronizer, so the controller must drive both from the clock
that ``clk_core`` runs on (the fabric clock), within the budgets above.

.. list-table::
   :header-rows: 1

   * - step
     - by
     - event
     - die ports
   * - 1
     - controller
     - sets ``ccu_rate_req`` to the new rate, only when the three signals
       are equal
     - open
   * - 2
     - block
     - registers the request at the next ``clk_core`` edge and lowers every
       ``dieN_ready`` at the third edge after the change
     - flits sent while ready was high are taken into the skid buffers
   * - 3
     - block
     - drives the new select at the fourth edge after the change, closes
       the old clock's gate and opens the new one, with ``clk_core``
       stopped in between
     - closed
   * - 4
     - block
     - sets ``ccu_rate_ack`` to the new rate at an edge of the new clock,
       once it has seen the new clock alone through two flops
     - closed
   * - 5
     - controller
     - moves the die-side fabric to the new clock, then sets
       ``ccu_fabric_rate`` to the new rate
     - closed
   * - 6
     - block
     - registers ``ccu_fabric_rate`` and raises the readies at the third
       ``clk_core`` edge after the change, because the three signals agree
     - open

The controller must:

* change ``ccu_rate_req`` only when ``ccu_rate_req``, ``ccu_rate_ack`` and
  ``ccu_fabric_rate`` are equal, and never again before the exchange ends,
* keep both ``clk_a`` and ``clk_b`` running from the request until
  ``ccu_rate_ack`` shows the new rate, because each side's gate closes and
  opens only on edges of its own clock,
* move the fabric only after ``ccu_rate_ack`` shows the new rate, switch the
  fabric clock without a short pulse, and set ``ccu_fabric_rate`` only once
  the fabric runs on the new clock,
* keep ``clk_a`` running whenever ``rst_core_n`` is asserted.

The controller must not set ``ccu_fabric_rate`` or move the fabric ahead of
``ccu_rate_ack``. The readies can still be high then, and transfers are
lost or taken twice. A core reset at any step ends the exchange (see Resets).

Egress credits
--------------

``egr_valid`` marks one 256-bit word on ``egr_data`` in a ``clk_xs`` cycle,
and both are registers of the read side. The block sends one word for each
credit. Each ``clk_xs`` cycle in which ``egr_credit`` is high returns one
credit, and the counter starts at zero after either reset, so the home
first returns one credit for each free entry of its buffer (at most 64) and
then one for each word that it takes. It must never return more than 64
credits beyond the words it has taken, the depth of its buffer. Records are
a summary word, followed by two data words when the summary's line flag is
set, and words of different records never interleave. The word formats and
the latency bound are given in *Bistre-SC interface*, sections Egress and
Latency and throughput.

Protocol limits
---------------

The home must keep at most 108 snoops outstanding on a slice whose responses
may carry a line. A retried snoop counts once, and twice while a summary of
an older epoch may still be queued in the block, because that summary holds
a line of its own. 128 lines are shared by the outstanding snoops and by at
most 20 line headers that no bank has judged yet, so with more outstanding
snoops the line free list can run empty while a needed partial waits, and
the slice deadlocks.

The home must not move a snoop ID more than seven epochs ahead of a partial
still in flight, nor more than seven epochs past the newest epoch of that ID
that has completed in the block (its summary received, or lost in an egress
reset after all its partials had arrived). Epochs compare modulo 16, and a
larger step makes current partials look stale. A die that owns a dirty line
keeps the line and its state, and sends both again in every newer epoch of
the snoop, until the home has received the summary, because a retry discards
the line of the older epoch.

Dropped packets
---------------

A die port drops a header with a reserved type, a partial with a reserved
state code and a configuration packet on ports 1 to 7 (*Bistre-SC
interface*, section Die ports). A dropped partial leaves its record open,
and the snoop does not complete until the home retries it. ``DROPPED``
counts the drops of the whole block, and ``DROP_PORTS`` (0x50) flags each
port that has dropped a packet since its bit was last cleared. Releases up
to 1.3 have no ``DROP_PORTS``, and there ``DROPPED`` shows only that some
port has dropped a packet.

Firmware finds a die that sends reserved packets by configuration packets
on port 0:

#. It reads ``DROPPED`` at intervals. A rise shows that some port has
   dropped a packet since the last read.
#. It reads ``DROP_PORTS`` and writes the value read back to 0x50. The write
   clears only the bits that the read returned, and a port whose first drop
   comes after the read keeps its bit.
#. After a further interval it reads ``DROP_PORTS`` again. A port whose bit
   is set again is still sending reserved packets, and its die is fenced.

The block cannot close a single port, because ``CTRL`` enable holds the
partials of every port. The die is therefore fenced by the chip, outside
the block. The home then leaves the die out of the expected mask of every
new snoop. It retries each outstanding snoop whose expected mask holds the
die with a newer epoch and a mask without it, because that record would
otherwise wait for the die. A fence that stops the die inside a line leaves
the port waiting for the rest of the line's beats, and the port would take
the die's next flits as those beats. Configuration packets reach the
registers on port 0 alone, and fencing die 0 therefore ends the firmware's
access to the registers.

Resets
------

``rst_core_n`` and ``rst_xs_n`` are active low, assert asynchronously and
release through two-flop reset synchronizers in every clock that they serve,
so their release needs no timing relation to any clock. Each must be held
low for at least 1 ns. While a domain is in reset, every ready and valid
output that it drives is forced low after its register, so no port accepts
a transfer.

.. list-table::
   :header-rows: 1

   * - port
     - ``rst_core_n`` asserted
     - after ``rst_core_n`` is released
     - ``rst_xs_n`` asserted
     - after ``rst_xs_n`` is released
   * - ``clk_core``
     - runs on ``clk_a``, after a stop of two to three ``clk_a`` cycles
       where it was on ``clk_b``
     - rate A, then rate B by the normal exchange if ``ccu_rate_req`` names
       it
     - unchanged
     - unchanged
   * - ``dieN_ready``
     - low at once
     - low until ``die_reset`` has fallen and the three rate signals agree,
       then each port takes a flit in the first cycle in which its ready is
       high
     - may fall, because the completion queues fill while the egress takes
       nothing
     - rise again as the queues drain
   * - ``die_reset``
     - high at once
     - falls after the records are written idle (*Bistre-SC interface*,
       section Resets)
     - unchanged (low)
     - unchanged
   * - ``ccu_rate_ack``
     - low from the first ``clk_core`` edge in reset
     - low, until an exchange to rate B
     - unchanged
     - unchanged
   * - ``egr_reset``
     - high at once
     - falls as given under Egress reset
     - high at once
     - falls as given under Egress reset
   * - ``egr_valid``
     - low at once
     - low until credits have been returned and words are queued
     - low at once
     - as after a core reset
   * - ``egr_data``
     - takes at most one more word, at the first ``clk_xs`` edge, then holds
       it
     - valid only with ``egr_valid``
     - takes at most one more word, at the first ``clk_xs`` edge, then holds
       it
     - valid only with ``egr_valid``
   * - ``egr_credit``
     - ignored
     - counted from the first cycle after ``egr_reset`` falls
     - ignored
     - counted from the first cycle after ``egr_reset`` falls

A core reset empties the records (over 128 cycles after the release), the
skid buffers, the line free list, the completion queues, the counters and
the egress FIFO on both sides, and sets the registers to their reset values.
Nothing sent before it arrives at the egress after ``egr_reset`` has fallen.
What an egress reset alone empties and sends after its release is given in
*Bistre-SC interface*, section Resets. With both resets asserted the block
behaves as in a core reset, and the egress leaves reset after the later
release.

A die treats ``die_reset`` high as a restart of its port. It abandons any
flit sequence that it had started, and its first flit after ready rises is a
header.

Egress reset
~~~~~~~~~~~~

Each side of the egress FIFO is reset by both resets. The write side is
released only after the read side has been seen in reset at a ``clk_xs``
edge, and the read side only after the write side has been reset and
released again. Counted from the release of the later reset, the read side
is seen in reset at the third rising ``clk_xs`` edge, the write side leaves
reset at the fourth rising ``clk_core`` edge after that, and the read side's
release is registered at the fifth. ``egr_reset`` falls at the second rising
``clk_xs`` edge after that, or one cycle later for each synchronizer that
resolves late.

The design needs two bounds. The write side must leave reset only after a
``clk_xs`` edge at which the read side is in reset, because the read side's
pointers take their reset at such an edge, and a write side released earlier
would count its room against a read pointer from before the reset and
overwrite words not yet read. ``egr_reset`` must fall only after the fifth
rising ``clk_core`` edge after the later release, once the write side is out
of reset, because a read side released earlier would run while the write
side still holds its reset. The reset control's unit testbench checks the
first bound at every pulse, and the top-level testbench's ``xs_stop_reset``
run checks it at the ports with ``clk_xs`` stopped. The top-level testbench
checks the second bound at every release at which the rate is settled, and
counts an edge in the same time step as the release as the first.

Where ``rst_xs_n`` is pulsed while ``clk_core`` is stopped for a rate
switch, the write side enters its reset only when ``clk_core`` restarts, and
the count starts there. Where ``clk_xs`` is stopped at the release, the
write side stays in reset until ``clk_xs`` has run three edges, so the
completion queues fill and the ports back up meanwhile. ``egr_reset`` rises
at the assertion of either reset, without a clock, and stays high until the
read side is released.

The home must:

* discard a record of which it has received only part when ``egr_reset``
  rises,
* hold ``egr_credit`` low while ``egr_reset`` is high, because the credit
  counter is held at zero then and such credits are lost,
* return one credit for each free entry of its buffer after ``egr_reset``
  falls, from the first ``clk_xs`` cycle after the fall on,
* retry every outstanding snoop with a newer epoch, because it cannot tell
  a summary lost in the FIFO from one still queued in the block.

Core reset during a rate switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset may arrive at any step of the exchange, and the block then
abandons it. The ``clk_b`` enable flops clear at once, the ``clk_b`` gate
closes at the end of the high phase in progress, and the ``clk_a`` gate
opens at the third ``clk_a`` edge after the ``clk_a`` side has seen the
``clk_b`` enable low. ``clk_core`` therefore ends on ``clk_a`` at every step,
with whole phases only. The controller must treat the exchange as ended.
While ``die_reset`` is high it moves the fabric to ``clk_a`` and sets
``ccu_fabric_rate`` low, whichever step it had reached, and it may set
``ccu_rate_req`` to either rate. The readies rise only once the three
signals agree.

Scan
----

The block's functional flops are muxed-D scan flops (SDFH) on 16 chains.
Each chain stays within one clock tree, so no chain has a lockup latch.
``scan_mode`` selects ``clk_scan`` on both trees through the rate mux, and
``scan_en`` drives the scan enable of every scan flop and the test enable of
the 32 ingress clock gates, through buffers and inverter pairs, without
inversion. The flops of the rate mux, the reset synchronizers and the data
synchronizers are left off the chains. In functional operation ``scan_mode`` and
``scan_en`` must be held low.

.. list-table:: Chains of L27
   :header-rows: 1

   * - chains
     - tree
     - flops each
     - ports
     - ``scan_out`` against ``scan_in``
   * - 0 to 13
     - core
     - 676
     - ``scan_in[k]``, ``scan_out[k]``
     - true
   * - 14
     - core
     - 664
     - ``scan_in[14]``, ``scan_out[14]``
     - true
   * - 15
     - ``clk_xs``
     - 279
     - ``scan_in[15]``, ``scan_out[15]``
     - inverted

The chains hold 10,407 flops, the eight ``DROP_PORTS`` flags among them.
Each scan flop drives the next one from its inverting output, repair has put
buffers and inverters on the chains, and each ``scan_out`` port is driven by
a buffer of its own (``scan_out_buffer_N``, BUFx4) beside the chain's last
flop. The last column counts every inversion from ``scan_in`` to
``scan_out``, as the gate-level scan shift bench traced it in the routed
netlist of L27 (*Bistre-SC project checks*, section Scan shift). The
polarity follows the chain length and the inverters on it, so a test program
must take it from each release. The chains are stitched after global
placement and ordered again after the clock tree, so that a shift path
mostly joins flops of one clock leaf and the chain's ends lie nearest its
scan ports. The final order of the flops is listed in
``build/flow/scan_chains_cts.txt`` of the build. The shift runs at the
100 MHz of ``clk_scan`` with the budgets of ``scan_shift`` above. Only shift
is covered by the block's checks (*Bistre-SC project checks*, section Scan
shift). Capture and at-speed test are not.

.. list-table::
   :header-rows: 1

   * - change
     - test controller
     - clocks
   * - entry
     - asserts ``rst_core_n`` and ``rst_xs_n``, then raises ``scan_mode``
       with ``clk_a`` running, then raises ``scan_en`` to shift
     - the running rate clock stops after its second edge and ``clk_xs`` at
       once, and both trees follow ``clk_scan`` from its third rising edge
   * - exit
     - holds ``clk_scan`` low, keeps both resets asserted and ``clk_a``
       running, lowers ``scan_mode``, and releases the resets at least 10 ns
       later
     - ``clk_core`` runs on ``clk_a`` from the third ``clk_a`` edge and the
       ``clk_xs`` tree from the third ``clk_xs`` edge, and the block starts
       as after a core reset, at rate A

``scan_mode`` changes only with both resets asserted. A pulse of
``clk_scan`` in progress when ``scan_mode`` falls is held to its end by the
gate's latch, up to 5 ns, and can meet the first ``clk_a`` or ``clk_xs``
pulse and leave a short phase on either tree.

The final DEF of L27 holds 10,523 flops (cells whose master starts with
DFF or SDF):

* 10,407 scan flops on the 16 chains,
* 61 flops of the rate mux, the reset controller and the synchronizers,
  which are off the chains by design,
* the 55 spare flops, whose clocks are tied, on no chain.

Outline and notch
-----------------

The block's bounding box is 168.048 x 168.480 um. The north-east notch, x
84.024 to 168.048 um and y 84.240 to 168.480 um (84.024 x 84.240 um), is
reserved for the inter-socket link controller, and the block is the L that
remains (21,234.5 um2). Coordinates are in um from the south-west corner of
the bounding box. The egress port and ``clk_xs`` stand on the notch's inner
edges, facing the link controller.

.. list-table:: Keep-outs of run L13
   :header-rows: 1

   * - region
     - layers
     - what is kept out
   * - the notch
     - M1 to M9
     - every shape of the block (wires, vias, cells and supply straps). The
       layout flow blocks the notch for placement and for routing on M1 to
       M9, and the abstract leaves it free on every layer
   * - band of 1.08 um under the notch's south edge, x 84.024 to 168.048,
       y 83.160 to 84.240
     - cells
     - standard cells, by a placement blockage and by rows that end at the
       notch's west edge. The egress pins, their wires and the tops of the
       four FIFO SRAMs (up to y 84.208) stand there
   * - the L
     - M1 to M8
     - the chip's routing, by the abstract's obstructions, except a channel
       from each signal pin to its edge
   * - the L
     - M9
     - nothing is obstructed, but the block's supply straps and pins stand
       on it, and the chip's routing must keep its spacing to them
   * - 2 um around each SRAM
     - cells, core grid
     - standard cells (the rows are cut around the macro) and the core
       grid's straps, which a macro grid replaces over each SRAM

Standard cells stand at least 1.08 um inside the outer edges and the notch's
south edge. Along the notch's west edge the rows run up to the edge, and
between y 84.24 and 98.0 the row end cells abut it (x 83.916 to 84.024).
The east column of record-bank SRAMs ends at x 83.993, and the egress FIFO
SRAMs at y 84.208, so the link controller's own cells and macros must keep
the spacing that two abutting blocks need. The M9 straps under the notch
end at y 83.24, 1 um short of its south edge.

.. list-table:: Pins at the notch, run L13
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position
   * - ``egr_valid``, ``egr_reset``, ``egr_data[255:0]``
     - notch's south edge
     - M5
     - 258 pins of 0.024 x 0.2 um from x 86.17 to 165.90, in that order,
       from y 83.94 to 84.14
   * - ``clk_xs``, ``egr_credit``
     - notch's west edge
     - M4
     - 0.2 x 0.024 um, x 83.724 to 83.924, at y 85.26 and 86.75

These pins stand 0.1 um inside the L, clear of the notch's routing blockage
for the end-of-line rule, and the abstract leaves a channel from each pin
across that 0.1 um. The die ports are on the west edge, and the clock, reset,
clock-controller and scan pins on the south edge (*Bistre-SC floorplan*,
section Pins). The abstract gives every pin's layer and rectangle.

Supply
------

``VDD`` and ``VSS`` are pins on the block's M9 straps, 1.92 um wide, one of
each rail every 6 um, running north to south over the L (27 straps for
``VDD``, 28 for ``VSS``). The grid of run L13 is built by ``flow/pdn.tcl``.

.. list-table:: Grid of run L13
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch for each rail (um)
   * - M1, M2
     - rails on the cell rows
     - 0.018
     - 0.54, one rail at every row edge of the 0.27 um rows
   * - M5
     - core straps
     - 0.12
     - 2.7
   * - M6
     - core straps
     - 0.288
     - 5.4
   * - M7
     - core straps
     - 0.544
     - 5.0
   * - M8
     - mesh, east to west
     - 1.92
     - 6.0, ``VSS`` 3 um from ``VDD``
   * - M9
     - mesh, north to south, block pins
     - 1.92
     - 6.0, ``VSS`` 3 um from ``VDD``
   * - M5, M6, M7 over each SRAM
     - macro grid from the SRAM's supply bars up to the M8 mesh
     - 0.312, 0.416, 0.544
     - 1.44, 1.92, 2.088

The block's static drop was judged with each rail fed at 12 points on its M9
straps, which stand for the I/O die's bumps above the block. The bumps lie
on a checkerboard of 20 um tiles. Each rail has a bump every 40 um in x and
y, the ``VSS`` bumps 20 um east and 20 um north of the ``VDD`` bumps, and
each bump feeds the nearest strap of its rail. Bumps over the notch are left
out. The checkerboard stands 5 um east and 5 um north of the position
centred on the outline, which brings the ``VDD`` bumps nearer the notch's
edges, where the drop gathers (*Bistre-SC floorplan*, section Power grid).
``scripts/power_sources.py`` writes the points from the routed DEF into the
sign-off configuration.

.. list-table:: Feed points of L27's sign-off runs (um)
   :header-rows: 1

   * - rail
     - x of the strap
     - y
   * - ``VDD``
     - 19.08, 61.08
     - 19.24, 59.24, 99.24, 139.24
   * - ``VDD``
     - 97.08, 139.08
     - 19.24, 59.24
   * - ``VSS``
     - 40.08, 76.08
     - 39.24, 79.24, 119.24, 159.24
   * - ``VSS``
     - 118.08, 160.08
     - 39.24, 79.24

Power and drop
~~~~~~~~~~~~~~

The chip's bump map must give the block this alignment, with the ``VDD``
bumps centred at x = 19.02 + 40i um and y = 19.24 + 40j um in the block's
coordinates and the ``VSS`` bumps 20 um east and 20 um north of them, none
over the notch (*Bistre-SC floorplan*, section Power grid). The drop below
holds only for that alignment. With the checkerboard centred on the outline,
run L21 reached 2.137% on ``VDD`` at grade 1125, over the limit (*L21* in
*Bistre-SC runs*).

For the drop, sign-off adds the specification's 3 mW to the power that the
Liberty view of each 256x64 RAM states, and takes the register files at
their views' own power, which is above their specified 2 mW (128x64) and
1.5 mW (64x64). Every SRAM is thus taken at its specified power or above.

L27's sign-off runs at both grades gave the figures below, all of them
estimates (*L26, R6, L27 and R7* in *Bistre-SC runs*).

.. list-table:: Power and static drop, L27's sign-off runs, estimates
   :header-rows: 1

   * - figure
     - base grade
     - grade 1125
     - limit
   * - power
     - 86.65 mW
     - 94.16 mW
     -
   * - of which the SRAMs
     - 68.7 mW
     - 74.2 mW
     -
   * - static drop, ``VDD``
     - 1.49%
     - 1.63%
     - 2%
   * - static drop, ``VSS``
     - 1.54%
     - 1.64%
     - 2%

The worst ``VSS`` point lies at the egress FIFO SRAM ``u_fifo.g_ram[1]``
under the notch's south edge, at (101.6, 70.1) um, at both grades. The worst
``VDD`` point lies at the read clock buffer of a FIFO SRAM in the same row,
at (108.4, 82.4) um, at the base grade, and at the record bank SRAM of
``g_bank[2]`` beside the notch's west edge, at (79.8, 150.7) um, at grade
1125.

The drop is given against the 0.7 V supply. The limit of 2% applies to the
block alone. The chip's grid and bumps add their own drop to the block's,
so the chip's budget must allow for the block's own.

Bistre-SC-R
-----------

Bistre-SC-R is the derivative for an I/O die floorplan that gives each home
slice a rectangle and places the inter-socket link controller away from the
slices. Its function, ports, registers, protocol limits, clocks, resets,
scan and port budgets are the L's, and the notes above apply to it unless
this section says otherwise. It is layout R7, a layout of its own built from
the same sources (*Bistre-SC floorplan*, section Bistre-SC-R), and is signed
off at both grades with ``signoff/bistre_sc_r.toml`` and
``signoff/bistre_sc_r_g1125.toml``. Its figures are from R7's sign-off runs
and ``make rect-own-checks`` on R7 (*L26, R6, L27 and R7* in *Bistre-SC
runs*).

Outline
~~~~~~~

The block is a rectangle of 127.116 x 168.480 um (21,416.5 um2), with the
L's west edge. No part of it is reserved, and it has no notch, no placement
blockage and no routing blockage. Standard cells stand at least 1.08 um
inside every edge. The abstract obstructs M1 to M8 over the rectangle,
except a channel from each signal pin to its edge, as for the L.

Pins against the L
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - the L
     - Bistre-SC-R
   * - ``dieN_valid``, ``dieN_data``, ``dieN_ready``, ``die_reset``
     - west edge, M4 and M6 in turn, die0 at the north
     - the same: positions, layers and pitch unchanged
   * - ``egr_valid``, ``egr_reset``, ``egr_data[255:0]``
     - notch's south edge, M5, x 86.17 to 165.90, drawn inside the L
     - east edge, M4 and M6 in turn, from ``egr_valid`` at y 124.62 down
       to ``egr_data[0]`` at y 43.88, ``egr_data[255]`` first
   * - ``clk_xs``, ``egr_credit``
     - notch's west edge, M4, y 85.26 and 86.75
     - east edge, middle of the egress pins: ``clk_xs`` at y 84.25 (M4),
       ``egr_credit`` at y 83.63 (M4)
   * - ``rst_xs_n``
     - south edge, M5, among the resets
     - east edge, y 83.92 (M6), between ``clk_xs`` and ``egr_credit``
   * - ``clk_a``, ``clk_b``, ``clk_scan``
     - south edge, M5, x 70.4, 71.4 and 72.4
     - south edge, M5, x 40.96, 41.96 and 42.97
   * - ``rst_core_n``, ``ccu_*``, ``scan_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - south edge, M5, x 36 to 68.9
     - south edge, M5, in the same order, x 44.89 to 77.00

The east pins stand on the die's edge, 0.042 um (M4) and 0.035 um (M6)
from x = 127.116, where the L's egress pins stood inside the notch. The
abstract gives every pin's layer and rectangle.

Bumps, power and drop
~~~~~~~~~~~~~~~~~~~~~

The chip's bump map must give the derivative its own alignment, which
differs from the L's: ``VDD`` bumps centred at x = 4.08 + 40i um and
y = 19.24 + 40j um in the block's coordinates and ``VSS`` bumps 20 um east
and 20 um north of them. Each bump feeds the nearest M9 strap of its rail,
which puts four ``VDD`` columns on the straps at x 7.08, 43.08, 85.08 and
121.08 um and three ``VSS`` columns at 22.08, 64.08 and 106.08 um, with
the rows at y 19.24 to 139.24 um (``VDD``) and 39.24 to 159.24 um
(``VSS``), 16 and 12 points (``signoff/layout_r.toml``, *Bistre-SC
floorplan*, section Bistre-SC-R). The east ``VDD`` column stands 3 um west
of its bumps, which lie at the block's east edge. At the L's alignment the
rectangle has no ``VDD`` column within 26 um of the FIFO's read side, and
sign-off read 2.31% on ``VDD`` at the base grade and 2.45% at grade 1125 on
layout R3 (*R3* in *Bistre-SC runs*), which was not run again on R5 or R7.

.. list-table:: Power and static drop of Bistre-SC-R, R7's sign-off runs, estimates
   :header-rows: 1

   * - figure
     - base grade
     - grade 1125
     - limit
   * - power
     - 86.47 mW
     - 93.96 mW
     -
   * - of which the SRAMs
     - 68.8 mW
     - 74.2 mW
     -
   * - static drop, ``VDD``
     - 1.58%
     - 1.67%
     - 2%
   * - static drop, ``VSS``
     - 1.83%
     - 1.91%
     - 2%

The worst points lie in the channel east of the FIFO, at both grades: the
write clock buffer of one FIFO SRAM on ``VDD``, at (123.4, 79.7) um, and
the root buffer of the ``clk_xs`` tree (``clkbuf_0__11236_``, an SLVT
BUFx12f) on ``VSS``, at (123.6, 82.1) um. On R5, whose tree roots were LVT
BUFx16f, the worst ``VSS`` point lay at an SRAM clock buffer beside it and
read 1.64% and 1.76%. The drop is given against the 0.7 V supply, and sign-off takes the SRAMs
at the same power as for the L. The limit of 2% applies to the block alone,
and the chip's own drop adds to it.

Hand-off views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rect-views`` writes the same set of views as ``make views`` (section
Hand-off views) from the derivative's final database into
``build/rect/views``, at both grades, and ``make rect-views-check`` holds
them to its layout. The abstract is written by ``flow/rect/abstract_lef.tcl``
with the rectangle as its outline.

The abstract's obstructions on M1 to M8 carry each layer's minimum width as
their design-rule width (``DESIGNRULEWIDTH``), so a router at the top spaces
its wires to them as to minimum-width metal. Without it the router takes
them as wide metal and keeps the kit's wide-metal spacing of 0.072 um, which
the channels (one pitch wider than a pin on each side) do not leave. The
minimum width is true at the edges: the abstract script stops if a supply
shape wider than its layer's minimum stands within 0.5 um of the outline.
The script passed on R7. On R3 the nearest such shape stood about 1 um
inside (the end of an M5 strap at the south edge), which was not measured
again on R5 or R7. The block's signal wires are of minimum width. ``make
rect-top-route`` routes a top level to the LEF: the block alone, 8.64 um
inside a die of its own (a common multiple of the kit's track pitches, so
the pins stay on the top's tracks), with one top port for each of its 1,343
signal pins, routed on M2 to M7. On R7's LEF the router left no violation
and no open net, and the same LEF without the design-rule width gave 4,591
violations at the block's edge, wide-metal and end-of-line spacing to the
obstructions (``make rect-top-route-bad``). The supply pins are not routed
by this probe.

The L's LEF, as written by ``make views``, fails the same probe. On L25's
LEF ``make top-route``, which is not among the L's own checks, gave 4,612
violations, wide-metal and end-of-line spacing to the obstructions at the
west edge's channels and shorts on M6 and M7, with every net routed. It was
not run on L27's LEF, whose pins and obstructions come from the same
scripts. The
derivative's remedy can't be taken over as it is, because the egress FIFO
SRAMs end 0.032 um below the notch's south edge, so a minimum design-rule
width over the whole L would hide the SRAMs' own spacing there. A chip that
routes to the L's pins must keep the wide-metal spacing to its obstructions,
or take a LEF with design-rule widths set away from the SRAMs.

Hand-off views
--------------

``make views`` writes the views of the routed block into
``build/flow/views`` from the final database of L27
(``build/flow/results/asap7/bistre_sc/eco/6_final.odb``, whose DEF is
``build/flow/final.def``). Each timing view is
written in a session that has only its own corner's Liberty loaded, because
with several corners loaded every view takes the slow clock-to-output. The
SRAMs have a typical view only, which every corner uses, so the timing of
paths through them is an estimate.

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
     - routed netlist with the fill, tap and decap cells (54,989 in L27)
       and the supply connections
     - ``flow/write_views.tcl``
     -
   * - ``bistre_sc_CORNER.spef``
     - parasitics of every signal net
     - one extraction in ``flow/write_views.tcl``, copied for each corner
     - ss, tt, ff
   * - ``bistre_sc_MODE.sdc``
     - the mode's constraints at the base grade, as read on the routed
       database
     - ``flow/write_views.tcl``, at ss
     - rate_a, rate_b, scan_shift
   * - ``bistre_sc_MODE_g1125.sdc``
     - the mode's constraints at grade 1125, as read on the routed database
     - ``flow/write_views.tcl``, at ss
     - rate_a_g1125, rate_b_g1125, scan_shift_g1125
   * - ``bistre_sc_MODE_CORNER.lib``
     - timing model of the block at the base grade
     - ``flow/write_views.tcl``, one corner a session
     - each mode at ss, tt and ff
   * - ``bistre_sc_MODE_g1125_CORNER.lib``
     - timing model of the block at grade 1125
     - ``flow/write_views.tcl``, one corner a session
     - each mode at ss, tt and ff

The same layout is handed off at both speed grades. The GDS, LEF, netlists
and SPEF serve both. Grade 1125 has constraints and timing models of its
own, named after the base grade's mode with ``_g1125`` added
(``bistre_sc_rate_a_g1125.sdc`` and ``bistre_sc_rate_a_g1125_ss.lib``, for
example), so the views hold six constraint files and 18 models. The grade's
constraints differ from the base grade's in the period and setup uncertainty
of ``clk_a`` (26.7 ps). In rate A the setup uncertainty of ``clk_core`` and
the port delays that are fractions of the period change with them
(400.005 ps on the die ports, 444.45 ps on the clock-controller handshake
and 355.56 ps on the core scan ports). The port arcs do not depend on the
period, so the grade's models carry the base grade's arcs, and the minimum
period of ``clk_a`` is 3.3 ps shorter, by the smaller uncertainty. ``make
views-check`` checks both grades at ss, tt and ff, and holds ``clk_a`` at
each grade's period in the handed-off constraints and in the flat timing. On
L27 the worst difference was +0.86 ps in both grades, at the late fall arc
of ``egr_data[248]`` on ``clk_scan`` in scan shift at ss (section Check of
the views). ``make views-check-bad`` also hands off the base grade's rate A
constraints under the grade's name, and the check must fail on the period of
``clk_a``.

GDS
~~~

The GDS holds the standard cells and all the block's metal. The twelve
SRAMs are instances of the cells ``fakeram_256x64``, ``fakeregfile_128x64``
and ``fakeregfile_64x64``, which are empty in the GDS, with no shape and no
subcell, because the PDK gives these memories as LEF views only. The chip's
GDS merge must put the memories' layouts in place of these three cells by
name.

The GDS and both netlists also contain the block's 385 spare gates and flops
and their 110 tie cells. None is used. Every spare has each input tied and
its output open, for a later metal-only change (*Bistre-SC floorplan*,
section Spare cells), and drives nothing, so no arc of the timing models
passes through them.

Abstract
~~~~~~~~

The LEF macro is a ``CLASS BLOCK`` of 168.048 x 168.480 um. Its outline is
the L that remains when the notch of 84.024 x 84.240 um is taken from the
northeast corner, given as a polygon on the ``OVERLAP`` layer in ``OBS``.
The routed DEF gives ``DIEAREA`` as the bounding box, a rectangle, and keeps
the notch out by a placement blockage, so the script takes the notch from
the floorplan settings. The ASAP7 technology LEF defines no ``OVERLAP``
layer (its definition is commented out), so a reader warns that the layer is
undefined and drops the polygon. OpenROAD's reader also drops every shape
that follows an undefined layer within the same ``OBS``, so the polygon
stands last. A reader without the layer sees the bounding box as the size
and the L in the obstructions, which leave the notch free on every layer.
OpenROAD read the abstract of run L13 with all 1,345 pins and the
obstructions of M1 to M8, and dropped the polygon alone. The views check
read L27's abstract in the same way.

Every signal pin keeps the layer and rectangle of the routed DEF, on the
edge given in *Bistre-SC floorplan*: 523 pins on M4, 300 on M5 and 520 on M6
in L27's abstract. ``VDD`` and ``VSS`` are pins on the block's M9 straps, 27
straps for ``VDD`` and 28 for ``VSS``.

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
an output table starts at the model's own pin capacitance (10.371 fF on
``die0_ready`` in the models of L27), to which the top's load is added.

The clock-to-output arcs hold nominal delays, without the block's derates,
so the top must derate them as it derates its own cells (5% early and late).
The setup and hold arcs include the block's derates, because a top does not
derate timing checks. The block times its reset ports by a maximum delay of
800 ps that ignores the clock latency. The models can't express that, and
give ``rst_core_n`` and ``rst_xs_n`` setup arcs that count the latency.

Every data port meets a flop before any SRAM, on the way in and on the way
out, so no arc of the models passes through an SRAM. Some inputs pass logic
before their first flop (``die2_valid`` reaches ``ready_q`` through the skid
count's adder).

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

The scan shift constraints hold ``scan_en`` at 1 by case analysis, so a plain
OpenSTA session leaves the die ports' slot flops unclocked behind their clock
gates (*Bistre-SC timing constraints*, section Modes). A top that times scan
shift so must leave the test enable of those gates out of the case analysis.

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

For each mode at ss, tt and ff, the routed netlist is timed flat with that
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

On the views of L27 the abstract passed, with all 1,345 pins (1,343 signals)
and the outline of 168.048 x 168.48 um less the notch (x 84.024 to 168.048,
y 84.24 to 168.48), and every arc lies within the tolerance in all eighteen
views, the three modes of each grade at ss, tt and ff. Each grade's nine
views gave the same worst differences, because the port arcs do not depend
on the period.

.. list-table:: Views of L27, both grades
   :header-rows: 1

   * - mode
     - corner
     - arcs
     - worst difference, Liberty less flat (ps)
   * - rate_a, rate_a_g1125
     - ss
     - 5,345
     - +0.76 (``die0_data[3]``, ``clk_a`` setup, rise)
   * - rate_a, rate_a_g1125
     - tt
     - 5,345
     - +0.57 (``die2_ready``, ``clk_a`` late fall)
   * - rate_a, rate_a_g1125
     - ff
     - 5,345
     - +0.50 (``die_reset``, ``clk_a`` late rise)
   * - rate_b, rate_b_g1125
     - ss
     - 5,345
     - +0.78 (``die_reset``, ``clk_b`` late rise)
   * - rate_b, rate_b_g1125
     - tt
     - 5,345
     - +0.62 (``die7_ready``, ``clk_b`` late fall)
   * - rate_b, rate_b_g1125
     - ff
     - 5,345
     - +0.48 (``die2_ready``, ``clk_b`` late rise)
   * - scan_shift, scan_shift_g1125
     - ss
     - 5,344
     - +0.86 (``egr_data[248]``, ``clk_scan`` late fall)
   * - scan_shift, scan_shift_g1125
     - tt
     - 5,344
     - +0.62 (``die2_ready`` late fall)
   * - scan_shift, scan_shift_g1125
     - ff
     - 5,344
     - +0.48 (``die2_ready`` late rise)

The tables are checked only at the slew and load that the block was closed
with. The flat timing uses the same timer as the models.

``make views-check-bad`` runs the same check at ss on rate A of both grades,
on a copy in which ``die0_valid`` is moved from M4 to M6, the early rising
clock-to-output of ``die0_ready`` in the base grade's model is raised by
60 ps, and grade 1125's rate A constraints are replaced by the base grade's.
It expects the check to fail with all three reasons, the third as::

    FAIL clock rate_a_g1125: clk_a has a period of 1000.0 ps in bistre_sc_rate_a_g1125.sdc, not the grade's 888.9

On the views of L27 the first two read::

    FAIL pin die0_valid: the LEF has M6 at the west 0.000 166.368 0.084 166.392, the DEF M4 at the west 0.000 166.368 0.084 166.392
    FAIL arc rate_a ss die0_ready clk_a early rise: Liberty 496.50 ps, flat 437.05 ps, off by +59.45 ps

Full adders
~~~~~~~~~~~

Release 1.2 holds no full adder. ``FAx1`` is barred in synthesis and in
every repair step, because its carry to sum arc (CON to SN) starts at an
output pin, which the timing model writer leaves out. On the views of
L13 that arc made the rising setup arc of ``die2_valid`` at ss 11.70 ps
optimistic, and the check of the views failed on it. The sign-off timer
itself does time the arc (it warns with STA-1212 and keeps it), so the
miss lay in the models alone. Release 1.1 replaced the adders by its ECO,
and with the cell barred the miss no longer arises. A trial layout without
the adders (run L14) lost 58 ps of setup, which came from the setup repair
after global routing and not from the adders, so the flow now repairs setup
with a margin of 60 ps (*L14* and *L15* in *Bistre-SC runs*).

Figures from the SRAM models
----------------------------

The twelve SRAMs are the platform's abstract models, with LEF views,
typical-only Liberty views and no layout. Every figure that depends on them
is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - what rests on the SRAM models
   * - setup and hold slack of paths to and from an SRAM
     - the typical Liberty view, used at every corner with a 10% derate on
       the SRAM's own delays
   * - clock insertion and skew at the 20 SRAM clock pins
     - the clock pin capacitance of the Liberty views
   * - power at both grades (section Power and drop)
     - most of it is the SRAMs' power, their views' own figures with 3 mW
       added for each 256x64 RAM
   * - static drop at both grades (section Power and drop)
     - the SRAM currents, and the supply bars and pin shapes of the LEF
       views
   * - DRC and LVS of the block
     - the SRAM cells are empty in the GDS, so neither saw the memories'
       layouts, and the chip's checks after the merge are the first to see
       them
   * - pin access and keep-outs at the SRAMs
     - the LEF views' pin and obstruction shapes

The timing models of the block are not among these, because every data port
is registered and no port arc passes through an SRAM.

Sources and checks
------------------

The port budgets, clock relations, rate switch, reset behaviour and scan
sequence in these notes are taken from the constraints of the three modes
at both grades, the RTL of the rate mux, the rate sequencer, the reset
controller, the egress FIFO and the top level, *Bistre-SC specification*, sections
Clocking, Resets and Scan, *Bistre-SC interface*, and the top-level
testbench's port rules (*Bistre-SC testbench*, section Checking). The reset
and rate switch behaviour was not simulated again for these notes, and the
order of events rests on the RTL and on the testbench runs described in
*Bistre-SC project checks*.

The section Dropped packets rests on the RTL and on *Bistre-SC interface*,
section Registers. The flop counts of section Scan were counted in the
final DEF of L27.

The following were measured on the L13 database and hold for release 1.1,
whose ECO kept them. They were not measured again on L27:

* ``scan_en`` on every scan enable, traced in the routed netlist,
* the grid widths and pitches, from the special nets of the final DEF,
* the feed points, written again from the final DEF and equal to those of
  the sign-off configuration,
* the absence of any wire, via, strap or cell of the block over the notch,
  and the rows and end cells at its edges,
* the pins at the notch, the strap counts and the obstructions, from the
  abstract, which OpenROAD also read,
* the empty SRAM cells of the GDS and the equal SPEF files of the views.

On L27 the sign-off command's whole runs gave SIGNOFF PASS at both grades,
with 28 checks passed in each (*L26, R6, L27 and R7* in *Bistre-SC runs*).
Slack on paths to and from the SRAMs is an estimate.

.. list-table:: Sign-off of L27, L27's sign-off runs
   :header-rows: 1

   * - figure
     - base grade
     - grade 1125
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - worst setup slack, SS
     - +117.8 ps (``egr_credit`` to ``u_fifo.credits[1]``, ``clk_xs``)
     - +82.5 ps (``clk_core``, from a read slot of die port 1 to the
       crossbar's priority mask of bank 0)
   * - worst hold slack, FF
     - +7.6 ps in every mode (``g_bank[1].u_bank.init_done`` to the scan
       input of ``init_index[5]``)
     - +7.6 ps, the same path
   * - clock skew, sign-off
     - 39.7 ps
     - 39.7 ps

The clock check, the SLVT share, the trace and gate-level shift simulation
of all 16 chains, the die inputs' hold report, the routed rate switch at
both grades and its bad netlist ran on L27's final DEF and extraction in
``make own-checks`` (*Bistre-SC project checks*, section Results), and the
cell counts, spare cells and chain lengths were read from its final DEF
(``scripts/layout_figures.py``). The rate switch with the layout's delays
fails and stands in ``signoff/pending``. The views check and
``views-check-bad`` ran on the views of L27's final database (section Check
of the views).
Capture and at-speed test, and the chip-level drop with the chip's own
bumps, are not checked.
