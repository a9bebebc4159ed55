Bistre-SC timing constraints
============================

Bistre-SC is timed in three modes on one layout: rate A, rate B and scan
shift. Each mode has its own entry file in ``constraints/``, which sources
the parts shared by all modes. A fourth entry file drives synthesis,
placement, clock tree synthesis and repair. Times are in ps and loads in fF,
the units of the ASAP7 libraries. The clock structure is described in
*Bistre-SC specification*, section Clocking, and the ports in *Bistre-SC
interface*, section Ports.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rate_a.sdc``, ``rate_b.sdc``, ``scan_shift.sdc``
     - entry file of each mode: case analysis, rate mux arcs, ``clk_core``,
       port budgets and the rate mux crossings of that mode
   * - ``flow.sdc``
     - entry file of the layout flow
   * - ``clocks.sdc``
     - the four port clocks and their uncertainty
   * - ``environment.sdc``
     - propagated clocks after the tree, port driver and load, derates
   * - ``core_ports.sdc``
     - die ports and clock-controller handshake, on the core clock
   * - ``egress_ports.sdc``
     - egress ports on ``clk_xs``
   * - ``resets.sdc``
     - asynchronous reset inputs
   * - ``scan_ports.sdc``
     - scan ports in the rate modes
   * - ``egress_crossings.sdc``
     - egress FIFO crossings between the core clock and ``clk_xs``
   * - ``grade_base.sdc``, ``grade_1125.sdc``
     - rate A's period and setup uncertainty at each speed grade
   * - ``rate_a_g1125.sdc``, ``rate_b_g1125.sdc``, ``scan_shift_g1125.sdc``
     - entry file of each mode at speed grade 1125

The entry files locate their parts through ``info script``, so they can be
read from any folder. The crossing list for sign-off is in
``signoff/timing.toml``, and the mode list of each speed grade in its
sign-off configuration (``signoff/bistre_sc.toml``,
``signoff/bistre_sc_g1125.toml``).

Speed grades
------------

``clocks.sdc`` sources the grade file that ``speed_grade`` names, and the
base grade's file where it is unset. A grade file sets ``rate_a_period``
and ``rate_a_setup_uncertainty``, which give ``clk_a``, ``clk_core`` in
rate A and the core period of ``core_ports.sdc`` and ``scan_ports.sdc``, so
the die ports, the handshake and the core scan ports keep their shares of
the period. Each ``MODE_g1125.sdc`` sets ``speed_grade`` to 1125, sources
the mode's entry file and unsets it again, so a later base file in the same
session gets the base grade.

.. list-table::
   :header-rows: 1

   * - figure
     - base grade
     - grade 1125
   * - ``clk_a`` period and setup uncertainty
     - 1000.0, 30.0
     - 888.9, 26.7
   * - die ports in rate A (45%)
     - 450.0
     - 400.005
   * - clock-controller handshake in rate A (50%)
     - 500.0
     - 444.45
   * - core scan ports in rate A (40%)
     - 400.0
     - 355.56

Rate B, ``clk_xs``, ``clk_scan`` and the egress budgets are the same at
both grades. ``flow.sdc`` sets grade 1125, so the layout is closed at the
faster grade.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk_a``
     - port ``clk_a``
     - 1000.0 (888.9 at grade 1125)
     - 30.0 (26.7)
     - 8.0
   * - ``clk_b``
     - port ``clk_b``
     - 1333.3
     - 40.0
     - 8.0
   * - ``clk_xs``
     - port ``clk_xs``
     - 888.9
     - 26.7
     - 8.0
   * - ``clk_scan``
     - port ``clk_scan``
     - 10000.0
     - 300.0
     - 8.0
   * - ``clk_core``
     - ``u_rate_mux.u_or/Y``, rate modes only
     - that of its master
     - that of its master
     - 8.0

The four port clocks exist in every mode. ``clk_core`` is a combinational
generated clock of ``clk_a`` in rate A and of ``clk_b`` in rate B, so its
source latency is traced through the open rate gate only. In scan shift no clock is
created on the mux output and ``clk_scan`` reaches both trees through the
scan gates. Once ``::clock_tree_built`` is set, every clock is propagated.

Modes
-----

The rate mux enables come through flops, so case analysis on ``scan_mode``
can't close any gate. Each mode therefore cuts the ``CLK`` to ``GCLK`` arc of
every gate that is off in that mode, which leaves exactly one clock on each
tree.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - gates cut
     - core tree
     - ``clk_xs`` tree
   * - ``rate_a``
     - ``scan_mode`` 0, ``scan_en`` 0
     - ``u_gate_b``, ``u_gate_scan``, ``u_gate_xs_scan``
     - ``clk_core`` of ``clk_a``
     - ``clk_xs``
   * - ``rate_b``
     - ``scan_mode`` 0, ``scan_en`` 0
     - ``u_gate_a``, ``u_gate_scan``, ``u_gate_xs_scan``
     - ``clk_core`` of ``clk_b``
     - ``clk_xs``
   * - ``scan_shift``
     - ``scan_mode`` 1, ``scan_en`` 1
     - ``u_gate_a``, ``u_gate_b``, ``u_gate_xs``
     - ``clk_scan``
     - ``clk_scan``

