Design review
=============

The plan was reviewed against the requirements before design work started,
and again later on a second reading of the plan and the requirements. Later
findings came from layout runs: DR-18 to DR-20 changed the grid, DR-21 the
rate mux's OR stage and DR-22 the cells that the flow may use. DR-23 and
DR-24 belong to release 1.4, which adds the register ``DROP_PORTS``, and
RD-1 to RD-5 (section Bistre-SC-R) to the rectangular derivative. Each
finding below was shown with a failing case and fixed in the plan, in the
interface, in the RTL, in the flow or in the testbench. The last column names
the test or run that covers it. Bench tests are named by their ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A record completes with its line pointer and line valid set. The
       egress sends and frees the line, the pointer goes to another snoop,
       and a newer epoch reopens the record and frees the pointer again, so
       the other snoop's line is overwritten.
     - serious
     - The pointer leaves with the summary and the record is written with
       line valid clear. Reopening frees only an open record's line.
     - messages model (line ownership); ``retries``
   * - DR-2
     - A four-entry completion queue that admits only into an empty queue
       gives 0.8 partials a cycle for a stream of completing partials to one
       bank.
     - serious
     - Eight entries. Admission counts the partials ahead of the queue write
       and credits an entry that leaves in the same cycle.
     - ``workload`` figures; ``banks``
   * - DR-3
     - A last partial with a line waits at the port head for its beats and
       reaches the egress FIFO on edge 11, past the nine-cycle budget.
     - serious
     - The header leaves with its pointer at once. Beat 3 sets a line-whole
       bit, and the egress takes the summary only once it is set.
     - latency assertion in ``latency``
   * - DR-4
     - A line header held at the port head until its beats arrive blocks
       them behind it, the skid buffer fills and beat 3 never arrives.
     - serious
     - Removed by the DR-3 fix. The header leaves when granted and its beats
       drain in order behind it.
     - ``lanes``
   * - DR-5
     - During a rate switch ``clk_core`` has no edges while ``dieN_ready``
       stays high, so flits sent in the gap are lost.
     - serious
     - The rate sequencer lowers every ready, waits for the flits in flight
       and only then changes the select.
     - ``rateswitch``; rate mux unit bench (no pulse under 500 ps); rate
       switch on the routed layout (L27 and R7: no switch pulse, every
       summary delivered)
   * - DR-6
     - All 128 lines are held by open records while a stale line header at a
       port head waits for a pointer, and nothing completes.
     - serious
     - The home keeps at most 108 line-capable snoops outstanding on a slice
       (128 lines less 20 held by unjudged headers).
     - messages model (no deadlock at the scaled bound); ``pointers``
   * - DR-7
     - In four-state simulation ``clk_core`` never starts, because the
       request register gets no edge while the mux is held off.
     - serious
     - The mux enable flops reset to ``clk_a`` running, so ``clk_core`` runs
       through a core reset.
     - four-state reset simulation with the request at rate B
   * - DR-8
     - With ``clk_core`` stopped in reset the FIFO write pointer is not
       cleared, and after a ``clk_xs`` reset the arbiter sends half 1 of a
       line as the first word.
     - serious
     - Both FIFO sides are reset by both resets. The arbiter drops the record
       in hand at a record boundary and frees its pointer. Credits restart at
       zero.
     - ``resets``
   * - DR-9
     - Banks 2 and 3 and the dirty buffer did not fit the first floorplan
       table with their pins facing sideways.
     - serious
     - Banks in two columns against the notch, FIFO and dirty buffer as
       back-to-back pairs in the south-east quarter.
     - floorplan check and the placement run's congestion map
   * - DR-10
     - Insertion delay of about 400 ps with RVT clock cells, over the 350 ps
       limit.
     - serious
     - LVT clock gates, ``clk_scan`` gated into the mux's OR stage so no
       test mux stage remains, and an insertion target of 320 ps. Since
       release 1.2 the ``clk_scan`` gate joins the ``clk_b`` gate in an OR
       ahead of the output OR (DR-21). Since release 1.7 the tree's root
       cells are SLVT BUFx12f but for ``clk_a``'s, which is RVT for the
       rate switch (DR-21).
     - insertion and skew script (L27: insertion at most 320.1 ps and
       skew at most 47.6 ps, in scan shift at SS)
   * - DR-11
     - In scan shift the core tree and the ``clk_xs`` tree differ by about
       120 ps of insertion, over the 80 ps skew limit.
     - minor
     - The ``clk_xs`` tree is built to the core tree's insertion.
     - skew script in scan shift
   * - DR-12
     - After a rate switch the block raised its readies together with
       ``ccu_rate_ack``. The fabric, which has its own clock selection, may
       still run on the old clock until it sees the ack, and four transfers
       on one side meet three samples on the other.
     - serious
     - New input ``ccu_fabric_rate``. The readies stay low after the ack and
       rise only when request, ack and fabric rate agree.
     - ``rateswitch`` with the bench's own fabric clock mux
   * - DR-13
     - A core reset between beats 1 and 2 of a line clears the ingress beat
       count, and the remaining beats are decoded as headers.
     - serious
     - New output ``die_reset``. A die restarts its port when it is high and
       sends a header first after ready rises.
     - ``resets`` (core reset in mid-line)
   * - DR-14
     - The home cannot see a core reset, which clears the egress credit
       counter and the FIFO, so credits are never returned and a half record
       is taken as the next one.
     - serious
     - New output ``egr_reset``. The home discards a partial record when it
       rises and returns its credits after it falls.
     - ``resets``; ``credits``
   * - DR-15
     - A retry reopens a record and frees the line of a dirty owner that has
       already invalidated its copy, so the summary reports no dirty data.
     - serious
     - Sender rule: a dirty owner keeps its line and state and sends both
       again in every newer epoch until the home has the summary.
     - messages model; ``retries``
   * - DR-16
     - The assertion of ``rst_xs_n`` reached running ``clk_core`` logic
       through an asynchronously asserted synchronizer, so the arbiter and
       the free list could see it in different cycles.
     - serious
     - The assertion is also taken through two plain ``clk_core`` flops, and
       the read side is held in reset until the write side has been reset.
     - reset control unit bench (short pulse); ``resets``
   * - DR-17
     - A snoop ID left unanswered for seven epochs reaches epoch 8 past its
       stored record, which the modulo-16 compare classes as older, so nine
       answered retries are dropped as stale.
     - minor
     - Home rule: an ID never moves more than 7 epochs past the newest
       epoch that has completed in the block. Beyond that the snoop is
       repeated in the same epoch. The message model showed that counting
       only received summaries strands a snoop after seven summaries lost
       in egress resets, so an epoch whose summary such a reset may have
       lost also counts.
     - messages model; ``retries`` at the edge of the rule
   * - DR-18
     - The plan crossed M7 with via stacks only, but ASAP7's M6 and M8 both
       run east to west, so the lower and upper grids met in five places,
       and the vias there broke the M7 width and V6 spacing rules (layout
       run L5).
     - serious
     - M7 carries one strap for each rail every 10 um,
       with widened via cut pitches. Signals keep 88% of the M7 tracks.
     - sign-off drc and grid on layout runs L10 to L12
   * - DR-19
     - The plan left the SRAMs on the platform's M5 straps, 0.12 um wide
       every 5.4 um, which met each SRAM's supply bars at one or two places
       a rail; with about 10 mA an SRAM at sign-off's power, the record
       banks dropped 6.3% on VDD and 7.7% on VSS (layout run L11).
     - serious
     - A macro grid over each SRAM (M5 every 1.44 um, M6 every 3.84 um, M7
       every 4.176 um for each rail) joins the bars to the M8 mesh, and M8
       and M9 are as wide and close as the rules allow.
     - sign-off ir and drc on layout runs L12 and L13 (L12 missed on VDD,
       L13 meets both rails)
   * - DR-20
     - With the grid of DR-19 and the limits as they now stand, VDD still
       dropped 2.27% (layout run L12). The flow's drop analysis put most of
       it in the lateral path from the M8/M9 mesh down to the cells and
       banks beside the notch, where the plan's M5 straps every 5.4 um and
       M7 straps every 10 um tap the 18 nm rails and the bank grids too
       sparsely.
     - serious
     - Core M5 straps every 2.7 um and M7 straps every 5 um, and over the
       SRAMs M6 every 1.92 um and M7 every 2.088 um. This departs from the
       plan's M7 of one strap a rail every 10 um, so signals keep 78% of the
       M7 tracks outside the SRAMs in place of 88%.
     - sign-off ir, slack, routing and drc on layout run L13
   * - DR-21
     - The plan's single three-input OR falls through a three-high PMOS
       stack. The rate switch on the routed layout of release 1.0 (L13), with
       the OR built as an OR3x4, gave ``clk_core`` a low phase of 466 ps at
       SS and 483 ps at FF at the mux output, under the 500 ps limit.
     - serious
     - ``clk_a``'s gate passes a two-input OR alone (``u_or``, OR2x6 SLVT),
       and an OR2x2 SLVT joins the ``clk_b`` and ``clk_scan`` gates ahead of
       it. Release 1.1 made the change as an ECO on L13 (*ECO1* in
       *Bistre-SC runs*), and the RTL holds it since release 1.2, a change
       after RTL freeze. Since release 1.7 the tree is built of f buffers,
       and the ``clk_a`` gate and ``clk_a``'s root buffer are RVT. The
       shortest phase at the mux output is still 1 to 2 ps short on L27 and
       R7, so the miss stays open.
     - rate switch on the routed layout (L27: 499 ps at SS, 498 ps at FF,
       fails)
   * - DR-22
     - ``FAx1``'s carry to sum arc starts at an output pin, which the timing
       model writer leaves out. In the SS timing models of release 1.0 (L13)
       the rising setup arc of ``die2_valid`` was 11.7 ps below flat timing,
       because its worst path passed that arc.
     - serious
     - ``FAx1`` is barred in synthesis and in every repair step, so the
       netlist holds no such arc. Trial L14 lost 58 ps of setup with the
       adders barred, in the setup repair after global routing, so that
       repair now aims at +60 ps.
     - views check (L27: passes, worst difference 0.86 ps, in scan
       shift); sign-off slack on L27
   * - DR-23
     - Firmware reads ``DROP_PORTS``, finds bit p set and writes 1 to clear
       it. If port p drops again in the cycle in which that write clears, a
       register that lets the clear win loses the new drop. With the clear
       given priority, the ``drop_ports`` test reads 0x10 where 0x19 is
       expected, because the drops of ports 0 and 3 in the write's access
       cycle are lost.
     - minor
     - The drop wins: a drop in the cycle in which a write clears its bit
       leaves the bit set. The testbench predicts this from the cycles in
       which the ports transfer the drop and the write.
     - ``drop_ports`` (drops from one cycle before to two cycles after a
       clearing write); bench mutant ``drop_loses``; model cases
   * - DR-24
     - Release 1.3's testbench never counted past 255, so two control
       mutants in the increment of the counters' third byte (``FREED`` of
       banks 0 and 3) survived sign-off's mutant check, and a third byte that
       stepped wrongly would have passed every run.
     - minor
     - The ``counters`` test takes every bank counter and ``DROPPED`` past
       0x1_0000 and 0x1_0100, ``FREED`` in banks 0 and 3 alone, in about
       300,000 cycles. ``FREED`` of banks 1 and 2 above 0xFFFF and every
       bit from 24 up are left to the counter proof.
     - ``counters``; ``make counter-proof``

