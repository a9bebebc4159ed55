Bistre-SC project checks
========================

Four targets of Bistre-SC are not measured by the sign-off command: the SLVT
share, clock skew and insertion delay, the scan chains, and the behaviour of
``clk_core`` through a rate switch under traffic. The rate switch is checked
twice, on the RTL and on the routed netlist with the layout's delays. Each has a check of its own,
run from make. A check prints a short table, exits non-zero on a miss, and also
fails when it cannot run: a missing file, tool or report section, a line it
cannot parse, a crash or a time-out is never taken as a pass. Each check has a
second target that feeds it a bad input and passes only if the check fails.

The make targets are defined in ``tools/checks.mk`` and
``tools/rate_gate.mk``, and build output goes to ``build/checks``. A check
runs on at most two threads, except the routed rate switch, which runs three
simulations of one thread each at a time.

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
     - ``check-clocks-ideal``, ``check-clocks-tiny``,
       ``check-clocks-spare-bad``
   * - ``scan-shift``
     - shift through all 16 chains at gate level
     - every chain, every bit
     - ``scan-shift-broken``
   * - ``rate-switch``
     - ``clk_core`` phases and summary delivery through rate switches
     - 500 ps phase, no lost or duplicated summary
     - ``rate-switch-bad``
   * - ``rate-switch-layout``
     - the same on the routed netlist with SDF delays at SS and FF, at both
       speed grades
     - half the ``clk_a`` period (500 ps, 444 ps at grade 1125), no lost or
       duplicated summary
     - ``rate-switch-layout-bad``
   

``make checks`` runs the five checks and ``make checks-bad`` the seven
bad-input targets. Two more targets hold the placed layout to the
floorplan (section Floorplan and chain order), and one counts the cells and
scan wire of the routed layout (section Layout figures).

Two layouts are checked: the L, layout L27, and the derivative
Bistre-SC-R, layout R7 (*Bistre-SC floorplan*, section Bistre-SC-R). To
keep CI short, ``make check`` places only the derivative, and the L's flow
checks run in ``make signoff``. ``make rect-TARGET`` runs any target below
on the derivative, in ``build/rect``.

``make check`` runs three groups through ``scripts/run_checks.sh``:

.. list-table::
   :header-rows: 1

   * - group
     - runs
   * - ``check-function``
     - on the sources: the protocol model tests, ``counter-proof`` and
       ``counter-proof-bad``, the sign-off command's lock, design, bench,
       coverage and mutants checks, the unit benches, the reset X-checks,
       and the simulation checks below
   * - ``check-flow``
     - the derivative through global placement with its gate checks, the
       equivalence of its placed netlist with the scan ports against the
       RTL, the sign-off command's early check of ``bistre_sc_r`` and its
       floorplan check (``ci-flow``), then
       ``ci-checks-fail``, ``equivalence-bad`` and
       ``check-floorplan-rect-bad`` on the derivative
   * - ``check-own``
     - on the derivative's placed DEF: ``check-slvt``,
       ``check-slvt-cases``, ``check-clocks-tiny``, ``rate-switch``,
       ``rate-switch-bad``, ``check-clocks-ideal``, ``scan-shift`` and
       ``scan-shift-broken``

``make signoff`` first runs the L's flow checks (``l-flow-checks``): the
L's flow through global placement with its gate checks, the equivalence of
its placed netlist against the RTL, its early check and floorplan check,
``check-floorplan-fails``, ``check-floorplan-name-order``,
``ci-checks-fail`` and ``equivalence-bad``. It then signs off each layout
in turn (``signoff-pair``): the sign-off command on the layout's two
configurations side by side, then the layout's own checks
(``own-checks``): ``make checks``, ``rate-switch-layout-bad``,
``views-check``, ``views-check-bad``, ``layout-figures``,
``layout-figures-bad``, ``die-input-hold`` and ``die-input-hold-bad``, for
the L also ``check-clocks-spare-bad``, and for the derivative also
``top-route`` and ``top-route-bad``, a router at a top level that must
reach every signal pin of the hand-off LEF with no violation and no open
net, and fail on the LEF without its obstructions' design-rule width
(*Bistre-SC integration notes*, section Hand-off views of the derivative).
The own checks read the layout's final DEF, its extraction and its chain
list after the tree (``build/flow/final.def`` with
``build/flow/scan_chains_cts.txt`` for the L, ``build/rect/rect.def`` with
``build/rect/scan_chains_cts.txt`` for the derivative). Every target runs
even after a failure, and the run fails if any failed.

