# Bistre-SC

Bistre-SC is the socket snoop combiner of a chiplet server's I/O die. It
merges the partial snoop responses of eight compute dies into one summary
for each snoop and sends the summary, with any dirty line, to the global
home. It is one flat ASAP7 block, `bistre_sc`, with four record banks,
a dirty-line buffer and a two-clock egress FIFO in twelve SRAMs. Its core
runs at rate A or at 750 MHz (rate B), with the egress on a 1.125 GHz link
clock and a scan shift mode, all on one L-shaped layout. One layout is
signed off at two speed grades: the base grade, with rate A at 1.0 GHz,
and grade 1125, with rate A at 1.125 GHz.

## Status

Release 1.3 is commit `0725ef4`, layout L23. It adds speed grade 1125 on
the same layout as the base grade, 385 spare cells for a later metal-only
change, register counters that carry from byte to byte through registered
flags, and a supply bump array set 5 um off the outline's centre (*L21* to
*L23* in *Bistre-SC runs*). A clean `make signoff SIGNOFF_FLAGS=--release`
of commit `0725ef4` rebuilt L23 from the RTL, and the sign-off command gave
**SIGNOFF PASS** on both configurations, `signoff/bistre_sc.toml` (base
grade) and `signoff/bistre_sc_g1125.toml` (grade 1125), in all three modes
(rate_a, rate_b, scan_shift) with the release bars. The release record is
*Release 1.3* in *Bistre-SC runs*.

Earlier releases carry no tags; they are named by commit:

- Release 1.2 is commit `2e6acf8`, layout L20 (`make final` there; `make
  signoff` there signs it off on `signoff/bistre_sc.toml`).
- Release 1.1 is commit `bf8dc9e`, an ECO on release 1.0's routed
  database (`make final` for layout L13, then `make eco1`).
- Release 1.0 is commit `3d119c5`, layout L13 (`make final` there).

The design is nevertheless **not signed off**, because one of the project's
own checks misses its target at both grades. It stands in
`signoff/pending` under a key of the project's own:

| item | figure | cause |
|---|---|---|
| `rate_switch_layout` | `clk_core` low phase at the rate mux output in steady rate A 498 ps at SS and FF against 500 ps (base grade), 442 ps at SS and FF against 444 ps (grade 1125); 495 ps and 439 ps at the leaf | `clk_a` has phases of exactly half its period, so every delay from the port to the mux output would need equal rise and fall values to 1 ps at both corners; three structures of the mux stage missed, and the tree lengthens the high phase by another 3 ps by the leaf |

The frozen outline is a bounding box of 168.048 x 168.480 um (28,313 um2)
with the north-east notch of 84.024 x 84.240 um taken out, which leaves an
L of 21,235 um2.

The figures below come from the clean run of commit `0725ef4` on L23,
unless the run column names another. Layout, timing, drop and power
figures rest on the abstract SRAM models, so they are estimates.