Release 1.4 testbench
---------------------

Release 1.4's change to the testbench and the reference model adds the
tests ``drop_ports`` and ``counters`` and changes an expected value only
where ``DROP_PORTS`` changes it. The sources hold it, and the patches in
``eco/`` that carried it on release 1.3's sources serve the build of release
1.4 at commit ``9cd784e``. Sign-off takes at most twelve runs, so the
``config`` run of ``design.json`` became ``+test=config,drop_ports,counters``.
Its ``config`` part draws the same stimulus as in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - file
     - change
     - reason
   * - ``tb/bistre_sc_scoreboard_pkg.sv``
     - ``DROP_PORTS`` in the register model: a drop sets its bit, a write to
       0x50 clears the drops transferred up to its own cycle, a read at 0x50
       returns the bits and sees the drops of its own cycle
     - release 1.3 expected 0 at 0x50, which the end-of-test read checks
   * - ``tb/bistre_sc_tb.sv``
     - tests ``drop_ports`` and ``counters``; ``+test`` takes a list of
       tests, seeded from the first, with the registers read after each; the
       watchdog waits a further 1 ms when ``counters`` runs
     - the new register and the counters' upper bytes need tests, and the
       run count is capped at twelve
   * - ``tb/README.rst``
     - the new tests, the rule by which ``DROP_PORTS`` is predicted, and the
       bytes that the tests do not reach
     - the testbench document follows the testbench
   * - ``tests/unit/config_regs_tb.sv``
     - ``DROP_PORTS`` in the unit bench's model, set at the edge of each
       drop and cleared one edge after the write's acceptance
     - its random reads reach 0x50 and expected 0
   * - ``model/bistre_sc_model.py``
     - ``DROP_PORTS`` in the reference model, and in ``cycle`` the drops of a
       cycle set their bits ahead of port 0's register access
     - the model holds every register of the interface
   * - ``tests/model/test_ingress_and_registers.py``
     - cases for ``DROP_PORTS``: each port and kind of drop, gathering bits,
       clears, the same-cycle rules, the unmapped neighbours and both resets
     - the model's new register needs its own cases

