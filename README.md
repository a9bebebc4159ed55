# Bistre-SC

Bistre-SC is the socket snoop combiner of a chiplet server's I/O die. It
merges the partial snoop responses of eight compute dies into one summary
for each snoop and sends the summary, with any dirty line, to the global
home. It is one flat ASAP7 block, `bistre_sc`, with four record banks,
a dirty-line buffer and a two-clock egress FIFO in twelve SRAMs, running at
1.0 GHz (rate A) or 750 MHz (rate B), with the egress on a 1.125 GHz link
clock and a scan shift mode, all on one L-shaped layout.

## Status

Release 1.0 is tag `v1.0`, commit `3d119c5`, with layout L13. L13 was
rebuilt from a clean checkout of commit `1be0c4f` by `make signoff
SIGNOFF_FLAGS=--record`, and the sign-off command passed every check in all
three modes (rate_a, rate_b, scan_shift): **SIGNOFF PASS**. A clean `make
signoff` of `3d119c5` rebuilt the same layout with the same figures, and
`signoff run --release` on it also gave SIGNOFF PASS
(`runs/release_1.0.rst`). The design is nevertheless **not signed off**,
because two of the project's own checks miss their targets. Both
stand in `signoff/pending` under keys of the project's own:

| item | figure | cause |
|---|---|---|
| `rate_switch_layout` | `clk_core` low phase 466 ps at SS, 483 ps at FF, in steady rate A, against 500 ps | the rate mux's OR3x4 falls 31 ps slower than it rises, and `clk_a` has exactly 500 ps phases; no switch shortens any phase, and high phases are 533 ps and 515 ps |
| `views_check` | `die2_valid` rising setup arc of the SS timing models 11.7 ps below flat timing, against a tolerance of 10 ps | the worst path passes a full adder's CON to SN arc, an arc from an output pin that flat timing takes and the timing model writer leaves out; a trial layout without full adders (run L14, after the release) passes the check but loses 58 ps of setup slack |

The RTL is frozen. The frozen outline is a bounding box of 168.048 x
168.480 um (28,313 um2) with the north-east notch of 84.024 x 84.240 um
taken out, which leaves an L of 21,235 um2.

The figures below come from commit `1be0c4f`, whose layout and sign-off run
are recorded in `runs/L13.rst` (run L13), unless the run column names
another. Layout, timing, drop and power figures rest on the abstract SRAM
models, so they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup and hold, three modes, SS/TT/FF with OCV | met | setup +93.5 ps, hold +14.4 ps | sign-off slack, L13 |
| slew, capacitance, fanout | met | met | sign-off electrical, L13 |
| DRC, LVS, routing | clean | clean (DRC on 58 of the 289 windows) | sign-off, L13 |
| static IR drop per rail | at most 2% | VDD 1.93%, VSS 1.10% | sign-off ir, L13 |
| skew in every domain and mode | at most 80 ps | 35.7 ps (scan shift), 31.1 ps (rates) | clock check, L13 |
| insertion delay through the mux | at most 350 ps (plan 320) | 337.4 ps (scan shift), 333.8 ps (rate A) | clock check, L13 |
| SLVT share of cells | at most 25% | 5.8% | SLVT check, L13 |
| last partial to the egress FIFO, no contention | at most 9 core cycles | 6 cycles (7 from a line's last beat) | `make latency-figure`, testbench on the RTL |
| partials per 1000 cycles (workload) | at least 4000 | 4000 | bench `+test=workload`, sign-off bench, L13 |
| summaries per 1000 cycles (workload) | at least 1000 | 1000 | bench `+test=workload`, sign-off bench, L13 |
| rate switch on the RTL, shortest `clk_core` phase | at least 500 ps | 500 ps | `rate-switch`, RTL |
| rate switch on the routed netlist, shortest phase | at least 500 ps | 466 ps low, steady rate A (open) | `rate-switch-layout`, L13 |
| hand-off timing models against flat timing | within 10 ps | 11.7 ps (open) | `views-check`, L13 |
| line and branch coverage | 90% | 98.8% and 99.1% | sign-off coverage, L13 |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off mutants, L13 |
| scan shift through all 16 chains | pass | pass | scan shift check, L13 |
| no unknown control output after reset, rate B | pass | pass | four-state reset check, `make check` of `3d119c5` |
| placed cells | about 40,500 (plan 48,000, corrected) | 40,498 | sign-off placement, L13 |
| outline | at most 28,313 um2 | 28,313 um2 | sign-off goals, L13 |

The plan's 48,000 placed cells was an estimate. Synthesis gives 32,485
cells with the units kept apart, within 2% of the plan's 33,100, and 31,507
in the flat netlist. The flow adds 4,507 hold buffers, 3,651 cells of
timing repair, 473 clock buffers and 615 tie cells, and scan adds none,
so the corrected planned size is about 40,500 placed cells
(*Bistre-SC specification*, section Size). Nothing is padded and no
function is cut. The skid depth is 4, the largest of the accepted range.

Flat timing across a hierarchy does not apply, because the block is one
flat level.

![routed layout L13](doc/images/layout.png)

The picture shows L13 from its routed DEF (`make routed-image`): ingress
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
design, bench, coverage, mutants), the unit benches, the four-state reset
check, the flow through global placement with its gate checks, the
equivalence check of the placed netlist against the RTL, the early sign-off
run on the placed layout, the floorplan check, and the project's own checks
with a bad input for each, and the random-start, mutant and latency runs of
the testbench. It took 11.5 minutes on 8 cores from a clean checkout.

Other targets: `make final` builds the routed layout and GDS (3 to 10
minutes on 8 cores), `make views` the hand-off views (GDS, LEF, Liberty for
each mode at SS, TT and FF, netlists with and without physical cells, SPEF,
SDC) and `make views-check` holds them to the layout. `make signoff`
rebuilds from a clean checkout and runs the whole sign-off and the own
checks, the rate switch with the layout's delays among them (46 minutes for
L13; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`). `make
grid-estimate` gives the flow's static drop estimate, `make routed-image`
the layout picture, and `make model` the protocol models, which need the
`rumur` package. A stage is redone when the content of one of its inputs
changes, not its date.

## Documents

- `doc/specification.rst`: the design, its pipeline, clocking, resets,
  scan and grid
- `doc/interface.rst`: ports, formats, registers and protocol rules
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers each
- `doc/floorplan.rst`, `doc/clock_tree.rst`, `doc/constraints.rst`,
  `doc/checks.rst`, `doc/protocol_model.rst`
- `runs/`: the layout runs and their records
