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

Release 1.6 mends the egress reset: the FIFO's write side now leaves reset
only after the read side has been seen in reset at a `clk_xs` edge, so a
reset while `clk_xs` is stopped can no longer let the write side run against
a stale read pointer (*Bistre-SC integration notes*, section Egress reset).
The testbench's `xs_stop_reset` run and the reset control's unit bench fail
on the reset control of release 1.5 and pass on the mended one. The RTL now
holds release 1.4's `DROP_PORTS` register itself, and both shapes are laid
out again from it: the L as layout L25 and Bistre-SC-R as layout R5 (*L24
and R4* and *L25 and R5* in *Bistre-SC runs*). `make final` and `make
rect-layout` rebuild them to the final DEFs with SHA-256 `3c00d440…` (L25)
and `7877b67e…` (R5).

One `make signoff SIGNOFF_FLAGS=--release` of all four configurations, in
a clean checkout of commit `ae5b1cf` with an empty environment, rebuilt both
layouts to those SHA-256 values and gave **SIGNOFF PASS** on `bistre_sc`
and `bistre_sc_g1125` on L25 and on `bistre_sc_r` and `bistre_sc_r_g1125`
on R5, three modes each (rate_a, rate_b, scan_shift), with the release bars,
in 87 minutes. Each layout's own checks passed but for the rate switch on
the routed netlist, and the L's flow checks but for its floorplan check,
both pending (*Release 1.6* in *Bistre-SC runs*). `runs/signoff.csv` holds L25's and
R5's figures, written with `--record` by whole runs of commit `45755ab`'s
working copy on the same DEFs (the sign-off command refuses `--record` with
`--release`). Release 1.6 is the commit that holds this README, the last
of those that add that run's record and these figures. The commits after `ae5b1cf` change the documents, the
pending list, the run records, the make include's random starts
(`fd3b005`), which `make check` alone runs, and move release 1.4's patch
equivalence jobs out of the included make file (`814cc12`); rebuilt after
that move from the clock tree stage on, L25 and R5 gave the same final
DEFs.

Earlier releases carry no tags; they are named by commit:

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

The design is nevertheless **not signed off**, because two of the project's
own checks miss, one at both grades on both layouts and one on the L's
placement. They stand in `signoff/pending` under keys of the project's own:

| item | figure | cause |
|---|---|---|
| `rate_switch_layout` | `clk_core` low phase at the rate mux output in steady rate A: L25 496 ps at SS and 497 ps at FF against 500 ps (base grade), 440 and 441 ps against 444 ps (grade 1125), at the leaf 489 to 495 and 434 to 438 ps; R5 497 ps at SS and FF against 500 ps, 441 ps against 444 ps, at the leaf 494 to 495 and 438 ps | `clk_a` has phases of exactly half its period, so every delay from the port to the mux output would need equal rise and fall values to 1 ps at both corners; three structures of the mux stage missed, and the tree lengthens the high phase by another 3 to 8 ps by the leaf |
| `check_floorplan` | the L's floorplan check after global placement (and the name-order check, which runs on the same placement) fails: global placement leaves `egr_credit`'s input buffer with its centre about 0.6 um inside the notch's west edge, beyond the one row left to the legalizer; legalization moves it out, the check passes on L25's legalized placement, and no cell of the final DEF has its origin in the notch | the buffer stands beside the `egr_credit` pin on the notch's edge in the mended sources' netlist (L24 fails the same way); a change to placement would make a new layout, so the flow was left as it is in this release |

### The L, layout L25

The L's bounding box is 168.048 x 168.480 um (28,313 um2) with the
north-east notch of 84.024 x 84.240 um taken out, which leaves an L of
21,235 um2. The figures below come from the whole sign-off runs of L25 with
`--record` and its own checks (*L25 and R5* in *Bistre-SC runs*), unless the
run column names another. Layout, timing, drop and power figures rest on the
abstract SRAM models, so they are estimates.

