# Bistre-SC

Bistre-SC is the socket snoop combiner of a chiplet server's I/O die. It
merges the partial snoop responses of eight compute dies into one summary
for each snoop and sends the summary, with any dirty line, to the global
home. It is one flat ASAP7 block, `bistre_sc`, with four record banks,
a dirty-line buffer and a two-clock egress FIFO in twelve SRAMs, running at
1.0 GHz (rate A) or 750 MHz (rate B), with the egress on a 1.125 GHz link
clock and a scan shift mode, all on one L-shaped layout.

## Status

Release 1.2 is commit `2e6acf8`, layout L20, built again from the RTL with
release 1.1's fixes in the sources: the rate mux wrapper's combining stage
(the `clk_a` gate alone on an SLVT output OR, the `clk_b` and `clk_scan`
gates joined ahead of it), and no `FAx1` cell in synthesis or in any repair
step. Scan chains are stitched after global placement and ordered again
after the clock tree, delay cells stand at the die inputs, and tie cells
are shared, so the layout has 3,151 fewer placed cells than release 1.1
(*L20* in *Bistre-SC runs*). A clean `make signoff SIGNOFF_FLAGS=--release` of commit
`2e6acf8` rebuilt L20 from the RTL, and the sign-off command gave
**SIGNOFF PASS** in all three modes (rate_a, rate_b, scan_shift) with the
release bars, 28 checks passed. The release record is *Release 1.2* in
*Bistre-SC runs*.

Earlier releases carry no tags; they are named by commit:

- Release 1.1 is commit `bf8dc9e`, an ECO on release 1.0's routed
  database. To build it, check out `bf8dc9e` and run `make final` (layout
  L13) and `make eco1` (the ECO); `make signoff` there rebuilds both and
  signs them off on `signoff/bistre_sc.toml` and
  `signoff/bistre_sc_eco1.toml`. `make final eco1` in a clean checkout of
  `bf8dc9e`, run beside release 1.2's clean run, gave the final DEFs of
  release 1.1's record (*Release 1.2* in *Bistre-SC runs*).
- Release 1.0 is commit `3d119c5`, layout L13 (`make final` there).

The design is nevertheless **not signed off**, because one of the project's
own checks misses its target. It stands in `signoff/pending` under a key of
the project's own:

| item | figure | cause |
|---|---|---|
| `rate_switch_layout` | `clk_core` low phase at the rate mux output 498 ps at SS and 499 ps at FF in steady rate A, against 500 ps (release 1.1: 497 and 499 ps); 490 and 495 ps at the leaf | `clk_a` has exactly 500 ps phases, so every delay from the port to the mux output would need equal rise and fall values to 1 ps at both corners; three structures of the mux stage missed, and the tree lengthens the high phase by another 4 to 8 ps by the leaf |

The frozen outline is a bounding box of 168.048 x 168.480 um (28,313 um2)
with the north-east notch of 84.024 x 84.240 um taken out, which leaves an
L of 21,235 um2.

The figures below come from the clean run of commit `2e6acf8` on L20,
unless the run column names another. Layout, timing, drop and power
figures rest on the abstract SRAM models, so they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup and hold, three modes, SS/TT/FF with OCV | met | setup +75.6 ps (rate A, SS), hold +6.7 ps (scan shift, FF) | sign-off slack, L20 |
| setup margin for a later speed grade (release goal) | at least +50 ps | +75.6 ps | sign-off goals, L20 |
| cell area, wire length, power (release goals) | at most 6,472.6 um2, 340,600 um, 86.89 mW | 6,408.5 um2, 337,228 um, 86.03 mW | sign-off goals, L20 |
| slew, capacitance, fanout | met | met | sign-off electrical, L20 |
| DRC, LVS, routing | clean | clean (DRC deck on 58 of the 289 windows) | sign-off, L20 |
| static IR drop per rail | at most 2% | VDD 1.965%, VSS 1.09% | sign-off ir, L20 |
| skew in every domain and mode | at most 80 ps | 27.6 ps (`clk_core`, rates A and B), 36.7 ps (scan shift), 10.6 ps (`clk_xs`) | clock check, L20 |
| insertion delay through the mux | at most 350 ps (plan 320) | 320.0 ps (rate A), 332.4 ps (rate B), 339.8 ps (scan shift) | clock check, L20 |
| SLVT share of cells | at most 25% | 3.3% | SLVT check, L20 |
| last partial to the egress FIFO, no contention | at most 9 core cycles | 6 cycles (7 from a line's last beat) | `make latency-figure`, testbench on the RTL |
| partials per 1000 cycles (workload) | at least 4000 | 4000 | bench `+test=workload`, sign-off bench, L20 |
| summaries per 1000 cycles (workload) | at least 1000 | 1000 | bench `+test=workload`, sign-off bench, L20 |
| rate switch on the RTL, shortest `clk_core` phase | at least 500 ps | 500 ps | `rate-switch`, RTL |
| rate switch on the routed netlist, shortest phase | at least 500 ps | 498 ps low, steady rate A, at the mux output; 490 ps at the leaf (open) | `rate-switch-layout`, L20 |
| hand-off timing models against flat timing | within 10 ps | 4.60 ps | `views-check`, L20 |
| placed and routed netlist against the RTL | equivalent | equivalent | sign-off equiv, L20 |
| line and branch coverage | 90% | 98.8% and 99.1% | sign-off coverage, L20 |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off mutants, L20 |
| scan shift through all 16 chains | pass | pass | scan shift check, L20 |
| no unknown control output after reset, rate B | pass | pass | four-state reset check, `make check` |
| placed cells | about 40,500 (plan 48,000, corrected) | 37,448 | `make layout-figures`, L20 |
| outline | at most 28,313 um2 | 28,313 um2 | sign-off goals, L20 |

What release 1.2 set out to recover, against release 1.1 (ECO1), with the
project's own reports on each routed DEF (`make layout-figures`,
`make die-input-hold`):

