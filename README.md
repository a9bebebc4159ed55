# Bistre-SC

Bistre-SC is the socket snoop combiner of a chiplet server's I/O die. It
merges the partial snoop responses of eight compute dies into one summary
for each snoop and sends the summary, with any dirty line, to the global
home. It is one flat ASAP7 block, `bistre_sc`, with four record banks,
a dirty-line buffer and a two-clock egress FIFO in twelve SRAMs, running at
1.0 GHz (rate A) or 750 MHz (rate B), with the egress on a 1.125 GHz link
clock and a scan shift mode, all on one L-shaped layout.

## Status

Release 1.1 is tag `v1.1`, an ECO on the routed database of release 1.0
(tag `v1.0`, commit `3d119c5`, layout L13). It replaces the 50 full adder
cells, whose carry to sum arc the hand-off timing models left out, and the
rate mux's three-input OR, which shortened the low phase of `clk_core`, and
keeps the rest of L13 as closed (`runs/ECO1.rst`). A clean `make signoff
SIGNOFF_FLAGS=--record` of commit `f1fec4d` rebuilt L13 with the same final
DEF as release 1.0, applied the ECO, and ran the sign-off command on both
configurations, `signoff/bistre_sc.toml` (L13) and
`signoff/bistre_sc_eco1.toml` (the ECO, with its frozen table and its own
goals). L13's gave **SIGNOFF PASS** in all three modes (rate_a, rate_b,
scan_shift). The ECO's passed every check but its goals on cell counts,
which had counted the output OR, a cell that keeps its name, as removed and
added. With
the goals set to the sign-off's counts of the same cells (commit
`e210d2e`), `signoff run signoff/bistre_sc_eco1.toml --release` gave
**SIGNOFF PASS** with 30 checks passed. The release record is
`runs/release_1.1.rst`.

The design is nevertheless **not signed off**, because one of the project's
own checks misses its target. It stands in `signoff/pending` under a key of
the project's own:

| item | figure | cause |
|---|---|---|
| `rate_switch_layout` | `clk_core` low phase at the rate mux output 497 ps at SS and 499 ps at FF in steady rate A, against 500 ps (release 1.0: 466 and 483 ps); 491 and 495 ps at the leaf | `clk_a` has exactly 500 ps phases, so every delay from the port to the mux output would need equal rise and fall values to 1 ps at both corners; three structures of the mux stage missed, and the tree lengthens the high phase by another 4 to 7 ps by the leaf |

The views check, open at release 1.0, passes on the ECO's views in every
mode at SS, TT and FF.

The RTL is frozen, and the ECO's one RTL change, in the rate mux wrapper,
is a patch in `eco/` that make applies to a copy. The frozen outline is a
bounding box of 168.048 x 168.480 um (28,313 um2) with the north-east notch
of 84.024 x 84.240 um taken out, which leaves an L of 21,235 um2.