.. list-table:: Where the L's checks run
   :header-rows: 1

   * - check
     - run by
   * - L's flow to global placement, gate checks, early check, floorplan
       check and its bad inputs
     - ``make signoff`` (``l-flow-checks``)
   * - equivalence of the L's placed netlist against the RTL, and
       ``equivalence-bad``
     - ``make signoff`` (``l-flow-checks``)
   * - SLVT share, ideal-clock check and scan shift on a placed DEF
     - ``make check``, on the derivative; on both final layouts in
       ``make signoff``
   * - function checks on the sources
     - ``make check``
   * - sign-off of both grades and the own checks on the final layout
     - ``make signoff``, each layout in turn

The equivalence and routing checks of release 1.4's metal-only patch
(``make equivalence-eco2`` and ``make eco2-route-check-bad``) run at commit
``9cd784e``, which builds that layout.

Equivalence of the placed netlist
---------------------------------

``make equivalence`` proves the netlist after global placement, with the
scan chains stitched, equal to the RTL. The netlist is written from the
placed database with every port (``scripts/write_netlist.tcl``), so each
``scan_out`` bit is compared like a functional output. The RTL ties the scan
outputs low, because the chains are stitched after placement, and the
reference takes them from the chain list instead. ``scripts/scan_reference.py``
drives ``scan_out[i]`` of the flat reference with the complement of the last
register of chain i in ``build/flow/scan_chains.txt``. The complement is
there because QN is the only output of the scan flops. The script fails when
a chain holds more or fewer flops than its header says, when a last flop
names no register bit of the reference, or when the reference does not tie
``scan_out`` to one constant.

``scan_en`` is held at 0 and registers are paired freely. Glitches on
clocks and resets are not looked for, because the block has several clocks.
A proof that ends without an answer, or runs past 900 s, fails the target.
The job takes about 20 s on four threads.

The job proves that every functional output and every scan output is the
same function of the inputs and the register state in functional mode, so a
scan output that is tied off, shorted or fed from the wrong flop fails it.
It does not cover shift with ``scan_en`` at 1, the SI connections inside a
chain or the scan inputs, which ``scan-shift`` covers by simulation. The
chain list is taken as given, and ``scan-shift`` holds it to the netlist.

.. code-block:: sh

   make equivalence
   make equivalence-bad

``equivalence-bad`` runs the same job on a copy of the netlist in which the
buffer of ``scan_out[3]`` is fed from a tie-low cell instead of the chain's
last flop, the fault of layout L19 (*L19* in *Bistre-SC runs*). The copy
must differ from the netlist in those lines alone, and the target passes
only if the proof fails with its first difference at ``scan_out[3]``. It
takes about a minute.

``make rect-equivalence`` and ``make rect-equivalence-bad``, which
``make check`` runs, do the same for Bistre-SC-R: its placed netlist with
the scan ports, stitched by its own chain list, against the RTL, with the
derivative's synthesis as hints. On R7's placement, in ``make check`` of
commit ``4e8542e``, the proof was EQUIVALENT, and the bad input ended
NOT-EQUIVALENT with its difference at ``scan_out[3]``.

Counter proof
-------------

The register block's 16 event counters (``bank_counter``, four kinds in each
of the four banks) and the ``dropped`` accumulator are 32 bits wide and carry
from byte to byte through registered flags (``rtl/config_regs.sv``). The flag
of an upper byte is set one cycle ahead, while every bit below that byte is
one, and the byte steps only on its flag, so that no path ripples through all
32 bits. Assertions in the RTL hold each flag to that condition
(``carry_flag``, ``dropped_flag_2``, ``dropped_flag_3``) and each counter to a
plain count, its value in the last cycle plus its event or, for ``dropped``,
plus the drop count (``counter_step``, ``dropped_step``).

``make counter-proof`` proves these 67 assertions on the register block
alone by k-induction at depth 5 (``tests/counter_proof/config_regs.sby``,
SymbiYosys with the yices solver). The induction covers every value of every
counter, including the carries into the upper bytes. The testbench's
``counters`` test carries every counter past 0x1_0000 except ``FREED`` of
banks 1 and 2, but no counter reaches bit 24. The script fails when fewer or
more than 67 assertions remain after elaboration, so an assertion that
elaboration drops is not lost silently.