| target | limit | base grade | grade 1125 | run |
|---|---|---|---|---|
| rate A period, `clk_a` and `clk_core` | | 1.0 ns | 0.8889 ns | |
| setup, three modes, SS/TT/FF with OCV | met | +100.0 ps (egress credit on `clk_xs`) | +78.3 ps (`clk_core`, ingress skid count) | sign-off slack |
| hold, three modes, FF | met | +6.2 ps (scan shift) | +6.2 ps | sign-off slack |
| setup margin (release goal) | at least +50 ps | +100.0 ps | +78.3 ps | sign-off goals |
| cell area (release goal: release 1.4's plus 1%) | at most 6,583 um2 | 6,505.2 um2 | the same layout | sign-off goals |
| wire length (release goal) | at most 344,751 um | 336,832 um | the same layout | sign-off goals |
| power (release goals) | at most 87.05 and 94.59 mW | 86.21 mW | 93.68 mW | sign-off power, goals |
| static IR drop per rail | at most 2% | VDD 1.46%, VSS 1.54% | VDD 1.63%, VSS 1.63% | sign-off ir |
| slew, capacitance, fanout | met | met | met | sign-off electrical |
| DRC, LVS, routing | clean | clean (DRC deck on 58 of the 289 windows) | the same layout | sign-off |
| skew in every domain and mode | at most 80 ps | 34.3 ps by sign-off, 42.2 ps at most by the clock check (scan shift, SS) | the same tree | sign-off clocks, clock check |
| insertion delay through the mux | at most 350 ps (plan 320) | 341.0 ps at most (scan shift, SS); 314.4 ps in rate A | the same tree | clock check |
| SLVT share of cells | at most 25% | 2.3% | the same layout | SLVT check |
| spare cells | about 1% of the placed cells | 385 gates and flops in 55 clusters, all unused | | `make layout-figures` |
| last partial to the egress FIFO, no contention | at most 9 core cycles | 6 cycles (7 from a line's last beat) | the same cycles | `make latency-figure`, testbench on the RTL |
| partials and summaries per 1000 cycles (workload) | at least 4000 and 1000 | 4000 and 1000 | 4000 and 1000 | bench `+test=workload`, sign-off goals |
| rate switch on the RTL, shortest `clk_core` phase | at least 500 ps | 500 ps | | `rate-switch`, RTL |
| rate switch on the routed netlist, shortest phase | half the rate A period | 496 ps (open) | 440 ps against 444 ps (open) | `rate-switch-layout` |
| hand-off timing models against flat timing | within 10 ps | 3.89 ps | 3.89 ps | `views-check` |
| routed netlist against the RTL | equivalent | equivalent | | sign-off equiv and rtl |
| placed netlist, scan ports included, against the RTL | equivalent | equivalent | | `make equivalence` (in `make signoff`) |
| line and branch coverage | 90% | 98.2% and 98.7% | | sign-off coverage |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | | sign-off mutants |
| scan shift through all 16 chains | pass | pass, 10,407 flops, the `DROP_PORTS` flops among them | | scan shift check |
| placed cells | about 40,500 (plan 48,000, corrected) | 37,980 | | `make layout-figures` |
| outline | at most 28,313 um2 | 28,313 um2 | | sign-off goals |

Release 1.5's L (release 1.4's patched L23) against L25, from the record
of release 1.5's serial run and L25's runs:

| figure | release 1.5, patched L23 | release 1.6, L25 |
|---|---|---|
| setup, base grade / grade 1125 | +82.9 / +82.6 ps | +100.0 / +78.3 ps |
| hold, FF | +3.9 ps | +6.2 ps |
| power, base grade / grade 1125 | 86.19 / 93.65 mW | 86.21 / 93.68 mW |
| drop, base grade / grade 1125 (worst rail) | 1.54% / 1.64% | 1.54% / 1.63% |
| wire, cell area | 341,338 um, 6,518.0 um2 | 336,832 um, 6,505.2 um2 |
| placed cells, SLVT share | 38,320, 3.9% | 37,980, 2.3% |
| sign-off skew, latest insertion (clock check) | 42.0 ps, 343.2 ps | 34.3 ps, 341.0 ps |
| views check | 4.94 ps | 3.89 ps |
| die-input hold at FF, least | +7.2 ps | +14.2 ps |
| `DROP_PORTS` flops | 8 spare flops without scan, on no chain | scan flops on the chains (10,407 flops on 16 chains) |

Weaknesses that stand, besides the pending items:

- Sign-off's DRC deck runs on 58 of the 289 windows a draw. On L25 it
  passed on the release run's draw and on two more (`--seed 2` and
  `--seed 3`). The other windows were not checked by the deck; the router
  checks every rule on the whole layout.
