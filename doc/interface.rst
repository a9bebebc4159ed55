Bistre-SC interface
===================

Bistre-SC combines the partial snoop responses of eight compute dies into one
summary for each snoop and sends the summary, with any dirty line, to the
global home. This document gives what is seen at the ports and registers. A
testbench that drives the ports as described here and checks the results
described here needs no other information about the block.

Ports
-----

All data ports are sampled and driven on rising edges. ``clk_core`` is the
internal rate clock (``clk_a`` in rate A, ``clk_b`` in rate B). It is not a
port. A die-side agent must be clocked from the same source that the block
has selected, which the rate switch handshake below guarantees.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``clk_a``
     - 1
     - in
     -
     - rate A clock, 1.0 GHz; must run while ``rst_core_n`` is asserted
   * - ``clk_b``
     - 1
     - in
     -
     - rate B clock, 750 MHz, asynchronous to ``clk_a``
   * - ``clk_xs``
     - 1
     - in
     -
     - egress flit clock, 1.125 GHz, asynchronous to both rate clocks
   * - ``clk_scan``
     - 1
     - in
     -
     - scan shift clock, 100 MHz
   * - ``rst_core_n``
     - 1
     - in
     - asynchronous
     - core domain reset, active low
   * - ``rst_xs_n``
     - 1
     - in
     - asynchronous
     - egress link domain reset, active low
   * - ``dieN_valid`` (N = 0 to 7)
     - 1
     - in
     - clk_core
     - flit valid on die port N
   * - ``dieN_data``
     - 128
     - in
     - clk_core
     - flit on die port N
   * - ``dieN_ready``
     - 1
     - out
     - clk_core
     - die port N accepts a flit
   * - ``die_reset``
     - 1
     - out
     - clk_core
     - high while the core domain is in reset or initializing its records
   * - ``egr_valid``
     - 1
     - out
     - clk_xs
     - egress word valid
   * - ``egr_data``
     - 256
     - out
     - clk_xs
     - egress word
   * - ``egr_credit``
     - 1
     - in
     - clk_xs
     - returns one egress credit in each cycle in which it is high
   * - ``egr_reset``
     - 1
     - out
     - clk_xs
     - high while either reset holds the egress
   * - ``ccu_rate_req``
     - 1
     - in
     - clk_core
     - requested rate (0 rate A, 1 rate B)
   * - ``ccu_rate_ack``
     - 1
     - out
     - clk_core
     - rate in effect on ``clk_core``
   * - ``ccu_fabric_rate``
     - 1
     - in
     - clk_core
     - rate on which the die-side fabric runs
   * - ``scan_mode``
     - 1
     - in
     - static
     - test mode, selects ``clk_scan`` on both clock trees
   * - ``scan_en``
     - 1
     - in
     - clk_scan
     - scan shift enable
   * - ``scan_in``
     - 16
     - in
     - clk_scan
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - clk_scan
     - scan chain outputs

In functional operation ``scan_mode`` and ``scan_en`` are held low.

Die ports
---------

A flit is transferred at a rising edge of ``clk_core`` at which both
``dieN_valid`` and ``dieN_ready`` are high. Ready is a register output, and
the block accepts every flit that is sent while ready is high, so a die may
keep ``dieN_valid`` high for back-to-back transfers. Valid may fall between
any two flits, including between a header and its data beats. A die may also
lower valid before its flit is transferred.

A flit is either a header or a data beat. A partial response header with its
line flag set is followed on the same port by exactly four data beats, which carry bytes 0 to
15, 16 to 31, 32 to 47 and 48 to 63 of the line in bits 127:0. Every other
flit on the port is a header. Nothing in a data beat marks it as data, so the
block counts beats from the header.

Header types, in bits 3:0:

.. list-table::
   :header-rows: 1

   * - code
     - type
     - ports
   * - 1
     - partial response
     - all
   * - 2
     - configuration write
     - port 0 only
   * - 3
     - configuration read
     - port 0 only
   * - 0, 4 to 15
     - reserved
     - none