| target | limit | base grade | grade 1125 | run |
|---|---|---|---|---|
| rate A period, `clk_a` and `clk_core` | | 1.0 ns | 0.8889 ns | |
| setup, three modes, SS/TT/FF with OCV | met | +82.9 ps (egress credit on `clk_xs`); `clk_core` in rate A +170.0 ps | +82.9 ps; `clk_core` in rate A +83.3 ps | sign-off slack, L23 |
| hold, three modes, FF | met | +3.9 ps (scan shift) | +3.9 ps | sign-off slack, L23 |
| setup margin at the base grade (release goal) | at least +50 ps | +82.9 ps | | sign-off goals, L23 |
| cell area, wire length (release goals) | at most 6,728.9 um2, 354,089 um | 6,518.0 um2, 339,967 um | the same layout | sign-off goals, L23 |
| power (release goal at the base grade) | at most 88.61 mW | 86.17 mW | 93.63 mW | sign-off power, L23 |
| static IR drop per rail | at most 2% | VDD 1.45%, VSS 1.54% | VDD 1.63%, VSS 1.64% | sign-off ir, L23 |
| slew, capacitance, fanout | met | met | met | sign-off electrical, L23 |
| DRC, LVS, routing | clean | clean (DRC deck on 58 of the 289 windows) | the same layout | sign-off, L23 |
| skew in every domain and mode | at most 80 ps | 42.0 ps by sign-off, 48.5 ps at most by the clock check (scan shift, SS) | the same tree | sign-off clocks, `make check-clocks`, L23 |
| insertion delay through the mux | at most 350 ps (plan 320) | 343.2 ps at most (scan shift, SS) | the same tree | `make check-clocks`, L23 |
| SLVT share of cells | at most 25% | 3.9% | the same layout | `make check-slvt`, L23 |
| spare cells | about 1% of the placed cells | 385 gates and flops (1.0%) with 110 tie cells, in 55 clusters | | `make layout-figures`, L23 |
| last partial to the egress FIFO, no contention | at most 9 core cycles | 6 cycles (7 from a line's last beat) | the same cycles | `make latency-figure`, testbench on the RTL |
| partials and summaries per 1000 cycles (workload) | at least 4000 and 1000 | 4000 and 1000 | 4000 and 1000 | bench `+test=workload`, sign-off bench |
| rate switch on the RTL, shortest `clk_core` phase | at least 500 ps | 500 ps | | `rate-switch`, RTL |
| rate switch on the routed netlist, shortest phase | half the rate A period | 498 ps (open) | 442 ps against 444 ps (open) | `rate-switch-layout`, L23 |
| hand-off timing models against flat timing | within 10 ps | 4.94 ps | 4.94 ps | `views-check`, L23 |
| placed and routed netlist against the RTL | equivalent | equivalent | | sign-off equiv, L23 |
| line and branch coverage | 90% | 96.4% and 96.4% (release 1.2: 98.8% and 99.1%; the counters' upper bytes are never reached) | | sign-off coverage |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | | sign-off mutants |
| scan shift through all 16 chains | pass | pass | | scan shift check, L23 |
| placed cells | about 40,500 (plan 48,000, corrected) | 38,320 | | `make layout-figures`, L23 |
| outline | at most 28,313 um2 | 28,313 um2 | | sign-off goals, L23 |

What the grade and the spares cost, against release 1.2 (cell area by
origin from `make layout-figures` on each build, *L23* in *Bistre-SC
runs*):

| change | runs | cell area |
|---|---|---|
| synthesis and repair at grade 1125's period | L20 to L21a | +21.9 um2 |
| counters that carry through registered flags | L21a to L21b | +27.8 um2 |
| spare cells and the layout they moved | L21b to L22 | +59.4 um2 (48.1 um2 the spares) |
| routed round over every mode | L22 to L23 | +0.4 um2 |
| release 1.3 against release 1.2 | L20 to L23 | +109.5 um2 (1.7%), +0.15 mW, +2,739 um of wire |

Builds differ by placement alone by amounts of the order of each step, so
the steps are approximate.

Weaknesses that stand, besides the pending item:

- Hold at sign-off is +3.9 ps in scan shift at FF (release 1.2: +6.7 ps).
  The routed round stops at its 5 ps margin and reached +2.0 ps on one SI
  pin.
- Two control mutants in the counters' upper bytes survive the locked
  testbench, which never counts past 255. The counter proof (`make
  counter-proof`) covers those bytes for every value.
- The chip's bump map must give the block the bump alignment of
  *Bistre-SC floorplan*, section Power grid; with the array centred on the
  outline, grade 1125 drops 2.137% on VDD.
- Each die input still has one delay cell at its port.
- The equivalence check in `make check` holds `scan_en` at 0, so shift
  paths are checked by the scan shift simulation alone. Capture and
  at-speed test are not checked.

Flat timing across a hierarchy does not apply, because the block is one
flat level.

![routed layout of release 1.3](doc/images/layout.png)

The picture shows L23's routed DEF (`make routed-image`, clean build of
commit `0725ef4`): ingress blue, crossbar orange, record banks green,
dirty buffer purple, egress red, registers yellow, clocks and resets teal,
SRAMs dark grey, wires light grey.

## Building and testing

The required tool is the installed sign-off command, `signoff`, which judges
the design. The synthesis, layout, simulation and equivalence tools, their
versions and the steps that each one runs are listed in
[tools/README.rst](tools/README.rst). The counter proof uses SymbiYosys
with Yices.

The test command is

    make check

It runs the reference-model tests, the counter proof and its bad input,
sign-off's function checks (lock, design, bench, coverage, mutants), the
unit benches, the four-state reset check, the flow through global placement
with its gate checks, the equivalence check of the placed netlist with its
scan ports against the RTL and its bad input, the early sign-off run on the
placed layout, the floorplan check with its chain order check, and the
project's own checks with a bad input for each, and the random-start,
mutant and latency runs of the testbench. It took 19 minutes on 8 cores
from a clean checkout of commit `0725ef4`, beside a sign-off run.

Other targets: `make final` builds layout L23 and its GDS. `make views`
builds the hand-off views of both grades from L23's database (GDS, LEF,
Liberty for each mode at SS, TT and FF, netlists with and without physical
cells, SPEF, SDC), and `make views-check` holds them to the layout. `make
signoff` rebuilds from a clean checkout, runs the whole sign-off of both
grades side by side on L23 and then the own checks on its database, the
rate switch with the layout's delays at both grades, the views check, the
layout figures and the hold slack at the die inputs among them (104
minutes for commit `0725ef4`, of which 3 for the layout and 58 for the two
sign-off runs; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`,
`--release` applies the release bars). `make path-classes` groups the failing setup endpoints
by class at a grade's constraints, `make layout-figures` counts the placed
cells and their area by origin, the spare, hold and tie cells and the
scan-in wire of the routed DEF, `make die-input-hold` reports the hold
slack at the die inputs at FF in each mode, `make grid-estimate` the
flow's static drop estimate, `make power-sources` writes the supply
sources, `make routed-image` the layout picture, and `make model` the
protocol models, which need the `rumur` package. A stage is redone when the
content of one of its inputs changes, not its date.

## Documents

- `doc/specification.rst`: the design, its pipeline, clocking and speed
  grades, resets, scan, grid and size
- `doc/interface.rst`: ports, formats, registers and protocol rules
- `doc/integration.rst`: notes for chip integration at both grades
- `doc/design_review.rst`: the review findings and what covers each
- `doc/floorplan.rst`, `doc/clock_tree.rst`, `doc/constraints.rst`,
  `doc/checks.rst`, `doc/protocol_model.rst`
- `runs/`: the layout runs and their records, and the release records