- Bit 24 and up of the counters is never reached by the testbench; the
  counter proof (`make counter-proof`) covers those bytes.
- The chip's bump map must give the block the bump alignment of
  *Bistre-SC floorplan*, section Power grid. The drop at other alignments
  was not measured on L25.
- Each die input still has one delay cell at its port (1,239 hold cells on
  the worst paths of the 1,032 die inputs).
- A router at a top level can't reach the L's hand-off LEF cleanly: `make
  top-route` on L25's LEF gives 4,612 violations, spacing to the
  obstructions at the pin channels, which it takes for wide metal, and
  shorts at the notch. The L's abstract script was not changed in this
  release; the derivative's remedy, the minimum design-rule width on the
  obstructions, would hide the spacing of the egress FIFO SRAMs 0.032 um
  below the notch's south edge (*Bistre-SC integration notes*, section
  Hand-off views of the derivative).
- The equivalence checks hold `scan_en` at 0, so shift paths are checked by
  the scan shift simulation alone. Capture and at-speed test are not
  checked.

Flat timing across a hierarchy does not apply, because the block is one
flat level.

![routed layout of the L, L25](doc/images/layout.png)

The picture shows L25's routed DEF (`make routed-image`): ingress blue,
crossbar orange, record banks green, dirty buffer purple, egress red,
registers yellow, clocks and resets teal, SRAMs dark grey, wires light grey.

### Bistre-SC-R, layout R5

Bistre-SC-R has the L's function and sources. Its floorplan, pins, grid
placement, trees and closure are its own (*Bistre-SC floorplan*, section
Bistre-SC-R; *R1* to *R3*, *L24 and R4* and *L25 and R5* in *Bistre-SC
runs*). The figures below come from the whole sign-off runs of R5 with
`--record` and its own checks; they too are estimates where they rest on
the SRAM models.

| target | limit | base grade | grade 1125 | run |
|---|---|---|---|---|
| setup, three modes, SS/TT/FF with OCV (release goal: at least +50 ps at both grades) | met | +69.8 ps (egress credit on `clk_xs`) | +69.8 ps (the same path) | sign-off slack, goals |
| hold, three modes, FF (flow aim: 5 ps) | met | +3.8 ps (scan shift, a scan input) | +3.8 ps | sign-off slack |
| cell area (release goal) | at most 6,583 um2 | 6,520.9 um2 | the same layout | sign-off goals |
| wire length (release goal) | at most 344,751 um | 339,725 um | the same layout | sign-off goals |
| power (release goals) | at most 87.05 and 94.59 mW | 86.41 mW | 93.90 mW | sign-off power, goals |
| static IR drop per rail, at the derivative's bump alignment | at most 2% | VDD 1.50%, VSS 1.64% | VDD 1.59%, VSS 1.76% | sign-off ir |
| outline | at most 21,600 um2 | 127.116 x 168.480 um, 21,416.5 um2 | the same layout | sign-off goals |
| starting utilization | 52% | 52.0% of the core (cells at scan size and SRAMs) | | floorplan generator |
| slew, capacitance, fanout | met | met | met | sign-off electrical |
| DRC, LVS, routing | clean | clean (DRC deck on 45 of the 221 windows) | the same layout | sign-off |
| skew in every domain and mode | at most 80 ps | 28.4 ps by sign-off, 29.6 ps at most by the clock check | the same tree | sign-off clocks, clock check |
| insertion delay through the mux | at most 350 ps | 323.4 ps at most (scan shift, SS); 308.0 ps in rate A | the same tree | clock check |
| SLVT share of cells | at most 25% | 5.5% | the same layout | SLVT check |
| spare cells | about 1% of the placed cells | 378 gates and flops in 54 clusters, 1.0%, all unused | | `make rect-layout-figures` |
| rate switch on the routed netlist, shortest phase | half the rate A period | 497 ps (open) | 441 ps against 444 ps (open) | `rate-switch-layout` |
| hand-off timing models against flat timing | within 10 ps | 4.94 ps | 4.94 ps | `make rect-views-check` |
| hand-off LEF reached by a router at a top level | no violation, no open net | 1,343 signal pins, 0 violations, all routed | | `make rect-top-route` |
| routed netlist against the RTL | equivalent | equivalent | | sign-off equiv and rtl |
| placed netlist, scan ports included, against the RTL | equivalent | equivalent | | `make rect-equivalence` (in `make check`) |
| line and branch coverage, mutants (all, control) | 90%; 26 of 30, 14 of 20 | 98.2%, 98.7%; 30 of 30, 20 of 20 | | sign-off coverage, mutants |
| scan shift through all 16 chains | pass | pass, 10,407 flops, the `DROP_PORTS` flops among them | | scan shift check |
| placed cells | about 40,500 | 38,505 | | `make rect-layout-figures` |

