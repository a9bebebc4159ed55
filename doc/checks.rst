Bistre-SC project checks
========================

Four targets of Bistre-SC are not measured by the sign-off command: the SLVT
share, clock skew and insertion delay, the scan chains, and the behaviour of
``clk_core`` through a rate switch under traffic. Each has a check of its own,
run from make. A check prints a short table, exits non-zero on a miss, and also
fails when it cannot run: a missing file, tool or report section, a line it
cannot parse, a crash or a time-out is never taken as a pass. Each check has a
second target that feeds it a bad input and passes only if the check fails.

The make targets are defined in ``tools/checks.mk``. Build output goes to
``build/checks``. Every check runs on at most two threads.

.. list-table::
   :header-rows: 1

   * - target
     - measures
     - limit
     - bad input (target)
   * - ``check-slvt``
     - SLVT share of the standard cells
     - 25%
     - ``check-slvt-cases``
   * - ``check-clocks``
     - skew and insertion delay at every flop and SRAM clock pin
     - 80 ps skew, 350 ps insertion
     - ``check-clocks-ideal``, ``check-clocks-tiny``
   * - ``scan-shift``
     - shift through all 16 chains at gate level
     - every chain, every bit
     - ``scan-shift-broken``
   * - ``rate-switch``
     - ``clk_core`` phases and summary delivery through rate switches
     - 500 ps phase, no lost or duplicated summary
     - ``rate-switch-bad``

``make checks`` runs the four checks and ``make checks-bad`` the five
bad-input targets.

SLVT share
----------

``scripts/check_slvt.py`` counts the instances of a gate-level netlist or of
the COMPONENTS section of a DEF by threshold voltage, from the ASAP7 cell name
suffix (``_R``, ``_L``, ``_SL``). Tap, filler and decap cells carry no logic
and are counted apart, and SRAMs are listed but not counted. The SLVT share of
the remaining cells must not exceed 25% (*Bistre-SC requirements*, Targets).

.. code-block:: sh

   make check-slvt SLVT_INPUT=build/flow/placed.def

The DEF parser fails when the component count differs from the count that the
section declares, and the netlist parser fails on a cell instance that is not
written on one line with its name. The bad-input cases are generated at run
time by ``tests/cases/slvt_cases.py`` from a short table of cell counts: 26%
SLVT (netlist and DEF) must fail, exactly 25% must pass, and a short
COMPONENTS section, an empty module, a split instance line and a missing file
must fail.

The check reads cell names only. A cell whose suffix is wrong in the netlist
is counted under that suffix.

Clock skew and insertion delay
------------------------------

