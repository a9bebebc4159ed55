Protocol model
==============

The snoop protocol of Bistre-SC is checked by two Murphi models. The message
model covers the exchange between the global home, the dies, the record banks
and the egress. The bank pipeline model covers one record bank cycle by
cycle. Rumur explores every state of each model at the smallest size at which
requests collide, within the budgets given below, and a Python reference
model carries the same merge rules at full size for the testbench.

``make -C model/murphi`` generates the C verifiers into
``build/model/murphi``, compiles them with ``-O2 -mcx16``, runs each model on
two threads with a limit of 300 s, and then runs every mutant listed in
``model/murphi/mutants.tsv`` on one thread. The search order of two threads
varies from run to run, and with it the first violation found, so a mutant
is checked on one thread to get the same report in every run. A model passes only when Rumur prints
``No error found`` and exits 0. A mutant is killed only when its verifier
exits 1 with the expected report in its log. A time-out, a build failure, an
edit that matched nothing or any other report is a failure.

Message model
-------------

``model/murphi/messages.m`` holds two dies (one port each), two snoop IDs that
share one bank, and four line pointers. The home issues snoops, retries them
after an egress reset and repeats them in the same epoch. Each die answers its
newest request with a partial that carries its held state and, from an owner
in M or O, a line. A line header takes a pointer at its port head, and the
port writes the last beat later, which sets the pointer's line-whole bit. The
bank judges one partial at a time against the record and queues summaries.
The egress arbiter takes a summary with a line only once its line is whole,
reads the line, frees the pointer and hands the record to the home. An
egress reset loses the record in hand and the home's buffer.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - block
     - model
   * - dies and ports
     - 8
     - 2
   * - snoop IDs and banks
     - 512 in 4 banks
     - 2 in 1 bank
   * - line pointers
     - 128
     - 4
   * - pointers for unjudged headers
     - 20 (8 port heads, 3 in each bank)
     - 3 (2 port heads, 1 bank slot)
   * - line-capable snoops outstanding
     - 108
     - 1
   * - epochs, window
     - 16, 7
     - 6, 2
   * - port entries, bank slots, completion queue, home buffer
     - 3, 3, 8, 64 words
     - 1, 1, 1, 1 record
   * - per run
     - unbounded
     - 4 new snoops, 1 egress reset, 1 repeat

Epochs keep the block's proportion: a partial is newer when its distance from
the record's epoch lies in 1 to ``EPOCHS/2 - 1``, and the home never uses an
epoch more than ``WINDOW = EPOCHS/2 - 1`` ahead of a partial in flight or
past the last summary it received. The pointer reserve scales the same way,
so the line-capable bound is the pointer count less one pointer for each port
head and each bank slot.

The home follows the rules for the senders in *Bistre-SC interface*, with
the amendment of CE-1 below. A snoop stays outstanding until the summary of
its newest epoch arrives. A summary of an older epoch is checked and then
discarded. After an egress reset the home retries every outstanding snoop,
because it cannot tell a lost summary from one still queued in the block.

.. list-table:: Properties of the message model
   :header-rows: 1

   * - property
     - kind
     - fails when
   * - every pointer has exactly one holder
     - ownership
     - a pointer is free and held, held twice, or lost
   * - pointer freed twice
     - ownership
     - a pointer already free or awaiting its beats is freed again
   * - summary line was read before it was written
     - data
     - the egress reads a line whose beats are not all written
   * - summary line holds another snoop's data
     - data
     - the line sent is not the owner's line of this snoop
   * - summary state is not the strongest partial, summary line flag is
       wrong, summary mask differs from the snoop
     - data
     - the summary disagrees with the dies' states and the snoop's mask
   * - summary repeated or out of order, summary for an epoch that was not
       issued
     - order
     - the home receives a summary twice, after a newer one, or for an epoch
       it never used
   * - no protocol error from legal senders
     - order
     - the bank counts a protocol error although every sender keeps the rules
   * - a waiting line header finds a free pointer
     - deadlock
     - a line header waits while the free list is empty and no summary or
       dropped line is about to return a pointer
   * - line snoops within the bound
     - environment
     - the home exceeds its line-capable bound
   * - deadlock (Rumur, mode ``stuck``)
     - deadlock
     - no rule is enabled and the run has not reached the quiescent state
       (no snoop outstanding, every pointer free)

Every budget in the model is finite, so each run ends. The only rule that is
enabled at the end of a good run is ``quiescent``, so a state that has no
enabled rule at all is a deadlock or a leak. This replaces Rumur's liveness
check, which took over five minutes at this size.