Release 1.5's Bistre-SC-R (R3) against R5:

| figure | release 1.5, R3 | release 1.6, R5 |
|---|---|---|
| setup, base grade / grade 1125 | +95.4 / +86.1 ps | +69.8 / +69.8 ps |
| hold, FF | +6.2 ps | +3.8 ps |
| power, base grade / grade 1125 | 86.27 / 93.74 mW | 86.41 / 93.90 mW |
| wire, cell area | 342,205 um, 6,523.6 um2 | 339,725 um, 6,520.9 um2 |
| drop, base grade / grade 1125 (worst rail) | 1.64% / 1.76% | 1.64% / 1.76% |
| sign-off skew, latest insertion (clock check) | 32.4 ps, 327.0 ps | 28.4 ps, 323.4 ps |
| SLVT share | 2.9% | 5.5% |

Weaknesses of the derivative, besides the pending items:

- Hold at sign-off is +3.8 ps at `scan_in[9]` in scan shift at FF, under
  the 5 ps margin of the routed round and the delay-cell stage
  (`flow/rect/hold_fix.tcl`). The stage's own session of scan shift at FF
  read that pin above 5 ps and added three delay cells on other SI pins.
- Setup at both grades is +69.8 ps on the egress credit input, 25.6 ps less
  than R3's, and the egress credit path is the worst at grade 1125 too.
- The chip's bump map must give the derivative its own bump alignment
  (*Bistre-SC integration notes*, section Bistre-SC-R), which differs from
  the L's. The drop at the L's alignment was not measured on R5.
- Sign-off's DRC deck runs on 45 of the 221 windows a draw. On R5 it
  passed on the release run's draw and on two more (`--seed 2` and
  `--seed 3`). The other windows were not checked by the deck.
- `make check` proves the derivative's placed netlist with its scan ports;
  its routed netlist is compared by sign-off's equiv and rtl checks with
  `scan_en` at 0.

Weaknesses of the testbench and the documents found in this release:

- The `xs_stop_reset` run checks the order of a bank's summaries only among
  the snoops of one port, because the allocator's round robin among the
  ports is not visible at the ports.

![routed layout of Bistre-SC-R, R5](doc/images/layout_rect.png)

The picture shows R5's routed DEF (`make rect-routed-image`), in the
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
`.ci/run` with an empty environment took 8 minutes 25 seconds from a clean
checkout of commit `8404d2a` (8 minutes 41 seconds on `90c4ad4`, beside the
release run on the same 15 cores).

`make signoff` rebuilds both layouts from a clean checkout and runs, in
turn, the L's flow checks, the whole sign-off of both grades side by side on
the L's layout and its own checks, and then the same on Bistre-SC-R's layout
(the rate switch with the layout's delays at both grades, the views check,
the layout figures and the hold slack at the die inputs among the own
checks). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `--release`
applies the release bars. The clean run
of all four configurations took 87 minutes on 15 cores (*Release 1.6* in
*Bistre-SC runs*). It ends with exit status 2, on the pending items.

Other targets: `make final` builds layout L25, the L, and its GDS (`build/flow/final.def`,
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