``scripts/clock_check.py`` runs ``scripts/clock_report.tcl`` in OpenROAD once
for each mode and corner: rate A, rate B and scan shift, each at SS and FF.
A session reads the database (a DEF with the platform and SRAM LEFs, or an odb
that OpenROAD can read),
the Liberty files of its corner (the SRAMs' typical view at both corners), and
the mode's SDC from ``constraints/`` with ``clock_tree_built`` set and every
clock propagated. SPEF is read when given, and parasitics are otherwise
estimated from placement.

The sinks are the clock pins of edge-triggered flops and every clock pin of an
SRAM. Each sink is assigned to the one clock that reaches it in the mode. For
each clock the report gives the number of sinks, the earliest early arrival,
the latest late arrival and the skew, which is the spread of the late rise
arrivals over the sinks. The arrival of ``clk_core`` counts from the clock port
that feeds the rate mux in that mode, so it is the full insertion delay through
the mux. A row is a miss when:

* the skew exceeds 80 ps,
* the latest arrival exceeds 350 ps (the 320 ps plan is reported, not judged),
* more than ten sinks of the clock have no buffer or inverter between their
  clock port and the sink, which means that no tree was built,
* a sink has no arrival or is reached by two clocks.

The ten-sink allowance covers the rate mux enable flops and the reset
synchronizers, which are clocked straight from ``clk_a`` and ``clk_b``. The
insertion limit is applied to every clock in every mode, so the scan-shift rows
are judged as strictly as the rate rows.

OpenSTA passes no rising edge through an ICG whose SE is held at 1. In scan
shift, where ``scan_en`` is 1 by case analysis, every register behind a clock
gate would then have no arrival. The report session therefore takes the case
analysis off ``scan_en`` in that mode. The clock network does not depend on
it.

.. code-block:: sh

   make check-clocks CTS_DEF=build/flow/cts.def \
     CTS_SPEF_SS=... CTS_SPEF_FF=...

``check-clocks-ideal`` runs the check on the placed database, whose clocks have
no tree, and passes only if the check fails and names the missing tree.
``check-clocks-tiny`` builds a small database with the rate mux cells, 48 core
flops, 16 ``clk_xs`` flops and one two-clock SRAM (``scripts/clock_tiny_db.tcl``),
and checks it after clock tree synthesis, where it must pass, before, where it
must fail, and with eight buffers put in front of one flop's clock pin, where
the skew limit must fail it.

The skew is taken without common path pessimism removal and without the OCV
spread between early and late arrivals. Skew between clocks (for example
between ``clk_core`` and ``clk_xs`` in the rate modes) is not judged, because
those clocks are asynchronous. In scan shift ``clk_scan`` drives both trees, so
the skew between the trees is part of that row. Clock slew is not checked here.

Scan shift
----------

The scan chains are traced and then simulated at gate level.

``tests/scan_shift/write_netlist.tcl`` writes a netlist from the placed DEF
without tap and filler cells. ``tests/scan_shift/trace_chains.py`` follows
each ``scan_out[i]`` back through buffers and inverters, from the QN pin of
each SDFH flop to its SI pin, until it reaches ``scan_in[i]``. The chain must
match the flop list written by the stitching step, in order, every SE pin must
come from ``scan_en`` without inversion, and every SDFH flop must sit on a
chain. The trace writes each chain's length and its inversion from
``scan_in`` to ``scan_out`` (one for each flop and for each inverter) for the
testbench.

``tests/scan_shift/scan_shift_tb.sv`` holds ``scan_mode`` and ``scan_en`` high,
keeps ``clk_a``, ``clk_b`` and ``clk_xs`` low and toggles ``clk_scan`` at
100 MHz. Four setup pulses are given first, because the scan gate of the rate
mux opens only once ``scan_mode`` has passed its two-flop synchronizer. A
random pattern of the longest chain's length plus 128 bits is then shifted into
every chain, and each ``scan_out`` is compared with the pattern, delayed by the
chain length from the list and inverted as traced, after every clock. An
unknown output is a mismatch.

The simulation uses the PDK's cell models without specify blocks. The PDK has
models for RVT cells only, so ``tests/scan_shift/cell_models.py`` makes
run-time copies for LVT and SLVT in ``build/checks/scan_shift/cells`` with the
suffix changed. The SRAMs use the project's models.

.. code-block:: sh

   make scan-shift SCAN_DEF=build/flow/placed.def \
     SCAN_CHAINS=build/flow/scan_chains.txt

``scan-shift-broken`` moves the SI pin of flop 100 of chain 5 to the SI net of
flop 99 (``tests/scan_shift/break_chain.py``), so that the chain skips one
flop. Both the trace and the simulation must fail.

The check covers shift only. Capture, the functional path through the D pin,
and shift timing are not covered, and the clock tree's delays are absent from
the simulation.

Rate switch
-----------

``tests/rate_switch/rate_switch_tb.sv`` is a top-level testbench of the RTL.
It resets the block with both clocks running, opens traffic once
``die_reset`` falls, and switches from rate A to rate B and back eight times,
with stays of 600 to 699 fabric cycles chosen at random, so that the switches
meet ``clk_a`` and ``clk_b`` in different phase relations. Each switch follows
the four-phase exchange of *Bistre-SC interface*, section Rate switch. The
testbench's clock controller moves its own fabric clock, which clocks the die
drivers, only after ``ccu_rate_ack`` has changed, and only while both clocks
are low.

All eight die ports are driven from the fabric clock. A snoop is issued with a
random expected mask, requester and states, and a quarter of them carry a
line from one of their dies. A new snoop is issued only if every die in its
mask holds no more than 12 flits, and at most 108 snoops are outstanding, the
home's limit of *Bistre-SC interface*. Valid is held high whenever a die has a
flit (99% of the cycles in the run below). The home agent returns one credit
for each word taken.

The testbench fails when:

* a high or low phase of ``dut.clk_core`` is under 500 ps, or ``clk_core`` is
  unknown, from the first rising edge after reset on,
* a summary arrives for a snoop that is not outstanding (duplicated or
  unknown), or its requester, mask, merged state, line flag, acknowledgment
  count or line data differs,
* a snoop has no summary at the end (lost),
* the flits that a die counts as sent, on the fabric clock, differ from the
  transfers seen on ``clk_core``,
* no flit is sent in the 20 cycles before a switch, or either rate delivers no
  summary.

.. code-block:: sh

   make rate-switch

The same testbench runs in the simulator and in Verilator. ``rate-switch-bad``
runs two faults in both and passes only if all four runs fail. With
``+early_fabric`` the clock controller moves the fabric clock and
``ccu_fabric_rate`` right after the request, before ``ccu_rate_ack``. A mutant
copy of the rate mux, made at run time in ``build/checks/rate_switch/mutant``,
drops the term that holds the ``clk_a`` enable off while ``clk_b``'s is on.

The testbench times the RTL with zero-delay cells, so it checks the mux's
sequence and not the cells' delays. An early fabric move loses and duplicates
transfers while the readies are still high. A duplicated partial alone is
dropped as a repeat and changes no summary, so the transfer count is the
measure that sees it, while a lost or duplicated beat shows as a corrupted
line or a lost summary. Resets during a switch and switches in scan mode are not
exercised here.

Results
-------

The figures below come from runs on the flow's database after global placement
and scan stitching (``build/flow/placed_gp.def`` and the stitching step's chain
list), before clock tree synthesis, and from the RTL for the rate switch.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-slvt``
     - 2,152 SLVT of 34,507 logic cells (6.2%), 2,631 LVT, 29,724 RVT, pass
   * - ``check-slvt-cases``
     - all seven cases as expected
   * - ``check-clocks-ideal``
     - fails as expected: no tree on ``clk_core`` (9,066 sinks, latest SS
       arrival 25.3 ns) or ``clk_xs`` (301 sinks), and none on ``clk_scan``
       in scan shift
   * - ``check-clocks-tiny``
     - with the tree: skew 10.5 ps and insertion 167.5 ps at SS, pass;
       without it: fails as expected; with one flop delayed: skew 208.9 ps at
       SS, fails as expected
   * - ``scan-shift``
     - 16 chains (14 of 602 flops, one of 594, one of 279 on ``clk_xs``,
       which inverts), 9,301 flops, 0 mismatches, pass
   * - ``scan-shift-broken``
     - trace and simulation fail as expected (chain 5: 67 mismatches)
   * - ``rate-switch``
     - 16 switches, 7,650 summaries (4,099 on ``clk_a``, 3,551 on
       ``clk_b``), none lost, 27,177 flits, shortest phase 500 ps, pass in
       both simulators
   * - ``rate-switch-bad``
     - all four runs fail as expected: the mutant gives phases down to 212 ps
       in the simulator and 34 ps in Verilator, and the early fabric move
       loses 10 summaries in the simulator and miscounts transfers on seven
       ports

``check-clocks`` has not yet run on a database with a clock tree, so the skew
and insertion targets remain unmeasured.