Bank pipeline model
-------------------

``model/murphi/bank_pipeline.m`` holds one bank with two records, two dies
and two line pointers, and advances every register of the pipeline at each
clock edge. Its stages and forwarding are those of *Bistre-SC
specification*, Bank pipeline. The SRAM is a two-port memory that samples its read address and
its write at the same edge.

.. list-table:: Pipeline timing for a partial that enters B0 at edge n
   :header-rows: 1

   * - edge
     - stage loaded
     - work at that edge
   * - n
     - B0
     - bank input register, admission checked
   * - n + 1
     - R
     - SRAM samples the read address from B0
   * - n + 2
     - B1
     - record captured: the B2 register if it holds the same record, else
       the W register if it does, else the SRAM output
   * - n + 3
     - B2
     - merge, with the B2 register forwarded to itself; completion queue
       written
   * - n + 4
     - W
     - SRAM written from the B2 register; W keeps the record one cycle

A read of the address written at the same edge returns undefined data. The
model leaves the SRAM output undefined in that case, and Rumur stops on any
use of an undefined value, which covers every value that the SRAM could
return. The merge is checked against an in-order reference: at each merge
the record used must equal the record that a bank judging partials one at a
time would hold, so the pipeline inherits the merge rules checked in the
message model. The completion queue pops nondeterministically in each cycle,
which stands for the egress arbiter and its credits.

A bank admits a partial only when the queue, less an entry that leaves in the
same cycle, has room for it and for every partial in B0, R and B1, whose
summaries are not yet queued (CE-2). The queue is scaled to 3 entries so that
the rule is exercised with the four partials that a run may inject.

.. list-table:: Properties of the bank pipeline model
   :header-rows: 1

   * - property
     - kind
     - fails when
   * - merge reads a record older than the newest
     - data
     - a forwarding path is missing or in the wrong priority
   * - read of an undefined value (Rumur)
     - data
     - the record from a same-edge SRAM read is used
   * - every pointer has exactly one holder, pointer freed twice
     - ownership
     - as in the message model
   * - completion queue overflow
     - order
     - a summary is pushed into a full queue

Order inside the bank is structural (a shift register and a queue), and no
stage stalls, so the pipeline cannot deadlock. A full queue only delays
admission, and its drain is the egress of the message model.

Decisions
---------

These points are not fixed by *Bistre-SC interface* or *Bistre-SC
specification* and were decided for the models. Each is part of what was
checked.

- The home completes a snoop only on the summary of its newest epoch, and
  discards summaries of older epochs of the same snoop.
- After an egress reset the home retries every outstanding snoop.
- A die that has several requests for one snoop ID answers only the newest.
- The pointer invariant allows the free list to be empty while a line header
  waits if a summary not yet sent, or a dropped line whose beats are still
  arriving, is about to return a pointer. A snoop retried while its old
  summary is still queued holds two pointers, which the count of 108 + 20 in
  *Bistre-SC specification*, Line pointers, does not include. A variant of
  the message model without this allowance also found no error at the
  model's size (one run, one thread), so the case stays a weakness found by
  reasoning and not a counterexample.

What the models leave out
-------------------------

