L14: no full adder cells, a trial for the views check
=====================================================

The views check on L13 fails on one arc (*Bistre-SC integration notes*,
section Check of the views). The rising setup arc of ``die2_valid`` in the
SS timing models is 11.7 ps below flat timing, and its worst path passes
the CON to SN arc of a full adder (``FAx1``). That arc starts at an output
pin. Flat timing takes it, while the timing model writer leaves it out, and
the sign-off timer also drops such arcs when it reads the library (warning
STA-1212, "timing group from output port"). L13 holds 50 ``FAx1`` cells.

L14 is L13's sources with ``FAx1`` barred from synthesis and from every
repair step of the layout flow. It was built in the working copy after
release 1.0, with the cell added on the command line, not in a commit::

    make final views views-check BUILD=build/flow_l14 \
      DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* FAx1*'

Synthesis then maps the adders to other cells, and the views check passes in
every mode at SS and FF, with its worst difference at 5.7 ps (``die0_valid``
setup in scan shift) and under 1 ps in both rates. The whole sign-off ran on
L14 with a copy of the configuration that names L14's files
(``build/so_l14``). Every check passed but the record check, because setup
slack moved from the figures of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - L13
     - L14
   * - cells in the flat synthesis netlist, SRAMs left out
     - 31,507
     - 31,461
   * - placed standard cells
     - 40,498
     - 40,800
   * - global route overflow (tracks)
     - 28
     - 32
   * - setup WNS before the ECO, all modes (ps)
     - +82.3
     - +23.7
   * - sign-off setup, worst (ps)
     - +93.5
     - +35.8
   * - sign-off hold, worst (ps)
     - +14.4
     - +12.2
   * - sign-off drop, VDD and VSS
     - 1.93%, 1.10%
     - 1.91%, 1.10%
   * - insertion and skew, clock check at SS, rate A (ps)
     - 333.8, 31.1
     - 337.2, 36.0
   * - SLVT share
     - 5.8%
     - 2.3%
   * - views check, worst arc difference (ps)
     - 11.7 (fails)
     - 5.7 (passes)

L14 shows the cause and a fix of the views check's miss, but it gives up
58 ps of setup margin, well under L12's +65 ps, which the closure work was to
keep. It was therefore not taken into release 1.0, and the miss stays listed
in ``signoff/pending``. The next layout is to bar ``FAx1`` in the committed
flow and win the setup margin back. Why the setup margin fell so far was not
looked into, nor were the rate switch with layout delays and the scan shift
run on L14.

The cause was found during release 1.2 (*L15*): barring ``FAx1`` costs no
margin, since L14's worst paths had the same or better slack through
synthesis and after the clock tree. The repair after global routing aims at
0 ps and gives back what lies above it; L13 came into it at -2.2 ps and left
near +88 ps, while L14 came in at +5.0 ps and a buffering step took its
worst path from +47 to +8.7 ps.

Later measurement on L13 (*ECO1* and *Bistre-SC integration notes*, section
Full adders in release 1.0) showed that the sign-off timer warns with
STA-1212 but still builds the adders' CON to SN arcs and times paths
through them. The arc is missing from the timing models alone.
