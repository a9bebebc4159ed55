# Bistre-SC

Bistre-SC is the socket snoop combiner of a chiplet server's I/O die. It
merges the partial snoop responses of eight compute dies into one summary
for each snoop and sends the summary, with any dirty line, to the global
home. It is one flat ASAP7 block, `bistre_sc`, with four record banks,
a dirty-line buffer and a two-clock egress FIFO in twelve SRAMs, running at
1.0 GHz (rate A) or 750 MHz (rate B), with the egress on a 1.125 GHz link
clock and a scan shift mode, all on one L-shaped layout.

![routed layout](doc/images/layout.png)

## Status

The design is **not signed off**: one item is open. The layout is routed to
GDS. Its current version, layout run L12, was rebuilt from a clean checkout
by `make signoff`, whose whole sign-off run passed every check in all three
modes (rate_a, rate_b, scan_shift) but the static IR drop on VDD, which
stands in `signoff/pending`: 3.0% against 2%, after three grid changes
(VSS meets the limit at 1.7%). Sign-off counts the specification's SRAM
power on top of the power that the abstract SRAM views state, 83 of the
block's 101 mW; the flow's own estimate with the SRAMs at the specification's
figures alone is 1.3% (`make grid-estimate`). Both are estimates. The
project's own checks (SLVT share, clock skew and insertion, scan shift, rate
switch) pass on L12.

The RTL is frozen. The frozen outline is a bounding box of 168.048 x
168.480 um (28,313 um2) with the north-east notch of 84.024 x 84.240 um
taken out, which leaves an L of 21,235 um2. Standard cells and SRAMs fill
51.9% of the core L at the floorplan.

The figures come from commit `c5dc222` and the runs named, which are listed
in `runs/runs.rst`; `runs/L12.rst` holds excerpts of the sign-off report.
Layout, timing and power figures rest on the abstract SRAM models, so they
are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup and hold, three modes, SS/TT/FF with OCV | met | met: setup +65.4 ps, hold +14.0 ps | sign-off slack on L12 |
| slew, capacitance, fanout | met | met | sign-off electrical on L12 |
| DRC, LVS, routing | clean | clean (drc on five draws of 58 of the 289 windows) | sign-off on L12 |
| static IR drop per rail | at most 2% | 3.0% VDD (open), 1.7% VSS | sign-off ir on L12 |
| skew in every domain and mode | at most 80 ps | 23.5 ps | clock check on L12 |
| insertion delay through the mux | at most 350 ps | 324.2 ps (plan 320) | clock check on L12 |
| SLVT share of cells | at most 25% | 3.9% | SLVT check on L12 |
| placed cells | about 48,000 | 40,181 | sign-off placement on L12 |
| utilization over the L at the floorplan | 52% | 51.9% | placement run P3 |
| partials per 1000 cycles (workload) | at least 4000 | 4000 | bench `+test=workload` |
| summaries per 1000 cycles (workload) | at least 1000 | 1000 | bench `+test=workload` |
| rate switch, shortest clk_core phase | at least 500 ps | 500 ps | rate switch bench |
| line and branch coverage | 90% | 98.7% and 99.0% | sign-off coverage |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| scan shift through all 16 chains | pass | pass | scan shift check on L12 |
| no unknown control output after reset, rate B | pass | pass | four-state reset check |

The skid depth is 4, the value of the accepted range (2 to 4) that comes
nearest the planned 48,000 placed cells: depth 3 gave 28,889 cells at
synthesis and depth 4 gives 32,485.

Flat timing across a hierarchy does not apply, because the block is one
flat level.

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
with a bad input for each. It takes about 20 minutes on 8 cores.

Other targets: `make final` builds the routed layout and GDS (5 to 16
minutes on 8 cores, by load), `make views` the hand-off views (GDS, LEF, Liberty per
mode and corner, netlist, SPEF, SDC), `make signoff` rebuilds from a clean
checkout and runs the whole sign-off and the own checks (about an hour for
the sign-off run; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`),
`make grid-estimate` the flow's static drop estimate, and `make model` the
protocol models, which need the `rumur` package. A stage is redone when the
content of one of its inputs changes, not its date.

## Documents

- `doc/specification.rst`: the design, its pipeline, clocking, resets,
  scan and grid
- `doc/interface.rst`: ports, formats, registers and protocol rules
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers each
- `doc/floorplan.rst`, `doc/clock_tree.rst`, `doc/constraints.rst`,
  `doc/checks.rst`, `doc/protocol_model.rst`
- `runs/`: the layout runs and their records