In scan shift the 32 skid-slot clock gates of the die ports
(``g_port[*].u_ingress.g_slot[*].u_slot_gate``) have ``scan_en`` on their
test enable, and they clock the 8 x 4 x 130 slot flops. The rate mux's gates
have their test enable tied low. OpenSTA passes no rising edge through a
clock gate whose test enable is held at 1 by case analysis, so a plain
OpenSTA session on ``scan_shift.sdc`` reports no path to the slot flops.
Sign-off times them. The layout flow
reads ``flow.sdc``, which leaves ``scan_en`` free for this reason too.

Port budgets
------------

Port delays count from the mean clock arrival at the registers, through
``at_mean_arrival`` of the sign-off command's SDC procedures, which gives ``-clock`` alone
before the tree and adds a ``-reference_pin`` after it. Every ``-min`` delay
is 0. The ``-max`` delays follow the specification's limits.

.. list-table::
   :header-rows: 1

   * - ports
     - ``rate_a``
     - ``rate_b``
     - ``scan_shift``
   * - ``dieN_valid``, ``dieN_data``, ``dieN_ready``, ``die_reset``
     - 450.0 on ``clk_core``
     - 45% of 1333.3 on ``clk_core``
     - 4000.0 on ``clk_scan``
   * - ``ccu_rate_req``, ``ccu_fabric_rate``, ``ccu_rate_ack``
     - 500.0 on ``clk_core``
     - 50% of 1333.3 on ``clk_core``
     - 4000.0 on ``clk_scan``
   * - ``egr_valid``, ``egr_data``, ``egr_reset``
     - 400.0 on ``clk_xs``
     - 400.0 on ``clk_xs``
     - 4000.0 on ``clk_scan``
   * - ``egr_credit``
     - 450.0 on ``clk_xs``
     - 450.0 on ``clk_xs``
     - 4000.0 on ``clk_scan``
   * - ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
     - 400.0 on ``clk_core``
     - 40% of 1333.3 on ``clk_core``
     - 4000.0 on ``clk_scan``
   * - ``scan_in[15]``, ``scan_out[15]``
     - 355.56 (40% of 888.9) on ``clk_xs``
     - 355.56 on ``clk_xs``
     - 4000.0 on ``clk_scan``
   * - ``rst_core_n``, ``rst_xs_n``
     - bounded, no clock
     - bounded, no clock
     - bounded, no clock

In the rate modes 15 of the 16 chains are clocked by ``clk_core``, so their
scan ports are timed on it at 40% of its period. The ports of chain 15, on
the ``clk_xs`` tree, are timed on ``clk_xs`` at 40% of its period
(``constraints/scan_ports.sdc``). ``scan_mode`` and
``scan_en`` are held by case analysis in every sign-off mode and carry no
delay. Every input, clocks included, is driven by
``BUFx4_ASAP7_75t_R``, and every output drives 5 fF.

The hold check at the die data inputs is set by the terms below, shown for
``die3_data[17]`` in rate A at FF in release 1.1 (ECO1). The input delay
counts from the early arrival at a port register's clock pin, 152.7 ps,
the reference pin whose midway arrival (165.6 ps) is the mean. The
capture clock arrives late, at 177.2 ps. The 24.5 ps between them is
almost all the 5% derate of the two clock paths (12.85 and 12.36 ps), of
which 10.6 ps lies on the trunk that both share, because no pessimism
removal applies to an input delay's reference pin. With the 8 ps hold
uncertainty and a hold time of 7.0 ps, the path from the port to the
register must take 39.5 ps. The port and a BUFx2 input buffer gave
13.1 ps, and without hold cells every one of the 1,024 data inputs failed
hold by about 27 to 30 ps. Earlier clocks at the port registers don't
help, because the reference is their own mean arrival, and lower insertion
trims only the derate, by about 2.5 ps for 25 ps less. The layout therefore
makes each data input's buffer a delay cell after the tree (*Bistre-SC
specification*, section Timing repair).

Derates
-------

Cells and nets take a 5% derate, early and late. The three SRAM macros
(``fakeram_256x64``, ``fakeregfile_128x64``, ``fakeregfile_64x64``) have a
typical view only and take 10% on their cell delays, set on their library
cells.

Crossings
---------

Every crossing passes a two-flop synchronizer and is bounded with
``set_max_delay -ignore_clock_latency`` together with ``set_false_path
-hold``, between the launching and the capturing clock. No clock groups or
full false paths are used in the sign-off modes. A path between unrelated
clocks that these bounds don't name is timed as a synchronous path, so an
unplanned crossing shows up as a timing failure.