A configuration packet on ports 1 to 7, a header with a reserved type, and a
partial with a reserved state code are dropped, counted in ``DROPPED`` and
flagged for their port in ``DROP_PORTS``. None of these carries beats,
whatever its bit 51. A packet is dropped in the cycle in which its header
stands at the head of its port. That is the cycle after the edge that
transferred the header if the port held no earlier flit, and later if
earlier flits were still waiting.

Partial response header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - type, 1
   * - 7:4
     - epoch
   * - 16:8
     - snoop ID; bits 9:8 select the record bank and bits 16:10 the record
   * - 23:17
     - reserved, ignored
   * - 39:24
     - requester (die and transaction tag), passed through
   * - 47:40
     - expected die mask (bit N for die N)
   * - 50:48
     - state (0 I, 1 S, 2 E, 3 O, 4 M; 5 to 7 reserved)
   * - 51
     - line flag, four data beats follow
   * - 127:52
     - reserved, ignored

The responding die is the port number. Configuration write header: type 2,
register byte address in bits 15:8 and write data in bits 63:32. Configuration
read header: type 3, address in bits 15:8 and a tag in bits 31:16, which the
response returns. Other bits are ignored. Address bits 1:0 are ignored.

Egress
------

``egr_valid`` marks one 256-bit word in a ``clk_xs`` cycle. The block sends
one word for each credit. The credit counter is zero after either reset, and
each ``clk_xs`` cycle in which ``egr_credit`` is high adds one credit. The
home returns at most 64 credits more than the words it has taken, which is the
depth of its buffer.

Every record starts with a header word, whose bits 3:0 give its kind. A
summary with its line flag set is followed by two data words: bytes 0 to 31 of
the line, then bytes 32 to 63, each with the lower-addressed beat in bits
127:0. Words of different records never interleave.