Bistre-SC-R
-----------

The plan of the derivative Bistre-SC-R, release 1.4's function in a
rectangle with the L's west edge signed off at both grades beside release
1.4, was read against its budgets and limits before the work. Each finding
was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - RD-1
     - ``make check`` already took 33 minutes against the 20-minute aim and
       ran the L's flow to routing for the patch equivalence. A second
       synthesis, placement, early run and equivalence with its bad input
       would add to that.
     - serious
     - The L's flow checks run in ``make signoff`` (``l-flow-checks``),
       where sign-off's equiv check also compares the L's routed netlist.
       ``make check`` places the derivative only.
     - CI's measured time in the run records and the README
   * - RD-2
     - The L's generator sets the notch from the width and every hook
       reads it, so a rectangle would force edits to the scripts that build
       L23, and the SHA-256 guard of L23 runs only in ``make signoff``.
     - serious
     - Every script that builds L23 stays as it is. The derivative's
       generator and hooks are new files in ``flow/rect/``, chosen by
       ``SHAPE=rect``, which import or source the L's unchanged scripts.
     - L23's and the patched DEF's SHA-256 in release 1.5's clean run
   * - RD-3
     - Goals at release 1.4's own power and wire (86.19 and 93.65 mW,
       341,338 um) fail on build-to-build spread (L21b drew 86.28 and
       93.74 mW), and the patched RTL has 249 more cells. A +5 ps hold goal
       on top needs more hold cells than L23's routed round reached.
     - serious
     - Goals at release 1.4's figures plus 1% (87.05 and 94.59 mW,
       344,751 um, 6,583 um2). Hold's 5 ps is an aim of the flow, reached
       by the routed round or with the endpoints named, not a goal.
     - sign-off goals of all four configurations, the L's included; *R2*
   * - RD-4
     - Two sign-off pairs (about 130 minutes), two sets of own checks (80)
       and two layouts make about 3.7 hours a clean run, and with closure
       runs and ``make check`` a working session is spent before a trial.
     - serious
     - The derivative is closed with its own pair and ``--only`` runs. The
       clean run of all four configurations, the pairs one after the
       other, is the release's own session, started at its beginning.
     - the release record's run times
   * - RD-5
     - A rate A ``clk_core`` path has 107.8 ps more budget at 1.0 GHz than
       at 1.125 GHz, so any layout at +1 ps at grade 1125 clears +50 ps at
       the base grade and would meet a base-grade goal alone against
       release 1.4's +82.6 ps.
     - serious
     - Setup at least +50 ps at both grades.
     - sign-off goals of all four configurations