The proof deletes the two assertions of the response queue,
``response_room`` and ``pop_only_valid``, because both rest on the
requester's side of the handshake (``resp_pop`` only while ``resp_valid`` is
high), and the proof leaves the block's inputs free. They stay in the RTL and
are judged in its simulations.

.. code-block:: sh

   make counter-proof
   make counter-proof-bad

``counter-proof-bad`` runs the proof on a copy of the RTL in which the upper
bytes of the bank counters step on every event without their flag. It passes
only if the proof fails and names ``counter_step``.

Floorplan and chain order
-------------------------

``scripts/check_floorplan.py`` holds the placed layout and the flow's
settings to the floorplan and scan targets (utilization, keep-outs, pin
sides, macro orientation, chains and routing layers). CI runs it on the DEF
after global placement (``make check-floorplan``), with the chain list of
the stitch.

Global placement leaves the cells unlegalized, so a movable cell is judged
by its centre against the notch. A centre that lies within one row
(0.27 um) of the notch's south or west edge is left to the legalizer, which
moves such cells out, and a centre further inside fails. A fixed cell fails
when any part of it overlaps the notch. The flow's own step after global
placement moves every cell out of the notch's placement blockage
(*Bistre-SC floorplan*, section Pins), so the check judges that step's
result.

The chain order check measures each chain's Manhattan length from its
flops' places, in chain order, and compares it with a greedy
nearest-neighbour tour of the same flops from the chain's first flop. A
chain longer than 3.0 times that estimate fails. The serpentine stitch over
6 um bands comes to about twice the tour, because it zigzags across each
band. On L20's placement the longest chain is 2.10 times its estimate
(chain 11).

.. code-block:: sh

   make check-floorplan
   make check-floorplan-fails
   make check-floorplan-name-order

``check-floorplan-fails`` runs the check on ``tests/cases/floorplan_bad.def``
and passes only if it fails with each planted fault, among them a buffer
whose centre lies well inside the notch (``rebuffer1``), which must be
reported, and an inverter whose centre lies within a row of the notch's
edge (``rebuffer2``), which must not. ``check-floorplan-name-order``
stitches the chains of the placed layout again in instance-name order, with
the same flops, ports and connections otherwise
(``tests/cases/name_order_chains.py``), and passes only if the check fails
on chain order and on nothing else. On L20's placement all 16 chains fail,
up to 8.05 times their estimate (chain 11), and chain 0 is 4,297.3 um long
against an estimate of 747.6 um.

Up to release 1.1 the stitch ran before global placement had given the
cells their places, and the chains kept instance-name order, although
placement had already pulled each chain's flops together (*L15* in
*Bistre-SC runs*). This bad case reproduces that order on the current
placement.

Layout figures
--------------

``scripts/layout_figures.py`` reads a DEF and reports the placed cells by
origin (logic from synthesis, tie cells, hold buffers, timing repair, clock
tree buffers, scan buffers, and the spare cells with their own tie cells,
known by their instance names), the tie cells by the number of pins they
drive, the spare cells by master with the number whose output is wired, and
the scan-in wire. The scan-in wire is
given as the routed length of every net on an SI pin and as the Manhattan
length of the chain links, cell to cell, for the whole layout and for each
chain. The script fails when a section of the DEF that it needs is missing
or cannot be parsed. It is a measurement with no limit.

.. code-block:: sh

   make layout-figures

The target reads ``build/flow/final.def`` and writes
``build/flow/reports/layout_figures.txt`` and a JSON copy. Note that most
nets on SI pins are also a flop's functional output net, so their routed
length is not scan wire alone (10,265 of 10,407 in L27, 10,158 of 10,407 in
R7).