Summary word (kind 1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - kind, 1
   * - 7:4
     - epoch of the record
   * - 16:8
     - snoop ID
   * - 23:17
     - zero
   * - 39:24
     - requester
   * - 47:40
     - received die mask, equal to the expected mask
   * - 50:48
     - merged state, the strongest of the partials in the order I, S, E, O, M
   * - 51
     - line flag, two data words follow
   * - 55:52
     - acknowledgment count, the number of set bits in the received mask
   * - 255:56
     - zero

Read response word (kind 2): the address as sent (bits 1:0 included) in bits
15:8, the tag in bits 31:16 and the register value in bits 63:32. All other
bits are zero.

Merge rules
-----------

Each record holds a status (idle, open or done), an epoch, the requester, the
expected and received masks, the merged state and an optional line. Epochs
compare modulo 16. A partial is newer than the record when (partial epoch -
record epoch) mod 16 lies in 1 to 7, and older when it lies in 8 to 15.

.. list-table::
   :header-rows: 1

   * - record
     - partial
     - outcome
   * - idle
     - any epoch
     - opens the record with the partial's epoch, requester and expected mask
   * - open or done
     - newer epoch
     - reopens it as for an idle record; an open record's line is freed and its
       received mask and state are discarded
   * - open
     - same epoch, die not yet received
     - sets the die's bit and merges the state
   * - open or done
     - same epoch, die already received
     - repeat: dropped, counted in ``REPEATS``
   * - open or done
     - older epoch
     - stale: dropped, counted in ``STALE``
   * - any
     - die outside the expected mask that the record would hold
     - protocol error: dropped, counted in ``PROTOCOL``

The mask checked is the partial's own when it opens or reopens the record,
and the record's otherwise. The epoch is compared first, so an older partial
is stale whatever its die. A partial is counted once in ``PROTOCOL``, however
many of these faults it has. A partial that joins an open record in the
same epoch and carries a line while the record already holds one, or whose
expected mask differs from the record's, is counted in ``PROTOCOL``. It still merges, and the record keeps
its first line and mask. Every line that a partial brings and the record does
not keep is freed and counted in ``FREED``. A line that the egress drops at an
egress reset is freed but not counted.

The record becomes done when its received mask equals its expected mask, and
its summary is queued for the egress. A done record's line leaves with the
summary. A partial that opens a record whose expected mask holds only its own
die completes it at once.

Order
-----

Flits of one port are handled in order. Partials of different ports for one
bank are taken one a cycle in round-robin order, so their order at a record
is free. The outcome of one epoch's partials does not depend on their order,
except that the first line to arrive is kept when two dies send one. Summaries
of one bank leave in the order in which their records completed. Summaries of
different banks and read responses leave in a free order. Read responses
leave in the order of their reads. A configuration read
that follows a write on port 0 returns the written value.

Latency and throughput
----------------------

Without contention, the summary of a record is written into the egress FIFO
at most nine ``clk_core`` cycles after the edge that transfers its last
partial's header, and the summary of a record with a line at most nine cycles
after the edge that transfers that line's last beat. With credits available,
the word appears on ``egr_data`` at most five ``clk_xs`` cycles after that.

Four partials to four different banks are accepted in one cycle, and one
summary without a line leaves each ``clk_core`` cycle, given credits.

Registers
---------

Registers are 32 bits wide, at byte addresses with bits 1:0 ignored. Bits
that a register does not define read as zero. Counters
wrap, count at most once a cycle per event source, are read-only and are
cleared by a core reset. Unmapped addresses read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``CTRL``
     - read/write
     - 0x1
     - bit 0 enable; while it is 0 the allocator grants no partial
   * - 0x04
     - ``SCRATCH``
     - read/write
     - 0x0
     - no effect
   * - 0x08
     - ``STATUS``
     - read
     - 0x0
     - bit 0 rate in effect (``ccu_rate_ack``)
   * - 0x0C
     - ``DROPPED``
     - read
     - 0x0
     - packets dropped at the die ports
   * - 0x10 + 0x10 x b
     - ``REPEATS``\ b
     - read
     - 0x0
     - repeats dropped by bank b (b = 0 to 3)
   * - 0x14 + 0x10 x b
     - ``STALE``\ b
     - read
     - 0x0
     - stale partials dropped by bank b
   * - 0x18 + 0x10 x b
     - ``FREED``\ b
     - read
     - 0x0
     - lines freed by bank b without being sent
   * - 0x1C + 0x10 x b
     - ``PROTOCOL``\ b
     - read
     - 0x0
     - protocol errors in bank b
   * - 0x50
     - ``DROP_PORTS``
     - read, write 1 to clear
     - 0x0
     - bit p set when die port p drops a packet (p = 0 to 7)

While ``CTRL`` enable is 0, partials wait at their port heads. A configuration
packet on port 0 behind a waiting partial also waits, so enable must be set
again from a point where port 0 holds no partial.

A configuration packet is accepted in the cycle in which its header stands
at the head of port 0 and the register block takes it. A write is taken in
its first cycle there, and a read waits while two read responses are queued
for the egress. The access follows in the next cycle. A write takes effect
at the end of that cycle, and a read takes the register values in it.
Without contention a bank counts the event of a partial without a line at the
sixth ``clk_core`` edge after the edge that transfers its header. Otherwise
the order of an event and a read is free.

``DROP_PORTS`` is new in release 1.4. Bit p is set by every packet that
port p drops, the events that ``DROPPED`` counts, and stays set until a core
reset or a write to 0x50 with bit p set clears it. A drop sets its bit at
the end of its cycle, one cycle before ``DROPPED`` counts it, so every drop
that a read of ``DROPPED`` includes has set its bit before that read. The
outcomes where a drop on port p meets an access to ``DROP_PORTS`` are:

.. list-table::
   :header-rows: 1

   * - drop on port p
     - access
     - outcome
   * - in the cycle in which a read is accepted
     - read
     - the read returns bit p set
   * - in the cycle after a read is accepted
     - read
     - the read returns bit p as it was before the drop
   * - in the cycle in which a write with bit p set is accepted
     - write
     - the write clears bit p
   * - in the cycle after a write with bit p set is accepted (its access
       cycle)
     - write
     - bit p stays set, because the set takes precedence over the clear
   * - in the same cycle as drops on other ports
     - none
     - each port sets its own bit

Rate switch
-----------

The block runs at rate A after a core reset, with ``ccu_rate_ack`` low. A rate
change is a four-phase exchange with the chip clock controller:

#. The controller sets ``ccu_rate_req`` to the new rate, when
   ``ccu_rate_req``, ``ccu_rate_ack`` and ``ccu_fabric_rate`` are equal.
#. The block lowers every ``dieN_ready``, waits for flits in flight, stops
   ``clk_core`` and restarts it on the requested clock, and sets
   ``ccu_rate_ack`` to the new rate. The readies stay low.
#. The controller moves the die-side fabric to the new clock and sets
   ``ccu_fabric_rate`` to the new rate.
#. The block raises the readies once all three agree.

No transfer therefore takes place while the block and the fabric run on
different clocks. Every high and low phase of ``clk_core`` is a whole phase of
its source, at least 500 ps, and ``clk_core`` has no edges for a few cycles
during the switch. After a core reset the block starts on ``clk_a`` and, if
the request names rate B, switches by the same sequence. The readies rise only
once the three signals agree.

Resets
------

``rst_core_n`` and ``rst_xs_n`` assert asynchronously and release
synchronously. Each must be held low for at least 1 ns, so that every flop it
clears asynchronously sees a full pulse. While a domain is in reset, every ready and valid output that
it drives is low, so no port accepts a transfer.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - The block returns to rate A. Records, skid buffers, the line free list,
       the completion queues, the counters and the registers are reset, and the
       egress FIFO is emptied on both sides. ``die_reset`` is high until all
       128 records of each bank have been written idle, and falls at the
       131st ``clk_core`` edge after the release (the 132nd where a
       synchronizer resolves late). The readies rise after ``die_reset`` falls.
   * - ``rst_xs_n``
     - The write side enters the reset at the second ``clk_core`` edge after
       the assertion (the third where its synchronizer resolves late). The
       FIFO is then emptied on both sides, with every record and read response
       that the egress arbiter has taken, and their lines are freed without
       being counted. Records in the completion queues and read responses
       queued in the register block are sent after the release. The credit
       counter is cleared.

``egr_reset`` is high from the assertion of either reset until both egress
sides have left reset.

Rules for the senders
---------------------

These rules are part of the protocol. The block relies on them, and a sender
that breaks them gets undefined results for the snoops concerned.

* A die treats ``die_reset`` high as a restart of its port. It abandons any
  flit sequence that it had started, and its first flit after ready rises is
  a header.
* A die that owns a line in M or O and is snooped keeps the line and its
  original state, and sends both again in every newer epoch of that snoop,
  until the home has received the snoop's summary.
* The home keeps at most 108 snoops outstanding whose responses may carry a
  line. A retried snoop counts once, and twice while a summary of an older
  epoch may still be queued in the block.
* The home never reuses a snoop ID more than 7 epochs ahead of a partial
  still in flight, nor more than 7 epochs past the newest epoch of that ID
  that has completed in the block. An epoch has completed in the block when
  the home has received its summary, or when all its partials had reached
  the block before an egress reset that may have lost the summary. Beyond
  that the home repeats the snoop in the same epoch.
* The home completes a snoop only on the summary of its newest epoch, and
  discards a summary of an older epoch.
* The home discards a record that it has received in part when ``egr_reset``
  rises. After ``egr_reset`` falls it returns one credit for each free entry
  of its buffer, and it retries every outstanding snoop with a newer epoch,
  because it cannot tell a lost summary from one still queued in the block.
