# Bistre-SC

Bistre-SC is the socket snoop combiner of a chiplet server's I/O die. It
merges the partial snoop responses of eight compute dies into one summary
for each snoop and sends the summary, with any dirty line, to the global
home. It is one flat ASAP7 block, `bistre_sc`, with four record banks,
a dirty-line buffer and a two-clock egress FIFO in twelve SRAMs, running at
1.0 GHz (rate A) or 750 MHz (rate B), with the egress on a 1.125 GHz link
clock and a scan shift mode, all on one L-shaped layout.

![placed layout](doc/images/placement.png)

## Status

The design is **not signed off**. The RTL, the testbench, the constraints
and the flow through placement are complete, and placement meets setup in
every mode. Clock trees, routing, GDS and the whole sign-off run are the
open work. The figures below come from commit `ab78b9c` and the runs named.

| target | limit | measured | run |
|---|---|---|---|
| partials per 1000 cycles (workload) | at least 4000 | 4000 | bench `+test=workload` |
| summaries per 1000 cycles (workload) | at least 1000 | 1000 | bench `+test=workload` |
| setup WNS at placement, clk_core rate A (SS, OCV) | -50 ps | +55 ps (estimate) | placement run P3 |
| setup WNS at placement, clk_core rate B | -67 ps | +59 ps (estimate) | placement run P3 |
| setup WNS at placement, clk_xs | -44 ps | +106 ps (estimate) | placement run P3 |
| SLVT share of cells | at most 25% | 5.8% | placement run P3 |
| utilization over the L at the floorplan | 52% | 51.9% | placement run P3 |
| line and branch coverage | 90% | 98.7% and 99.0% | sign-off function checks |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off function checks |
| skew in every domain and mode | at most 80 ps | not measured (no clock tree yet) | |
| insertion delay through the mux | at most 350 ps | not measured | |
| rate switch, shortest clk_core phase | at least 500 ps | 500 ps | rate switch bench |
| static IR drop per rail | at most 2% | not measured | |
| setup and hold, all modes, signed off | met | not run | |

Placement and timing figures rest on the abstract SRAM models, so they are
estimates.

## Building and testing

The required tool is the installed sign-off command, `signoff`, which judges
the design. The synthesis, layout, simulation and equivalence tools, their
versions and the steps that each one runs are listed in
[tools/README.rst](tools/README.rst).

The test command is

    make check

which runs the reference-model tests, sign-off's function checks (lock,
design, bench, coverage, mutants), the unit benches, the four-state reset
check, the flow through global placement with its gate checks, the
equivalence check of the placed netlist against the RTL, the early sign-off
run on the placed layout, the floorplan check, and the project's own checks
with a bad input for each. `make place` runs the flow through detailed
placement and writes the reports and the picture above.

## Documents

- `doc/specification.rst`: the design, its pipeline, clocking, resets,
  scan and grid
- `doc/interface.rst`: ports, formats, registers and protocol rules
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers each
- `doc/floorplan.rst`, `doc/constraints.rst`, `doc/checks.rst`,
  `doc/protocol_model.rst`