The bound is 800 ps on every crossing and reset input, and
``signoff/timing.toml`` holds it as ``max_delay_ns``. It is below the
shortest period, 888.9 ps of ``clk_xs``, so the bits of a Gray pointer
arrive within one period of the receiving clock, which then sees either the
old or the new pointer. The single-bit enables and reset releases need only
settle within one receiving cycle, and take the same bound.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - modes
     - what crosses
   * - ``clk_b``
     - ``clk_a``, ``clk_core``
     - ``rate_a``
     - ``b_on`` into the ``clk_a`` enable flops and the rate sequencer's
       synchronizer
   * - ``clk_a``, ``clk_core``
     - ``clk_b``
     - ``rate_a``
     - ``a_on`` and ``sel_b`` into the ``clk_b`` enable flops
   * - ``clk_a``
     - ``clk_b``, ``clk_core``
     - ``rate_b``
     - ``a_on`` into the ``clk_b`` enable flops and the rate sequencer's
       synchronizer
   * - ``clk_b``, ``clk_core``
     - ``clk_a``
     - ``rate_b``
     - ``b_on`` and ``sel_b`` into the ``clk_a`` enable flops
   * - ``clk_a``, ``clk_b``
     - ``clk_scan``
     - ``scan_shift``
     - ``a_on`` and ``b_on`` into the rate sequencer's synchronizer, while
       ``scan_mode`` holds the enable flops' inputs low
   * - ``clk_core``
     - ``clk_xs``
     - rate modes
     - Gray write pointer, and the read-side reset request into the
       ``clk_xs`` reset synchronizer
   * - ``clk_xs``
     - ``clk_core``
     - rate modes
     - Gray read pointer
   * - ``rst_core_n``, ``rst_xs_n``
     - every domain
     - all
     - asynchronous assertion, release through each domain's reset
       synchronizer

In rate A ``clk_core`` is derived from ``clk_a``, so ``a_on`` into the rate
sequencer and ``sel_b`` into the ``clk_a`` enable are timed as synchronous
paths there. Rate B mirrors this. In scan shift the egress pointers run on
``clk_scan`` on both sides and are timed as synchronous paths, with hold
checked between the two trees. No multicycle path is used.

Disabled arcs and clocks on inner pins
--------------------------------------

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_disable_timing`` on the gates listed under Modes
     - all
     - the gate is off in that mode, but its enable comes through flops
       that case analysis can't follow
   * - ``create_generated_clock clk_core`` on ``u_rate_mux.u_or/Y``
     - rate modes
     - names the core domain and measures its port budgets from the core
       tree's registers alone
   * - ``set_clock_groups -physically_exclusive`` of the functional clocks
       and ``clk_scan``
     - flow only
     - the shift clock shares both trees with the functional clocks and
       never runs with them

Layout flow
-----------

``flow.sdc`` times rate A at grade 1125, the tightest mode, together with
scan shift.
It differs from ``rate_a.sdc`` in these ways:

* ``scan_en`` is left free, with a 4000 ps input delay on ``clk_scan``, so
  that shift paths are timed and repaired. ``scan_in`` and ``scan_out`` are
  timed on ``clk_scan`` as in scan shift.
* The scan gates stay open and no clock is created on the mux output,
  because OpenSTA stops every other clock at a generated clock's pin.
  ``clk_a`` and ``clk_scan`` then both reach the core tree, and ``clk_xs``
  and ``clk_scan`` the ``clk_xs`` tree. A physically exclusive clock group
  keeps ``clk_scan`` apart from the functional clocks. Every register
  therefore has two clocks, which ``check_setup`` reports, as intended.
* The die and handshake ports are timed on ``clk_a``.
* No generated clock is created, so the tree builder never meets two of
  them on the mux output, which stops it.

``clk_b``'s gate is cut, since rate B shares every cell below the mux with
rate A at a longer period. The flow must source ``flow.sdc`` again after
clock tree synthesis, with ``::clock_tree_built`` set to 1 and before timing
repair, so that the port budgets take their reference pins from the built
tree.

The derivative Bistre-SC-R (*Bistre-SC floorplan*, section Bistre-SC-R) is
timed and laid out with these files unchanged. No constraint names a
coordinate, an edge or the notch, and each port budget counts from the mean
clock arrival of the built tree (section Port budgets) rather than from a
fixed latency, so the rectangle needed no change. The same mode files serve both grades of both layouts.

Checks
------

The constraints were checked with the sign-off command's early run on a
netlist synthesized from the RTL, in all three modes. The checks ``sdc``,
``constrained`` and ``exceptions`` passed. The early run does not judge
slack, clock latencies or reference pins, which wait for a placed and
routed database. The same early run on a placed layout from the flow also
passed, taps included. Synthesis and the router read ``flow.sdc`` without
warnings.

The sign-off crossing check accepts every entry of ``signoff/timing.toml``
and passes on the routed netlists of both layouts.
