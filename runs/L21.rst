L21: the layout closed at speed grade 1125
===========================================

L21 is release 1.2's flow with the flow's constraints at speed grade 1125
(``clk_a`` 888.9 ps, 26.7 ps of setup uncertainty), so synthesis and every
repair step aim at the grade's period, and the routed round's hold repair
also times rate A at the grade. It was built twice. L21a kept release 1.2's
RTL, and L21b has the register block's counters that carry from byte to
byte through registered flags (*T1*, section Causes).

Synthesis at the grade's period left the counters as a ripple through
20 OR stages, which repair then sped up with SLVT cells. Synthesis of L21a
reported its latest path from ``u_regs.bank_counter[227]`` to
``bank_counter[255]``, 31 ps short by its own estimate. With the new
counters the latest path of synthesis moved to the bank allocator
(``g_bank[0].u_bank.queue_head[2]`` to ``reserved[3]``), and no counter
path is among the 480 endpoints of rate A within 120 ps of failing on the
routed L21b.

Rate A at grade 1125, routed and extracted, at SS (``make path-classes``
with ``SLACK_MAX=120``)::

    endpoints below 120 ps: 480, worst 82.7 ps, total negative 0.0 ps
    class arbiter and credit loop    endpoints    81  worst    89.2 ps
    class counter                    endpoints    45  worst    93.1 ps  g_bank[3].u_bank.queue_head[2] -> u_arbiter.record_ptr[3]
    class crossbar                   endpoints   257  worst    82.7 ps
    class die port and handshake     endpoints    13  worst    88.9 ps  die5_valid -> g_port[5].u_ingress.ready_q
    class other (u_dirty)            endpoints    35  worst    84.4 ps

The counter class now holds the arbiter's record pointer alone. Rate B and
scan shift at the grade have no endpoint below 120 ps (worst 146.9 and
387.0 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - L20 (release 1.2)
     - L21a
     - L21b
   * - setup at grade 1125, rate A, SS, own report (ps)
     - -36.7
     - +73.3
     - +82.7
   * - setup at global route, grade 1125, rate A, SS, own report (ps)
     -
     - +65.8
     - +74.0
   * - design area, cells and SRAMs (um2)
     - 11,387
     - 11,405
     - 11,430
   * - placed cells
     - 37,448
     - 37,736
     - 37,546
   * - SLVT share
     - 3.3%
     -
     - 4.3%
   * - power at the base grade, sign-off (mW)
     - 86.03
     -
     - 86.28
   * - power at grade 1125, sign-off (mW)
     -
     -
     - 93.74
   * - worst drop VDD / VSS, base grade, L20's bumps
     - 1.965% / 1.09%
     -
     - 1.905% / 1.09%
   * - worst drop VDD / VSS, grade 1125, L20's bumps
     -
     -
     - 2.137% / 1.16% (fails)
   * - worst drop VDD / VSS, bump array moved 5 um, base / grade 1125
     -
     -
     - 1.45% / 1.55%, 1.63% / 1.64%

Sign-off's slack and electrical checks (``--only slack,electrical``) passed
on L21a at both grades. The drop and power figures of L21b come from
``--only power,ir`` runs of each configuration; they rest on the abstract
SRAM models and are estimates.

The drop
--------

At grade 1125 the workload draws 93.74 mW, 8.7% more than at the base
grade, and the worst VDD drop reached 2.137% at the record bank 2 RAM
(79.8, 150.7 um), beside the notch's west edge. ``scripts/drop_map.py``
shows the drop gathering along both edges of the notch, the west one
(x 72 to 84 um, y 96 to 168 um) at the record bank RAMs and the south one
(x 96 to 120 um, y 60 to 84 um) at the FIFO RAMs and their clock buffers.
No bump can stand over the notch, so the straps along its edges are fed
from one side only, and with the bump array centred on the outline the
nearest VDD bumps stood 29 um from the west edge and 30 um from the south
edge, against 8 and 10 um for VSS.

The flow's grid estimate (``flow/grid_estimate.tcl`` with sign-off's
instance power) showed where the resistance lies. Halving the resistance
of M8 and M9 lowered the worst VDD drop by 27%, and halving that of M5,
M6 or M7, or of every via, by 1 to 4%. M8 and M9 are already 1.92 um wide
at the 1 um wide-metal spacing (2 um is the widest allowed), and M7's
straps are 0.544 um, the widest width of the M7 width table. Wider M7
straps over the eight record bank and FIFO SRAMs, which the width table
does not allow, would have gained 2.6% by the estimate. The drop therefore
follows the distance from the bumps, and the bump array now stands 5 um
east and 5 um north of the centred checkerboard
(``scripts/power_sources.py``), which brings the nearest VDD bumps to 23 um
from the west edge and 25 um from the south edge and keeps all 12 bumps of
each rail. Offsets of 3 to 7 um in each direction were estimated, and
beyond 5 um VSS bumps fall off the outline or over the notch. The two rails
are now within 0.1 point of each other at both grades.