.. list-table:: Layout figures of L27 and R7
   :header-rows: 1

   * - figure
     - L27
     - R7
   * - placed standard cells
     - 37,972
     - 37,894
   * - logic from synthesis
     - 31,479
     - 31,671
   * - hold buffers
     - 1,925
     - 1,623
   * - timing repair
     - 3,469
     - 3,505
   * - clock tree buffers
     - 498
     - 503
   * - tie cells
     - 90
     - 90
   * - scan output buffers
     - 16
     - 16
   * - spare cells and their tie cells
     - 495 (385 and 110), no output wired
     - 486 (378 and 108), no output wired
   * - cell area (um2)
     - 6,507.1
     - 6,501.3
   * - utilization of the rows
     - 44.9%
     - 45.4%
   * - scan-in wire, routed (um)
     - 61,443
     - 61,842
   * - chain links, Manhattan (um)
     - 22,427
     - 22,857
   * - longest chain, Manhattan (um)
     - 1,677 (chain 11)
     - 1,870 (chain 10)

Results
-------

The checks in the table below ran in ``make own-checks`` on L27's final DEF
and extraction and in ``make rect-own-checks`` on R7's, with the variables
that ``make signoff`` passes, and the views checks on the views written from
each layout's final database. The sign-off command's whole runs gave SIGNOFF
PASS in all four configurations, 28 checks passed in each (*L26, R6, L27
and R7* in *Bistre-SC runs*).