The message model leaves out configuration packets, the enable, the counters,
core reset, die reset, the rate switch, the ingress skid buffers beyond one
entry, the allocator's arbitration between banks, the dirty-buffer lanes and
their read-before-write order, the egress FIFO's two clocks and its credit
counter (the home's one-record buffer stands for both), and the words of a
record, which move together. Only three combinations of die states are
issued: both dies in S, S with an owner in O, and a lone owner in M. Each run
has at most four new snoops, one egress reset and one repeat.

The bank pipeline model leaves out the 128-cycle initialization (records
start idle), the counters and the protocol-error count (the behaviour on a
protocol error is kept), the egress arbiter, and line data. Partials carry
epoch 0 or 1 and state S, or M with a line. A run injects at most four
partials, and the completion queue has 3 entries instead of 8.

Neither model checks throughput or latency.

Counterexamples
---------------

CE-1, the lost summary at the edge of the epoch window. With the rules for
the senders as written, a snoop whose summary is lost can be stuck for good.
The sender rules forbid an epoch more than 7 past the last received summary,
and a repeat in the same epoch reaches a done record, which drops it as a
repeat. At model size (window 2) the trace is: a snoop is issued in epoch 1,
an egress reset loses its summary, the home retries in epoch 2, its summary
is lost again in the second reset, and epoch 3 is forbidden. In the block
this takes seven losses in a row of one snoop. The model passes with this
amendment to the sender rules: once every partial of the snoop has reached
the block and no summary of it remains in the block, the home may retry in
the next epoch past the limit, because the record then holds the newest
epoch. The home can know this only by waiting for the completion queues to
drain after the reset, which the interface must state. The mutant
``retry_as_written`` runs the rules as written with two egress resets and
reports the deadlock.

CE-2, completion-queue overflow. An admission rule that counts B0, B1 and B2,
as an earlier text of the bank's rule stated it, misses the partial in R at the start
of a burst, because B2 is still empty then. At model size (3 entries) the
trace is four single-die partials, each completing its record, entering on
four consecutive edges with no pop: the fourth is admitted with B0, R and B1
full and B2 empty, and its summary finds the queue full. In the block the
case needs the egress FIFO full (credits withheld), 5 summaries queued in
one bank, at least 4 idle cycles at that bank, and then 4 completing partials
to it on consecutive cycles. The rule of *Bistre-SC specification*, Bank
pipeline, counts B0, R and B1 and passes. The mutant
``admission_as_planned`` reports ``completion queue overflow``.

.. list-table:: Tests taken from the counterexamples and mutant traces
   :header-rows: 1

   * - source
     - test
   * - CE-1
     - Complete a snoop, assert ``rst_xs_n`` while its summary is in the
       egress FIFO, repeat it in the same epoch: ``REPEATS`` counts each
       partial and no summary is sent. Retry it in the next epoch: one
       summary with that epoch. Also for a record at epoch 7 and a retry at
       epoch 8.
   * - CE-2
     - Hold ``egr_credit`` low and fill the egress FIFO, then queue 5
       summaries in one bank, leave that bank idle for 4 cycles, and send 4
       snoops to it on consecutive cycles from four ports, each with the
       sending die alone in its expected mask. Return the credits. Every
       summary arrives exactly once in completion order, and the ports are
       held while the queue is full.
   * - ``line_kept_at_completion``
     - Reuse a snoop ID whose last epoch carried a line while its old pointer
       is held by another snoop (DR-1 in *Bistre-SC design review*). The
       other snoop's line arrives intact and ``FREED`` stays zero.
   * - ``pointer_reserve_removed``
     - A repeated header with a line while the record holds a line: counted
       in ``REPEATS`` and ``FREED``, the first line is sent.
   * - ``line_taken_half_written``
     - The last partial of a record brings the line: the summary waits for
       beat 3 and the line words equal the beats.
   * - ``b2_forward_removed``, ``self_forward_removed``, ``w_forward_removed``,
       ``w_ahead_of_b2``
     - Partials to one record entering the bank 1, 2, 3 and 4 cycles apart,
       including a newer epoch that reopens the record between them. The
       summary equals the in-order result.
   * - ``reset_keeps_pointer``
     - Assert ``rst_xs_n`` while the arbiter holds a record with a line, then
       run a full load of line snoops: no line is lost or reused.

Results
-------

From ``make -C model/murphi`` on this checkout, two threads, logs in
``build/model/murphi``:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time (s)
     - result
   * - messages
     - 2,034,214
     - 64
     - no error found
   * - bank_pipeline
     - 4,687,080
     - 123
     - no error found
   * - mutants, one thread each
     - 25 listed
     -
     - every mutant reported with its expected message

The reference model's tests (``python3 -m pytest tests/model``) pass, 73 of
73. Eleven hand edits of the model (epoch window, repeat check, line halves,
state merge, reopen free, reserved state, address mask, acknowledgment
count, mask check, enable, port 0 check) and three of ``check_egress`` were
each seen to fail at least one test. These edits are not kept in the
repository.

Reference model
---------------

``model/bistre_sc_model.py`` is a transaction-level model in plain Python.
It takes the flits accepted at each die port in order (``accept`` or ``run``),
decodes them as the interface specifies, applies the merge rules, counters and
register map, and appends every egress record (summary with its line words, or
read response) to ``egress``. ``check_egress`` compares an observed word
stream with the model: summaries of one bank must keep the model's order,
banks and read responses interleave freely, and a record marked optional by
an egress or core reset may be missing but never repeated. The model has no
timing, so latency, throughput, credits and the admission rule are left to the
testbench.

The model takes these decisions where the interface is silent:

- A partial that has several protocol faults is counted once in
  ``PROTOCOL``.
- A line dropped by the egress arbiter at an egress reset is not counted in
  ``FREED``, which counts only the banks' frees.
- ``CTRL`` holds bit 0 only, and its other bits read as zero.
- A read response returns the address byte of the request, including bits
  1:0.

The tests in ``tests/model`` run with ``python3 -m pytest tests/model``.
