# Bistre-SC

Bistre-SC is the socket snoop combiner of a chiplet server's I/O die. It
merges the partial snoop responses of eight compute dies into one summary
for each snoop and sends the summary, with any dirty line, to the global
home. It is one flat ASAP7 block, `bistre_sc`, with four record banks,
a dirty-line buffer and a two-clock egress FIFO in twelve SRAMs. Its core
runs at rate A or at 750 MHz (rate B), with the egress on a 1.125 GHz link
clock and a scan shift mode, all on one layout. Each layout is signed off
at two speed grades: the base grade, with rate A at 1.0 GHz, and grade
1125, with rate A at 1.125 GHz. Two layouts of the same function are kept:
the L-shaped block, whose notch holds the inter-socket link controller, and
Bistre-SC-R, a derivative in a rectangle with the L's west edge for an I/O
die floorplan that gives each home slice a rectangle.

## Status

Release 1.7 mends two misses of release 1.6 in the layout flow, on the
sources of release 1.6. Global placement could leave a cell inside the
notch's placement blockage, and the L's floorplan check after global
placement failed on one input buffer. A step after global placement now
moves such cells out (commit `e99f52e`), and the check passes. The rate
switch with the layout's delays had fallen below release 1.5's figures. The
clock tree is now built of f buffers below SLVT BUFx12f roots, `clk_core`'s
`clk_a` gate is RVT, and the routed round takes `clk_a`'s own root buffer
to RVT (`8df0a5f`, `4dda7a6`, `6d7690a` and `4e8542e`). Both layouts give
release 1.5's figures or above (*L26, R6, L27 and R7* in *Bistre-SC
runs*). Both shapes are laid out again: the L as layout L27 and Bistre-SC-R
as layout R7. `make final` and `make rect-layout` rebuild them to the final
DEFs with SHA-256 `01a275a5…` (L27) and `c0f005c6…` (R7).

One `make signoff SIGNOFF_FLAGS=--release` of all four configurations, in
a clean checkout of commit `67720f6` with an empty environment, rebuilt both
layouts to those SHA-256 values and gave **SIGNOFF PASS** on `bistre_sc`
and `bistre_sc_g1125` on L27 and on `bistre_sc_r` and `bistre_sc_r_g1125`
on R7, three modes each (rate_a, rate_b, scan_shift), with the release bars,
in 106 minutes. The L's flow checks passed, the floorplan check among them,
and each layout's own checks passed but for the rate switch on the routed
netlist, which is pending (*Release 1.7* in *Bistre-SC runs*).
`runs/signoff.csv` holds L27's and R7's figures, written with `--record` by
whole runs of commit `4e8542e`'s working copy on the same DEFs (the
sign-off command refuses `--record` with `--release`). Release 1.7 is the
commit that holds this README, the last of those that add that run's
record and these figures; the commits after `67720f6` change documents
alone.

Earlier releases carry no tags; they are named by commit:

- Release 1.6 is commit `4431311`, layouts L25 and R5 (`make signoff`
  there signs off all four configurations).
- Release 1.5 is commit `9cd784e`: release 1.4's layout and Bistre-SC-R's
  layout R3 (`make signoff` there signs off all four configurations).
- Release 1.4 is commit `c613e35`, the `DROP_PORTS` register as a
  metal-only change on layout L23 (`make eco2` there). The patches in
  `eco/` and the patch's layout scripts stay in the tree outside the build,
  and run at commit `9cd784e`.
- Release 1.3 is commit `0725ef4`, layout L23 (`make final` there; `make
  signoff` there signs it off at both grades).
- Release 1.2 is commit `2e6acf8`, layout L20 (`make final` there; `make
  signoff` there signs it off on `signoff/bistre_sc.toml`).
- Release 1.1 is commit `bf8dc9e`, an ECO on release 1.0's routed
  database (`make final` for layout L13, then `make eco1`).
- Release 1.0 is commit `3d119c5`, layout L13 (`make final` there).

The design is nevertheless **not signed off**, because one of the project's
own checks misses on both layouts and at both grades. It stands in
`signoff/pending` under a key of the project's own:

| item | figure | cause |
|---|---|---|
| `rate_switch_layout` | shortest `clk_core` phase at the rate mux output in steady rate A: L27 499 ps at SS and 498 ps at FF against 500 ps (base grade), 443 and 442 ps against 444 ps (grade 1125), at the leaf 496 and 498 ps and 439 and 441 ps; R7 the same at the mux output, at the leaf 496 and 498 ps and 440 and 442 ps; every figure at or above release 1.5's | every arc from the `clk_a` port to the mux output has a rise-fall difference of about 1 ps at FF and up to 3 ps at SS that changes with load and slew, and the ratio of SS to FF differs from arc to arc, so no choice of cells makes both corners even to within a picosecond; four structures missed, this release's tree cells and `clk_a` cells among them |

### The L, layout L27

The L's bounding box is 168.048 x 168.480 um (28,313 um2) with the
north-east notch of 84.024 x 84.240 um taken out, which leaves an L of
21,235 um2. The figures below come from the whole sign-off runs of L27 with
`--record` and its own checks (*L26, R6, L27 and R7* in *Bistre-SC runs*),
unless the run column names another. Layout, timing, drop and power figures
rest on the abstract SRAM models, so they are estimates.

| target | limit | base grade | grade 1125 | run |
|---|---|---|---|---|
| rate A period, `clk_a` and `clk_core` | | 1.0 ns | 0.8889 ns | |
| setup, three modes, SS/TT/FF with OCV | met | +117.8 ps (egress credit on `clk_xs`) | +82.5 ps (`clk_core`, die port 1's read slot to the crossbar) | sign-off slack |
| hold, three modes, FF | met | +7.6 ps (a scan input of bank 1's initialization counter, every mode) | +7.6 ps | sign-off slack |
| setup margin (release goal) | at least +50 ps | +117.8 ps | +82.5 ps | sign-off goals |
| cell area (release goal: release 1.4's plus 1%) | at most 6,583 um2 | 6,507.1 um2 | the same layout | sign-off goals |
| wire length (release goal) | at most 344,751 um | 337,961 um | the same layout | sign-off goals |
| power (release goals) | at most 87.05 and 94.59 mW | 86.65 mW | 94.16 mW | sign-off power, goals |
| static IR drop per rail | at most 2% | VDD 1.49%, VSS 1.54% | VDD 1.63%, VSS 1.64% | sign-off ir |
| slew, capacitance, fanout | met | met | met | sign-off electrical |
| DRC, LVS, routing | clean | clean (DRC deck on 58 of the 289 windows) | the same layout | sign-off |
| skew in every domain and mode | at most 80 ps | 39.7 ps by sign-off, 47.6 ps at most by the clock check (scan shift, SS) | the same tree | sign-off clocks, clock check |
| insertion delay through the mux | at most 350 ps (plan 320) | 320.1 ps at most (scan shift, SS); 311.7 ps in rate A | the same tree | clock check |
| SLVT share of cells | at most 25% | 2.6% | the same layout | SLVT check |
| spare cells | about 1% of the placed cells | 385 gates and flops in 55 clusters, all unused | | `make layout-figures` |
| last partial to the egress FIFO, no contention | at most 9 core cycles | 6 cycles (7 from a line's last beat) | the same cycles | `make latency-figure`, testbench on the RTL |
| partials and summaries per 1000 cycles (workload) | at least 4000 and 1000 | 4000 and 1000 | 4000 and 1000 | bench `+test=workload`, sign-off goals |
| rate switch on the RTL, shortest `clk_core` phase | at least 500 ps | 500 ps | | `rate-switch`, RTL |
| rate switch on the routed netlist, shortest phase | half the rate A period | 498 ps (open) | 442 ps against 444 ps (open) | `rate-switch-layout` |
| hand-off timing models against flat timing | within 10 ps | 0.86 ps | 0.86 ps | `views-check` |
| routed netlist against the RTL | equivalent | equivalent | | sign-off equiv and rtl |
| placed netlist, scan ports included, against the RTL | equivalent | equivalent | | `make equivalence` (in `make signoff`) |
| floorplan check after global placement | pass | pass; the name-order check sees chain-length faults alone | | `make check-floorplan` (in `make signoff`) |
| line and branch coverage | 90% | 98.2% and 98.7% | | sign-off coverage |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | | sign-off mutants |
| scan shift through all 16 chains | pass | pass, 10,407 flops, the `DROP_PORTS` flops among them | | scan shift check |
| placed cells | about 40,500 (plan 48,000, corrected) | 37,972 | | `make layout-figures` |
| outline | at most 28,313 um2 | 28,313 um2 | | sign-off goals |

Release 1.6's L (L25) against L27, from the record of L25's runs and L27's
runs:

| figure | release 1.6, L25 | release 1.7, L27 |
|---|---|---|
| setup, base grade / grade 1125 | +100.0 / +78.3 ps | +117.8 / +82.5 ps |
| hold, FF | +6.2 ps | +7.6 ps |
| power, base grade / grade 1125 | 86.21 / 93.68 mW | 86.65 / 94.16 mW |
| drop, base grade / grade 1125 (worst rail) | 1.54% / 1.63% | 1.54% / 1.64% |
| wire, cell area | 336,832 um, 6,505.2 um2 | 337,961 um, 6,507.1 um2 |
| placed cells, SLVT share | 37,980, 2.3% | 37,972, 2.6% |
| sign-off skew, latest insertion (clock check) | 34.3 ps, 341.0 ps | 39.7 ps, 320.1 ps |
| views check | 3.89 ps | 0.86 ps |
| die-input hold at FF, least | +14.2 ps | +7.7 ps |
| rate switch, mux output at SS / FF, base grade | 496 / 497 ps | 499 / 498 ps |
| rate switch, leaf at SS / FF, base grade | 489 / 495 ps | 496 / 498 ps |
| floorplan check after global placement | fails on one cell in the notch | passes |

Weaknesses that stand, besides the pending item:

- Sign-off's DRC deck runs on 58 of the 289 windows a draw. On L27 it
  passed on the sign-off runs' draw and on two more (`--seed 2` and
  `--seed 3`). The other windows were not checked by the deck;
  the router checks every rule on the whole layout.
- The power at grade 1125, 94.16 mW, lies 0.43 mW under its goal of
  94.59 mW, 0.48 mW over L25's; the cause of the rise was not analysed.
- Bit 24 and up of the counters is never reached by the testbench; the
  counter proof (`make counter-proof`) covers those bytes.
- The chip's bump map must give the block the bump alignment of
  *Bistre-SC floorplan*, section Power grid. The drop at other alignments
  was not measured on L27.
- Each die input still has one delay cell at its port (1,012 hold cells on
  the worst paths of the 1,032 die inputs). The least hold slack at a die
  input fell from +14.2 ps on L25 to +7.7 ps on L27 (scan shift, FF).
- A router at a top level can't reach the L's hand-off LEF cleanly: `make
  top-route` on L25's LEF gave 4,612 violations, spacing to the
  obstructions at the pin channels, which it takes for wide metal, and
  shorts at the notch. It was not run on L27's LEF, which the same abstract
  script writes. The derivative's remedy, the minimum design-rule width on
  the obstructions, would hide the spacing of the egress FIFO SRAMs
  0.032 um below the notch's south edge (*Bistre-SC integration notes*,
  section Hand-off views of the derivative).
- The equivalence checks hold `scan_en` at 0, so shift paths are checked by
  the scan shift simulation alone. Capture and at-speed test are not
  checked.

Flat timing across a hierarchy does not apply, because the block is one
flat level.

![routed layout of the L, L27](doc/images/layout.png)

The picture shows L27's routed DEF (`make routed-image`): ingress blue,
crossbar orange, record banks green, dirty buffer purple, egress red,
registers yellow, clocks and resets teal, SRAMs dark grey, wires light grey.

### Bistre-SC-R, layout R7

Bistre-SC-R has the L's function and sources. Its floorplan, pins, grid
placement, trees and closure are its own (*Bistre-SC floorplan*, section
Bistre-SC-R; *R1* to *R3*, *L24 and R4*, *L25 and R5* and *L26, R6, L27
and R7* in *Bistre-SC runs*). The figures below come from the whole
sign-off runs of R7 with `--record` and its own checks; they too are
estimates where they rest on the SRAM models.

| target | limit | base grade | grade 1125 | run |
|---|---|---|---|---|
| setup, three modes, SS/TT/FF with OCV (release goal: at least +50 ps at both grades) | met | +133.9 ps (egress credit on `clk_xs`) | +90.5 ps (`clk_core`, a bank queue to die port 2's read slot) | sign-off slack, goals |
| hold, three modes, FF (flow aim: 5 ps) | met | +4.4 ps (scan shift, egress credit input) | +4.4 ps | sign-off slack |
| cell area (release goal) | at most 6,583 um2 | 6,501.3 um2 | the same layout | sign-off goals |
| wire length (release goal) | at most 344,751 um | 336,737 um | the same layout | sign-off goals |
| power (release goals) | at most 87.05 and 94.59 mW | 86.47 mW | 93.96 mW | sign-off power, goals |
| static IR drop per rail, at the derivative's bump alignment | at most 2% | VDD 1.58%, VSS 1.83% | VDD 1.67%, VSS 1.91% | sign-off ir |
| outline | at most 21,600 um2 | 127.116 x 168.480 um, 21,416.5 um2 | the same layout | sign-off goals |
| starting utilization | 52% | 52.0% of the core (cells at scan size and SRAMs) | | floorplan generator |
| slew, capacitance, fanout | met | met | met | sign-off electrical |
| DRC, LVS, routing | clean | clean (DRC deck on 45 of the 221 windows) | the same layout | sign-off |
| skew in every domain and mode | at most 80 ps | 29.2 ps by sign-off, 39.2 ps at most by the clock check | the same tree | sign-off clocks, clock check |
| insertion delay through the mux | at most 350 ps | 321.7 ps at most (rate A, SS) | the same tree | clock check |
| SLVT share of cells | at most 25% | 9.3% | the same layout | SLVT check |
| spare cells | about 1% of the placed cells | 378 gates and flops in 54 clusters, 1.0%, all unused | | `make rect-layout-figures` |
| rate switch on the routed netlist, shortest phase | half the rate A period | 498 ps (open) | 442 ps against 444 ps (open) | `rate-switch-layout` |
| hand-off timing models against flat timing | within 10 ps | 5.84 ps | 5.84 ps | `make rect-views-check` |
| hand-off LEF reached by a router at a top level | no violation, no open net | 1,343 signal pins, 0 violations, all routed | | `make rect-top-route` |
| routed netlist against the RTL | equivalent | equivalent | | sign-off equiv and rtl |
| placed netlist, scan ports included, against the RTL | equivalent | equivalent | | `make rect-equivalence` (in `make check`) |
| line and branch coverage, mutants (all, control) | 90%; 26 of 30, 14 of 20 | 98.2%, 98.7%; 30 of 30, 20 of 20 | | sign-off coverage, mutants |
| scan shift through all 16 chains | pass | pass, 10,407 flops, the `DROP_PORTS` flops among them | | scan shift check |
| placed cells | about 40,500 | 37,894 | | `make rect-layout-figures` |

Release 1.6's Bistre-SC-R (R5) against R7:

| figure | release 1.6, R5 | release 1.7, R7 |
|---|---|---|
| setup, base grade / grade 1125 | +69.8 / +69.8 ps | +133.9 / +90.5 ps |
| hold, FF | +3.8 ps | +4.4 ps |
| power, base grade / grade 1125 | 86.41 / 93.90 mW | 86.47 / 93.96 mW |
| wire, cell area | 339,725 um, 6,520.9 um2 | 336,737 um, 6,501.3 um2 |
| drop, base grade / grade 1125 (worst rail) | 1.64% / 1.76% | 1.83% / 1.91% |
| sign-off skew, latest insertion (clock check) | 28.4 ps, 323.4 ps | 29.2 ps, 321.7 ps |
| SLVT share | 5.5% | 9.3% |
| views check | 4.94 ps | 5.84 ps |
| rate switch, mux output at SS / FF, base grade | 497 / 497 ps | 499 / 498 ps |
| rate switch, leaf at SS / FF, base grade | 494 / 495 ps | 496 / 498 ps |

Weaknesses of the derivative, besides the pending item:

- Hold in scan shift at FF is +4.4 ps at the egress credit input
  (`u_fifo.credits[1]`), under the flow's 5 ps margin; sign-off meets it.
  The delay-cell stage (`flow/rect/hold_fix.tcl`) mended three other credit
  inputs, at 0.5 to 4.8 ps after the routed round.
- The worst `VSS` drop rose from 1.76% (R5) to 1.91% at grade 1125, 0.09%
  inside the limit, at the SLVT root buffer of the `clk_xs` tree in the
  channel east of the FIFO (*Bistre-SC integration notes*, section
  Bistre-SC-R).
- The chip's bump map must give the derivative its own bump alignment
  (*Bistre-SC integration notes*, section Bistre-SC-R), which differs from
  the L's. The drop at the L's alignment was not measured on R5 or R7.
- Sign-off's DRC deck runs on 45 of the 221 windows a draw. On R7 it
  passed on the sign-off runs' draw and on two more (`--seed 2` and
  `--seed 3`). The other windows were not checked by the deck.
- `make check` proves the derivative's placed netlist with its scan ports;
  its routed netlist is compared by sign-off's equiv and rtl checks with
  `scan_en` at 0.

Weaknesses of the testbench:

- The `xs_stop_reset` run checks the order of a bank's summaries only among
  the snoops of one port, because the allocator's round robin among the
  ports is not visible at the ports.

![routed layout of Bistre-SC-R, R7](doc/images/layout_rect.png)

The picture shows R7's routed DEF (`make rect-routed-image`), in the
colours of the L's picture.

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
unit benches, the four-state reset check, and the random-start, mutant and
latency runs of the testbench. It then places Bistre-SC-R through global
placement with its gate checks, proves its placed netlist with the scan
ports equal to the RTL (and a copy with a scan output tied off different),
runs the early sign-off run on the placed layout and the floorplan check
with its damaged-rectangle input, and the project's own checks on the
placed layout with a bad input for each. The L's flow checks, the
equivalence of its placed netlist and their bad inputs run in `make
signoff` (*Bistre-SC project checks* lists where each check runs).
`.ci/run` with an empty environment took 11 minutes 25 seconds from a
clean checkout of commit `4e8542e`, beside the layout runs of L27 and R7 on
the same 15 cores (8 minutes 25 seconds on release 1.6's `8404d2a`).

`make signoff` rebuilds both layouts from a clean checkout and runs, in
turn, the L's flow checks, the whole sign-off of both grades side by side on
the L's layout and its own checks, and then the same on Bistre-SC-R's layout
(the rate switch with the layout's delays at both grades, the views check,
the layout figures and the hold slack at the die inputs among the own
checks). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `--release`
applies the release bars. The clean run
of all four configurations took 106 minutes on 15 cores (*Release 1.7* in
*Bistre-SC runs*). It ends with exit status 2, on the pending items.

Other targets: `make final` builds layout L27, the L, and its GDS (`build/flow/final.def`,
`final.v`, `final.gds`). `make rect-TARGET` runs any target on Bistre-SC-R
in `build/rect` (`make rect-layout` builds its DEF, netlist and GDS,
`build/rect/rect.def`, `rect.v`, `rect.gds`). `make views` builds the
hand-off views of both grades from the L's database (GDS, LEF, Liberty for
each mode at SS, TT and FF, netlists with and without physical cells, SPEF,
SDC), `make rect-views` those of Bistre-SC-R, and `make views-check` and
`make rect-views-check` hold them to their layouts; `make top-route` routes
a top level to a layout's LEF. `make path-classes` groups the failing setup
endpoints by class at a grade's constraints, `make layout-figures` counts
the placed cells and their area by origin, the utilization, the spare cells
used and left by master and cluster, the hold and tie cells and the scan-in
wire of the routed DEF, `make die-input-hold` reports the hold slack at the
die inputs at FF in each mode, `make grid-estimate` the flow's static drop
estimate, `make power-sources` writes the supply sources, `make
routed-image` the layout picture, and `make model` the protocol models,
which need the `rumur` package. A stage is redone when the content of one of
its inputs changes, not its date. Make calls must not run side by side on
one build folder.

## Documents

- `doc/specification.rst`: the design, its pipeline, clocking and speed
  grades, resets, scan, grid and size
- `doc/interface.rst`: ports, formats, registers and protocol rules
- `doc/integration.rst`: notes for chip integration at both grades
- `doc/design_review.rst`: the review findings and what covers each
- `doc/floorplan.rst`, `doc/clock_tree.rst`, `doc/constraints.rst`,
  `doc/checks.rst`, `doc/protocol_model.rst`
- `runs/`: the layout runs and their records, and the release records