.. list-table:: Checks of L27 and R7
   :header-rows: 1

   * - check
     - L27
     - R7
   * - ``check-slvt``
     - 972 SLVT of 37,972 standard cells (2.6%), 3,060 LVT, 33,940 RVT,
       pass
     - 3,531 SLVT of 37,894 (9.3%), 2,915 LVT, 31,448 RVT, pass
   * - ``check-clocks``
     - skew at most 31.1 ps (``clk_core`` in rates A and B), 24.6 ps
       (``clk_xs``) and 47.6 ps (``clk_scan`` over both trees), latest
       arrivals of 311.7 ps (rate A), 304.3 ps (rate B) and 320.1 ps (scan
       shift) at SS and 182.6 ps at FF, 55 spare flops set aside in every
       mode and corner, pass (*Bistre-SC clock tree*, section Layout L27)
     - skew at most 39.1 ps, 7.2 ps and 39.2 ps, latest arrivals of 321.7
       ps, 315.7 ps and 311.1 ps at SS and 181.2 ps at FF, 54 spare flops
       set aside, pass (*Bistre-SC clock tree*, section Bistre-SC-R)
   * - ``check-clocks-spare-bad``
     - fails as expected on the renamed flop, with ``FAIL rate_a SS: 1
       sink(s) with no clock arrival``
     - not run on the derivative
   * - ``scan-shift``
     - 16 chains, 10,407 flops, 129 to 526 bits checked a chain, 0
       mismatches, pass
     - the same
   * - ``rate-switch`` (RTL)
     - plain run: 16 switches, 7,742 summaries (4,058 on ``clk_a``, 3,684
       on ``clk_b``), none lost; with core resets in the switch: 84 resets,
       12 at each step, 672 flits taken in the first ready cycle, 128
       switches, 12,760 summaries, none lost; with scan mode changes: eight
       entries and exits, 53 ``clk_core`` edges in the clocked scan windows,
       64 flits taken in the first ready cycle, 2,287 summaries, none lost;
       shortest ``clk_core`` phase 500 ps and ``clk_xs_tree`` phase 443 ps
       in every run, pass
     - the same figures
   * - ``rate-switch-layout``
     - fails at every step of both corners at both grades in steady rate A,
       shortest phase at the mux output 499 ps (SS) and 498 ps (FF)
       against 500 ps at the base grade and 443 ps (SS) and 442 ps (FF)
       against 444 ps at grade 1125, with no switch pulse and no other
       error (section Rate switch on the routed layout)
     - fails in the same way, 499 ps (SS) and 498 ps (FF) at the base
       grade and 443 ps (SS) and 442 ps (FF) at grade 1125
   * - ``rate-switch-layout-bad``
     - fails as expected at both grades, with switch pulses at both
       corners, down to 27 ps at the base grade and 24 ps at grade 1125
     - fails as expected, down to 29 ps and 22 ps
   * - ``views-check``
     - every arc of the eighteen views of both grades within the tolerance,
       worst +0.86 ps in each grade (``egr_data[248]``, ``clk_scan`` late
       fall, scan shift at ss), abstract as laid out, pass (*Bistre-SC
       integration notes*, section Hand-off views)
     - worst +5.84 ps in each grade (``die4_valid``, ``clk_scan`` hold,
       rise, scan shift at ss), abstract as laid out, pass
   * - ``views-check-bad``
     - fails as expected with all three reasons
     - fails as expected with all four reasons, the outline among them
   * - ``top-route``, ``top-route-bad``
     - not among the L's own checks, and not run on L27's LEF (4,612
       violations on L25's)
     - 1,343 signal pins, 0 violations, every net routed, pass; 4,591
       violations without the design-rule width, fails as expected
   * - ``layout-figures``
     - 37,972 placed standard cells, of which 495 are spare cells and their
       tie cells, none with its output wired (section Layout figures)
     - 37,894, of which 486 are spare cells and their tie cells, none wired
   * - ``die-input-hold``
     - hold slack at FF over the 1,032 die inputs at least 8.1 ps in rate
       A, 7.9 ps in rate B and 7.7 ps in scan shift, none below 0
     - at least 8.7, 8.4 and 8.0 ps, none below 0
   * - ``layout-figures-bad``, ``die-input-hold-bad``
     - fail as expected
     - fail as expected

The rate switch on the routed layout is a listed miss in ``signoff/pending``
(key ``rate_switch_layout``).

The tables below give the figures of the last runs that recorded them, for
checks that run in ``make check`` or in the L's flow checks.
``check-clocks-tiny`` ran in the working copy of release 1.2, and the
floorplan figures are from L20's placement (*L20* in *Bistre-SC runs*).
``check-floorplan`` and ``check-floorplan-name-order`` also pass on L27's
global placement (*L26, R6, L27 and R7* in *Bistre-SC runs*), where their
chain figures were not recorded.

.. list-table:: Checks of release 1.2, layout L20
   :header-rows: 1

   * - check
     - result
   * - ``check-clocks-tiny``
     - with the tree: skew 10.6 ps and insertion 166.8 ps at SS, pass;
       without it and with one flop delayed: fails as expected
   * - ``check-floorplan``
     - on the DEF after global placement, longest chain 2.10 times its
       estimate (chain 11), pass
   * - ``check-floorplan-name-order``
     - all 16 chains in name order fail on order alone, up to 8.05 times
       their estimate, as expected

The random-start checks ran on the sources of this release (``make
random-start random-start-bad``, which ``make check`` runs): ``+test=resets``
passes from an X start and from two-state random starts 1 to 16, and the
unqualified overflow check fires at 1.037 ns from start 10 and at 0.600 ns
from start 15, and passes from the other starts, so the bad input fails as
expected.

Release 1.0's checks come from ``make check`` on the sources of commit
``1be0c4f``, which runs the flow to global placement (*L13* in *Bistre-SC
runs*).

.. list-table:: Checks of release 1.0, layout L13
   :header-rows: 1

   * - check
     - result
   * - ``check-slvt-cases``
     - all seven cases as expected
   * - ``check-clocks-ideal``
     - fails as expected on the placed database: no tree on ``clk_core``
       (10,114 sinks, latest SS arrival 24.9 ns) or ``clk_xs`` (301 sinks),
       and none on ``clk_scan`` in scan shift
   * - ``scan-shift-broken``
     - trace and simulation fail as expected (chain 5: 67 mismatches)
   * - ``rate-switch-bad``
     - all six runs fail as expected: the mutant gives phases down to 186 ps
       in the simulator and 192 ps in Verilator, the early fabric move
       corrupts a line in both, and the clocked scan exit leaves a 128 ps low
       phase on ``clk_xs_tree`` and a 270 ps low phase on ``clk_core`` in
       both
   * - ``bench-mutants``
     - the read pointer mutant fails ``+test=banks`` in both simulators (no
       partial in the fourth cycle after the ports resume), and the early read
       release fails ``+test=resets`` and ``+test=banks`` in both
       (``egr_reset`` four and three edges after the release)
   * - ``latency-figure``
     - at most 6 ``clk_core`` cycles from a last header and 7 from a last
       beat to the summary's egress FIFO write, against nine, 60 snoops, in
       both simulators; the end-to-end figures are 9.546 ns and 10.378 ns
       against 13.444 ns
   * - ``latency-figure-bad``
     - with a bound of 5 the first dataless snoop fails at 6 cycles, as
       expected

Rate switch on the routed layout
--------------------------------

``tests/rate_switch_layout/rate_switch_layout_tb.sv`` runs the whole routed
netlist with the delays of the layout. The netlist is the final layout's (``build/flow/final.v``) unless make is
given another. The SDF of
each corner is written from the routed database, its SPEF and that corner's
Liberty files by ``tests/rate_switch_layout/write_sdf.tcl``, without the OCV
derate. The SS run takes the file's maximum values and the FF run its minimum
values. The cells are simulated with the PDK's models, whose RVT files are
copied at run time with the names of the LVT and SLVT cells. Timing checks
are off, so a synchronizer of a clock crossing takes the value at its D pin at
the edge and is never set to X.

The die drivers, the home agent, the clock controller and the scoreboard of
the top-level testbench drive the block. ``clk_a`` runs from 1 ns on at the
rate A period of the speed grade, which make reads from the grade's
constraints, and ``clk_b`` at 1333.3 ps from ``phase_ps`` later. The edges of
both clocks are placed on absolute times rounded to 1 ps, so a period does not
drift by the rounding of each half period. At grade 1125 the phases of
``clk_a`` are therefore 444 and 445 ps. After reset, traffic
opens when ``die_reset`` falls, and the clock controller switches to rate B
after 300 fabric cycles and back to rate A after 300 more. Up to eight snoops
are issued a cycle, so valid is high on about 89% of the port cycles. The
dies and the home act on copies of their clocks delayed by 200 ps, because at
SS the readies settle up to 549 ps after the clock edge on L20 (529 ps on
L22), after the falling edge at which the drivers sample them. At grade 1125
that falling edge comes 644 ps after the clock edge.

The 20 steps of ``phase_ps`` are spread evenly over one ``clk_a`` period and
rounded to 1 ps:

.. list-table::
   :header-rows: 1

   * - speed grade
     - ``clk_a`` period (ps)
     - shortest phase allowed (ps)
     - ``phase_ps`` steps (ps)
   * - base
     - 1000.0
     - 500
     - 0 to 950, 50 apart
   * - 1125
     - 888.9
     - 444
     - 0 to 844, 44 or 45 apart

At the base grade the edges of the two clocks repeat every 4 ns at offsets
333 ps apart, so the 20 steps place the switches at relative phases about
17 ps apart. At grade 1125 ``clk_b``'s period is 1.5 ``clk_a`` periods, and
the edges repeat every 2.667 ns at offsets 444 ps apart. Steps 444 ps apart
then give nearly the same relative phase, so the 20 steps cover 10
relative phases 44 ps apart, each twice.

Every high and low phase is measured in whole picoseconds at the rate mux
output (``u_rate_mux.u_or/Y``) and at one leaf of the core tree, the clock
pin of the rate sequencer's ``sel_b`` register (found in the netlist by
``tests/rate_switch_layout/probes.py``). A run fails when:

* a phase at either point is under the grade's shortest phase (half the
  ``clk_a`` period in whole picoseconds), or a point is unknown,
* the scoreboard finds a summary lost, duplicated or wrong, or a snoop is not
  completed,
* a switch does not complete, or fewer than 100 edges are seen.

A phase from the request to 10 ns after the acknowledge that is more than
2 ps shorter than every phase of the same level outside that window is
reported as a switch pulse. ``tests/rate_switch_layout/phase_table.py`` reads
the 40 logs of a grade, checks that each run was made at that grade's period
and limit, and prints a row per corner and step. It closes with the shortest
high and low phases of each corner at both points, the steps with a switch
pulse and the grade's verdict, which are also written to
``build/checks/rate_switch_layout/good/GRADE/table.txt`` (``base`` or
``g1125``). The SDF files are the same for both grades.

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``rate-switch-layout``
     - both grades, 80 runs; fails if either grade fails, and names it
   * - ``rate-switch-layout-base``, ``rate-switch-layout-g1125``
     - one grade, 40 runs
   * - ``rate-switch-layout-bad``
     - the mutant netlist at both grades; passes only if both fail as
       expected
   * - ``rate-switch-layout-base-bad``, ``rate-switch-layout-g1125-bad``
     - the mutant netlist at one grade

``rate-switch-layout-bad`` runs a copy of the netlist in which
``tests/rate_switch_layout/mutate_mux.py`` ties the ``!b_on`` input of the
cell that feeds ``u_rate_mux.a_meta`` to 1, the gate-level form of the RTL
mutant. It passes only if every run ends with a verdict and, at each grade,
each corner has a step that fails with a switch pulse under the grade's
shortest phase.

