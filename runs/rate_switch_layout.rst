Rate switch on layout L12 with the layout's delays
==================================================

The rate switch of ``clk_core`` was simulated on the routed netlist of layout
L12 (commit 329f4c3) with the delays of the layout, at SS and FF, through one
switch from rate A to rate B and back, under traffic on all eight die ports. The phase of
``clk_b`` against ``clk_a`` was stepped from 0 to 950 ps in 20 steps of 50 ps.
Every high and low phase was measured at the rate mux output
(``u_rate_mux.u_or/Y``) and at one leaf of the core tree, the clock pin of the
rate sequencer's ``sel_b`` register. The check is described in *Bistre-SC
project checks*, section Rate switch on the routed layout.

The switch itself makes no short phase. In all 40 runs the shortest phase
inside the exchange equals the shortest phase of the same level outside it,
to within 1 ps, and every summary was delivered once with the scoreboard of the
top-level testbench clean (571 to 580 summaries a run, valid on 89% of the port
cycles, 3.4 transfers a cycle).

The check fails all the same, at every step of both corners, because the low
phase of ``clk_core`` is under 500 ps in steady rate A. ``clk_a`` has 500 ps
phases at the port, and the OR3x4 of the rate mux falls about 31 ps slower
than it rises at SS (SDF arcs A to Y of 32.0 ps rising and 63.4 ps falling),
which moves 31 ps from the low phase to the high phase. The port wire, the
root buffer and the clock gate add less than 1 ps, and the core tree another
11 to 12 ps by the leaf. High phases are 514 ps or longer everywhere. Duty-cycle
distortion of this size is present in any gate-level clock path, so a 500 ps
limit on both phases of a 1.0 GHz clock with 500 ps phases cannot be met
exactly. The limit is left as it stands, and the miss is listed.

.. list-table::
   :header-rows: 1

   * - netlist and corner
     - mux output high / low (ps)
     - leaf high / low (ps)
     - shortest phase made by the switch (ps)
     - steps failing
   * - routed, SS
     - 531 / 467
     - 543 / 456
     - none
     - 20 of 20 (low phase, steady rate A)
   * - routed, FF
     - 514 / 484
     - 519 / 479
     - none
     - 20 of 20 (low phase, steady rate A)
   * - interlock removed, SS
     - 531 / 40
     - 543 / 79
     - 40, at 9 of 20 steps
     - 20 of 20
   * - interlock removed, FF
     - 514 / 30
     - 519 / 25
     - 25, at 10 of 20 steps
     - 20 of 20

The table gives the shortest figure over all steps. The mutant netlist ties
the ``!b_on`` input of the cell that feeds ``u_rate_mux.a_meta`` to 1, the
netlist form of the RTL mutant of ``rate-switch-bad``. On the switch back to
rate A it opens the ``clk_a`` gate while the last ``clk_b`` pulse is still
passing. The low phase between the two pulses shrinks by 50 ps for each 50 ps
step of the phase until the pulses merge. At FF and a phase of 400 ps the
25 ps low phase also lost three summaries. At SS and 450 ps the 40 ps low
phase at the mux output is smoothed out by the core tree, and the leaf's
shortest low phase in that run is 363 ps, so the mux output is the point that
sees the shortest pulse. Lines from the runs::

    PHASES ss 300 mux_output: steady high 531 low 467 exchange high 532 low 468 edges 2201
    TRAFFIC ss 300: valid on 89% of port cycles, 3.40 transfers a cycle
    SWITCH PULSE ss 450: mux output low phase of 40 ps at 887.604 ns, shortest outside the exchange 467 ps
    SWITCH PULSE ff 400: leaf clock low phase of 25 ps at 884.202 ns, shortest outside the exchange 479 ps
    ERROR at 6165.000 ns: 3 snoops never completed

At SS the block's readies settle up to 519 ps after the rising edge of the
fabric clock, later than the falling edge at which the die drivers of the
top-level testbench sample them. A first run that sampled there lost 15
summaries and corrupted one line. The dies and the home therefore act on
copies of their clocks delayed by 200 ps. The readies still settle within
their 450 ps output budget.

Not covered: metastability (timing checks are off, so a synchronizer takes
the value that its D pin holds at the edge), jitter and duty-cycle error of
the clock sources, supply noise, a reset or scan mode during a switch, and
leaves other than the one named. The SRAMs are timed by the arcs of their
abstract Liberty views, so the delays through them are estimates.