| figure | release 1.1 | release 1.2 | aim |
|---|---|---|---|
| placed cells | 40,599 | 37,448 | |
| hold cells | 4,507 | 1,949 | at most 2,250: met |
| tie cells | 615 | 88 | shared where one served one pin |
| routed wire into the scan-in pins | 78,279 um | 60,494 um | at most 39,140 um: missed |
| hold slack at the die inputs, rate A at FF, least and median | +19.9 ps, +27.6 ps | +8.0 ps, +25.9 ps | hold met in every mode: met |

Release 1.1's chains kept instance-name order because its stitch ran in
the hook of the placement without pins, which the flow skips when every
pin is already placed, so the stitch sorted flops that had no place yet.
The scan-in aim is still missed, because those chains were local already:
they were in the netlist during global placement, which drew each chain's
flops together (1.28 to 2.25 times a nearest-neighbour tour of their
flops), and most of the routed length into a scan-in pin is the driving
flop's functional output net, which the scan path shares (*L15* and *L20*
in *Bistre-SC runs*).

Weaknesses that stand, besides the pending item:

- Hold at sign-off is +6.7 ps, where the routed round's hold repair stops
  at its 5 ps margin (release 1.1: +14.3 ps).
- The static drop on `VDD` is 1.965%, 0.7 mV inside the 2% limit.
- Each die input still has one delay cell at its port.
- The equivalence check in `make check` reads the netlist that the flow
  writes without the scan output ports, so it would not see a fault on a
  scan output net; the sign-off command's checks do.

Flat timing across a hierarchy does not apply, because the block is one
flat level.

![routed layout of release 1.2](doc/images/layout.png)

The picture shows L20's routed DEF (`make routed-image`, clean build of
commit `2e6acf8`): ingress blue, crossbar orange, record banks green,
dirty buffer purple, egress red, registers yellow, clocks and resets teal,
SRAMs dark grey, wires light grey.

## Building and testing

The required tool is the installed sign-off command, `signoff`, which judges
the design. The synthesis, layout, simulation and equivalence tools, their
versions and the steps that each one runs are listed in
[tools/README.rst](tools/README.rst).

The test command is

    make check

It runs the reference-model tests, sign-off's function checks (lock,
design, bench, coverage, mutants), the unit benches, the four-state reset
check, the flow through global placement with its gate checks, the
equivalence check of the placed netlist against the RTL, the early sign-off
run on the placed layout, the floorplan check with its chain order check,
and the project's own checks with a bad input for each, and the
random-start, mutant and latency runs of the testbench. It took
about 15 minutes on 8 cores from a clean checkout of commit `2e6acf8`,
beside a sign-off run.

Other targets: `make final` builds layout L20 and its GDS. `make views`
builds the hand-off views from L20's database (GDS, LEF, Liberty for each
mode at SS, TT and FF, netlists with and without physical cells, SPEF,
SDC), and `make views-check` holds them to the layout. `make signoff`
rebuilds from a clean checkout, runs the whole sign-off on L20 and then the
own checks on its database, the rate switch with the layout's delays, the
views check, the layout figures and the hold slack at the die inputs among
them (79 minutes for commit `2e6acf8`, of which 4 for the layout and 51 for
the sign-off command, beside other runs; `SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`, `--release` applies the release bars). `make
layout-figures` counts the placed cells by origin, the hold and tie cells
and the scan-in wire of the routed DEF, `make die-input-hold` reports the
hold slack at the die inputs at FF in each mode, `make grid-estimate` the
flow's static drop estimate, `make routed-image` the layout picture, and
`make model` the protocol models, which need the `rumur` package. A stage
is redone when the content of one of its inputs changes, not its date.

## Documents

- `doc/specification.rst`: the design, its pipeline, clocking, resets,
  scan, grid and size
- `doc/interface.rst`: ports, formats, registers and protocol rules
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers each
- `doc/floorplan.rst`, `doc/clock_tree.rst`, `doc/constraints.rst`,
  `doc/checks.rst`, `doc/protocol_model.rst`
- `runs/`: the layout runs and their records, and the release records