On L27 and R7 no run at either grade showed a switch pulse, and every
summary was delivered, 570 to 580 a run, with no other error. The check
fails at every step of both corners and both grades in steady rate A, on the
high phase as well as the low one. On L27 the shortest phase at the mux
output is 499 ps at SS and 498 ps at FF against 500 ps at the base grade,
and 443 ps at SS and 442 ps at FF against 444 ps at grade 1125, and at the
leaf 496 and 498 ps and 439 and 441 ps. R7's mux output gives the same
figures, and its leaf 496 and 498 ps and 440 and 442 ps. With the interlock
removed, both netlists fail as expected at both grades, with a switch pulse
at both corners. At grade 1125 four runs on L27 also gave other errors (3 to
12 a run) and three on R7 (9 to 12 a run). The table gives the shortest
figures over the 20 steps.

.. list-table:: Rate switch on the routed netlists of L27 and R7
   :header-rows: 1

   * - netlist, grade
     - corner
     - mux output high / low (ps)
     - leaf high / low (ps)
     - switch pulse
     - steps failing
   * - L27, base (limit 500 ps)
     - SS
     - 499 / 500
     - 496 / 503
     - none
     - 20 of 20
   * - L27, base
     - FF
     - 501 / 498
     - 501 / 498
     - none
     - 20 of 20
   * - L27, 1125 (limit 444 ps)
     - SS
     - 443 / 443
     - 439 / 447
     - none
     - 20 of 20
   * - L27, 1125
     - FF
     - 444 / 442
     - 445 / 441
     - none
     - 20 of 20
   * - R7, base
     - SS
     - 499 / 500
     - 496 / 502
     - none
     - 20 of 20
   * - R7, base
     - FF
     - 500 / 498
     - 501 / 498
     - none
     - 20 of 20
   * - R7, 1125
     - SS
     - 443 / 444
     - 440 / 446
     - none
     - 20 of 20
   * - R7, 1125
     - FF
     - 444 / 442
     - 446 / 442
     - none
     - 20 of 20
   * - L27, interlock removed, base
     - SS
     - 499 / 70
     - 496 / 74
     - at 10 of 20 steps, down to 70 ps
     - 20 of 20
   * - L27, interlock removed, base
     - FF
     - 501 / 28
     - 501 / 27
     - at 10 of 20 steps, down to 27 ps
     - 20 of 20
   * - L27, interlock removed, 1125
     - SS
     - 443 / 29
     - 439 / 53
     - at 20 of 20 steps, down to 29 ps
     - 20 of 20
   * - L27, interlock removed, 1125
     - FF
     - 444 / 25
     - 445 / 24
     - at 20 of 20 steps, down to 24 ps
     - 20 of 20
   * - R7, interlock removed, base
     - SS
     - 499 / 50
     - 496 / 53
     - at 10 of 20 steps, down to 50 ps
     - 20 of 20
   * - R7, interlock removed, base
     - FF
     - 500 / 30
     - 501 / 29
     - at 10 of 20 steps, down to 29 ps
     - 20 of 20
   * - R7, interlock removed, 1125
     - SS
     - 443 / 27
     - 440 / 55
     - at 20 of 20 steps, down to 27 ps
     - 20 of 20
   * - R7, interlock removed, 1125
     - FF
     - 444 / 23
     - 445 / 22
     - at 20 of 20 steps, down to 22 ps
     - 20 of 20

In release 1.0 the rate mux's OR3x4 fell about 31 ps slower than it rose at
SS, because its falling output passes a three-high PMOS stack, and so
turned the 500 ps phases of ``clk_a`` into 533 ps high and 466 ps low
phases. Since release 1.1 the ``clk_a`` gate passes one two-input OR
alone, whose falling output passes a two-high stack. Release 1.1 placed
that stage by an ECO on L13's database, and release 1.2 has it in the RTL
(*Bistre-SC clock tree*, section Structure). The table gives the
structures that were built and simulated on the routed layout, L20, and
L27's tree of f buffers with the RVT ``clk_a`` gate and root buffer.