The figures below come from the clean run of commit `f1fec4d` on the ECO's
database, unless the run column names another. Layout, timing, drop and
power figures rest on the abstract SRAM models, so they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup and hold, three modes, SS/TT/FF with OCV | met | setup +93.9 ps, hold +14.3 ps | sign-off slack, ECO1 |
| slew, capacitance, fanout | met | met | sign-off electrical, ECO1 |
| DRC, LVS, routing | clean | clean (DRC on 58 of the 289 windows) | sign-off, ECO1 |
| static IR drop per rail | at most 2% | VDD 1.93%, VSS 1.10% | sign-off ir, ECO1 |
| skew in every domain and mode | at most 80 ps | 31.2 ps (rate B, scan shift), 31.1 ps (rate A) | clock check, ECO1 |
| insertion delay through the mux | at most 350 ps (plan 320) | 345.0 ps (rate B), 344.3 ps (scan shift), 332.2 ps (rate A) | clock check, ECO1 |
| SLVT share of cells | at most 25% | 5.9% | SLVT check, ECO1 |
| last partial to the egress FIFO, no contention | at most 9 core cycles | 6 cycles (7 from a line's last beat) | `make latency-figure`, testbench on the RTL |
| partials per 1000 cycles (workload) | at least 4000 | 4000 | bench `+test=workload`, sign-off bench, ECO1 |
| summaries per 1000 cycles (workload) | at least 1000 | 1000 | bench `+test=workload`, sign-off bench, ECO1 |
| rate switch on the RTL, shortest `clk_core` phase | at least 500 ps | 500 ps | `rate-switch`, RTL |
| rate switch on the routed netlist, shortest phase | at least 500 ps | 497 ps low, steady rate A, at the mux output; 491 ps at the leaf (open) | `rate-switch-layout`, ECO1 |
| hand-off timing models against flat timing | within 10 ps | 5.0 ps | `views-check`, ECO1 |
| ECO netlist against the RTL with the patched wrapper | equivalent | equivalent | `eco1-equivalence`, ECO1 |
| ECO's changes (frozen check and goals) | at most 151 cells added, 50 removed, 1 resized and 1 moved; setup at least +83.5 ps, hold at least +9.4 ps | 151 added, 50 removed, 1 resized and moved (`u_rate_mux.u_or`); frozen 10 of 10 | sign-off frozen, ECO1; goals, release run of `41ab6ce` |
| line and branch coverage | 90% | 98.8% and 99.1% | sign-off coverage, ECO1 |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off mutants, ECO1 |
| scan shift through all 16 chains | pass | pass | scan shift check, ECO1 |
| no unknown control output after reset, rate B | pass | pass | four-state reset check, `make check` of `3d119c5` |
| placed cells | about 40,500 (plan 48,000, corrected) | 40,599 | sign-off placement, ECO1 |
| outline | at most 28,313 um2 | 28,313 um2 | sign-off goals, ECO1 |

Setup and hold may lose at most 10 ps and 5 ps against release 1.0 in the
ECO's goals. The 10 ps are 1% of the rate A period, because the adders'
stand-ins lie on paths within 11 ps of the worst and the new OR moves
`clk_core`'s latency by a few ps. The 5 ps are the margin of release 1.0's
own hold repair, because the ECO adds no hold buffers. Flat timing of L13
shows that no worst path through a full adder took the carry to sum arc,
and that the timer which the sign-off command uses builds and times that
arc despite its warning (*Bistre-SC integration notes*, section Full adders
in release 1.0).

The plan's 48,000 placed cells was an estimate. Synthesis gives 32,485
cells with the units kept apart, within 2% of the plan's 33,100, and 31,507
in the flat netlist. The flow adds 4,507 hold buffers, 3,651 cells of
timing repair, 473 clock buffers and 615 tie cells, and scan adds none,
so the corrected planned size is about 40,500 placed cells
(*Bistre-SC specification*, section Size). Nothing is padded and no
function is cut. The skid depth is 4, the largest of the accepted range.

Flat timing across a hierarchy does not apply, because the block is one
flat level.

![routed layout of release 1.1](doc/images/layout.png)

The picture shows the ECO's routed DEF (`make routed-image`): ingress
blue, crossbar orange, record banks green, dirty buffer purple, egress red,
registers yellow, clocks and resets teal, SRAMs dark grey, wires light grey.

## Building and testing

The required tool is the installed sign-off command, `signoff`, which judges
the design. The synthesis, layout, simulation and equivalence tools, their
versions and the steps that each one runs are listed in
[tools/README.rst](tools/README.rst).

The test command is

    make check

It runs the reference-model tests, sign-off's function checks (lock,
design, bench, coverage, mutants), the design check of the ECO's
configuration on the patched RTL, the unit benches, the four-state reset
check, the flow through global placement with its gate checks, the
equivalence check of the placed netlist against the RTL, the early sign-off
run on the placed layout, the floorplan check, and the project's own checks
with a bad input for each, and the random-start, mutant and latency runs of
the testbench. It took 11 minutes on 8 cores from a clean checkout of the
release 1.1 commit.

Other targets: `make final` builds release 1.0's routed layout L13 and its
GDS, and `make eco1` the release 1.1 ECO on it (together 4 minutes on 8
cores). `make views` builds the hand-off views from the ECO's database
(GDS, LEF, Liberty for each mode at SS, TT and FF, netlists with and
without physical cells, SPEF, SDC), and `make views-check` holds them to
the layout. `make eco1-equivalence` proves the ECO's netlist equal to the
RTL with the patched wrapper. `make signoff` rebuilds from a clean checkout,
runs the whole sign-off on L13 and on the ECO, and runs the own checks on
the ECO's database, the rate switch with the layout's delays and the views
check among them (83 minutes for commit `f1fec4d`;
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`). `make
adder-arc-timing` gives L13's worst slack through a full adder with and
without the adders' carry to sum arcs, `make grid-estimate` the flow's
static drop estimate, `make routed-image` the layout picture, and `make
model` the protocol models, which need the `rumur` package. A stage is
redone when the content of one of its inputs changes, not its date.

## Documents

- `doc/specification.rst`: the design, its pipeline, clocking, resets,
  scan and grid
- `doc/interface.rst`: ports, formats, registers and protocol rules
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers each
- `doc/floorplan.rst`, `doc/clock_tree.rst`, `doc/constraints.rst`,
  `doc/checks.rst`, `doc/protocol_model.rst`
- `eco/`: the RTL patch of release 1.1 and the design description that
  names the patched copy
- `runs/`: the layout runs and their records