.. list-table:: Shortest phases over the 20 steps at the mux output and the leaf, base grade
   :header-rows: 1

   * - attempt
     - corner
     - mux output high / low (ps)
     - leaf high / low (ps)
     - switch pulse
     - rate A insertion at SS (ps)
   * - 1, OR3x4 (release 1.0)
     - SS
     - 533 / 466
     - 542 / 457
     - none
     - 333.8
   * - 1
     - FF
     - 515 / 483
     - 520 / 478
     - none
     -
   * - 2, OR2x6 SLVT with ``clk_a`` alone, OR2x2 SLVT for ``clk_b`` and
       ``clk_scan`` (release 1.1)
     - SS
     - 501 / 497
     - 507 / 491
     - none
     - 332.2
   * - 2
     - FF
     - 500 / 499
     - 504 / 495
     - none
     -
   * - 2 in the RTL (release 1.2, run L20)
     - SS
     - 501 / 498
     - 508 / 490
     - none
     - 320.0
   * - 2 in the RTL
     - FF
     - 500 / 499
     - 504 / 495
     - none
     -
   * - 3, an AND2x2 SLVT with both inputs on the ``clk_a`` gate ahead of
       the OR2x6 (trial)
     - SS
     - 501 / 498
     - 507 / 492
     - none
     - 350.2, over the limit
   * - 3
     - FF
     - 498 / 501
     - 501 / 497
     - none
     -
   * - 4, the tree of f buffers below SLVT BUFx12f roots, the ``clk_a``
       gate and ``clk_a``'s root buffer RVT (release 1.7, L27)
     - SS
     - 499 / 500
     - 496 / 503
     - none
     - 311.7
   * - 4
     - FF
     - 501 / 498
     - 501 / 498
     - none
     -

Attempt 3 puts an NMOS stack on the rising edge of ``clk_a`` to cancel the
OR's PMOS stack on the falling edge. It was built by an ECO on L13 with
one more cell and finished by the flow's final report. It over-corrects at
FF, because the two stacks do not scale alike between SS and FF, and its rate A
insertion at SS is over the limit of 350 ps, so it was not adopted. The
router's timer gives the mux output's fall arrival less its rise arrival as
501.42 ps at SS and 501.13 ps at FF for attempt 2 on L13, and 501.19 ps and
500.21 ps for attempt 3. The simulation rounds every annotated delay to
1 ps, and its phases lie up to 2 ps from these. Other structures were timed
at placement only, in sessions on L13's database without parasitics on the
new nets. NAND2 forms (an inverter or a NAND2 with joined inputs, then a
NAND2x2 driving the root wire) turned the error round, to high phases of
487 to 490 ps at SS, and added 15 to 22 ps of insertion, because a NAND2
drives the 40 um wire to the root buffer weakly. OR2 forms of every size
and flavour left the high phase 1 to 2 ps long at FF.

Attempt 4 reads the rise and fall delays of the SDF arc by arc along the
``clk_a`` path. The low phase less 500 ps is the sum of the rise delays less
the sum of the fall delays from the port, and the simulated phases lie
within 2 ps of that sum, because the simulator rounds every arc and the
edges of ``clk_a`` to 1 ps. On L25 the tree's BUFx16f, BUFx12 and BUFx8
cells fell later than they rose and added up to 7 ps to the high phase by
the leaf at SS. The f buffers, the RVT gate and ``clk_a``'s RVT root bring
both layouts back to release 1.5's figures or above. RVT BUFx16f at every
root did so as well on layout L26, but raised the scan shift insertion to
364.6 ps at SS, over the limit, so the other roots are SLVT (*L26, R6, L27
and R7* in *Bistre-SC runs*).

The limit lies in the testbench's clock and the library. ``clk_a`` has
exactly 500 ps phases, so both phases at the mux output are at least 500 ps
only if every delay from the ``clk_a`` port to the mux output has equal rise
and fall values after the simulator's rounding to 1 ps, at both corners.
Every arc on that path has a rise-fall difference of about 1 ps at FF and
up to 3 ps at SS that changes with load and slew, and the ratio of SS to FF
differs from arc to arc (about 3.7 on the port wire, 1 to 3 on the cells),
so no choice of cells makes both corners even to within a picosecond. The
check is left as it is, and the row stays in ``signoff/pending``.

Metastability, clock jitter and source duty-cycle error, supply noise, resets
and scan mode during a switch, and other leaves are not covered. The delays
through the SRAMs come from their abstract views and are estimates.
