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
release 1.4's L-shaped block, whose notch holds the inter-socket link
controller, and Bistre-SC-R, a derivative in a rectangle with the L's west
edge for an I/O die floorplan that gives each home slice a rectangle.

## Status

Release 1.4 is commit `c613e35`. It adds the register `DROP_PORTS` (0x50),
which tells firmware which die ports dropped packets, as a metal-only change
on release 1.3's layout L23: every cell stays where release 1.3 placed it,
74 of its 385 spare gates and flops carry the new logic, and only the masks
of M1 to M5 and V1 to V4 are made again (*ECO2* in *Bistre-SC runs*). The
released sources still build L23, and the change to the RTL and its tests
stands in `eco/` as patches that make applies to a copy of the project
(`make eco2-sources`). A clean `make signoff SIGNOFF_FLAGS=--release` of
commit `c613e35` rebuilt L23 from the RTL, put the patch on it, and the
sign-off command gave **SIGNOFF PASS** on both configurations,
`signoff/bistre_sc.toml` (base grade) and `signoff/bistre_sc_g1125.toml`
(grade 1125), in all three modes (rate_a, rate_b, scan_shift) with the
release bars and the `[frozen]` table (cells added, removed, resized or
moved: 0; M6 to M9 and V5 to V9 unchanged; 145 nets routed again). The
release record is *Release 1.4* in *Bistre-SC runs*. Every script that
builds L23 and its patch is unchanged since, and a clean build of commit
`9c0d8a2` gave L23's final DEF and the patched DEF with the released
SHA-256 values (`0a24963b…` and `676ff4f8…`).

Bistre-SC-R, the derivative in a rectangle of 127.116 x 168.480 um at 52%
starting utilization, is closed as layout R3 (*R3* in *Bistre-SC runs*),
which `make rect-layout` rebuilds from a clean clone to the same final DEF
(SHA-256 `0adde8cc…`). Whole sign-off runs of the working copy at commit
`4510f92`, on R3's database and with `--record`, gave **SIGNOFF PASS** on
`signoff/bistre_sc_r.toml` and `signoff/bistre_sc_r_g1125.toml`, three
modes each, with the derivative's goals, and its own checks pass but for
the pending item. Release 1.5 is the commit that adds the serial release
run to *Release 1.5* in *Bistre-SC runs* (the one after `6329812`). One
`make signoff SIGNOFF_FLAGS=--release` of all four configurations, in a
clean checkout of commit `f5dca7a` with an empty environment, rebuilt both
layouts to their recorded SHA-256 values and gave **SIGNOFF PASS** on
`bistre_sc` and `bistre_sc_g1125` on release 1.4's layout and on
`bistre_sc_r` and `bistre_sc_r_g1125` on R3, three modes each, with the
release bars, in 106 minutes; each layout's own checks passed but for the
pending item. After it, commits `a3c7641` and `6329812` gave the
derivative's hand-off LEF the minimum design-rule width on its obstructions
and added a probe that routes a top level to a LEF (`make top-route`); in
the same checkout at `6329812` the derivative's views check and the probe
pass, and release 1.4's LEF, left as released, fails the probe with 4,612
violations (*Bistre-SC integration notes*, section Hand-off views of the
derivative). Sign-off reads no LEF view, so the four verdicts stand.
`runs/signoff.csv` holds release 1.4's figures, written with `--record` in
a clean checkout of `4096fdf` (the sign-off command refuses `--record` with
`--release`), and R3's. Figures under *Release 1.4, the L* belong to
release 1.4's layout, those under *Bistre-SC-R* to R3.

Earlier releases carry no tags; they are named by commit:

- Release 1.3 is commit `0725ef4`, layout L23 (`make final` there; `make
  signoff` there signs it off at both grades).
- Release 1.2 is commit `2e6acf8`, layout L20 (`make final` there; `make
  signoff` there signs it off on `signoff/bistre_sc.toml`).
- Release 1.1 is commit `bf8dc9e`, an ECO on release 1.0's routed
  database (`make final` for layout L13, then `make eco1`).
- Release 1.0 is commit `3d119c5`, layout L13 (`make final` there).

The design is nevertheless **not signed off**, because one of the project's
own checks misses its target at both grades on both layouts. It stands in
`signoff/pending` under a key of the project's own:

| item | figure | cause |
|---|---|---|
| `rate_switch_layout` | `clk_core` low phase at the rate mux output in steady rate A: release 1.4 498 ps at SS and FF against 500 ps (base grade), 442 ps against 444 ps (grade 1125), at the leaf 495 and 439 ps; Bistre-SC-R 498 ps against 500 ps, 441 ps against 444 ps, at the leaf 492 and 436 ps (SS) | `clk_a` has phases of exactly half its period, so every delay from the port to the mux output would need equal rise and fall values to 1 ps at both corners; three structures of the mux stage missed, and the tree lengthens the high phase by another 3 to 6 ps by the leaf |

### Release 1.4, the L

The L's bounding box is 168.048 x 168.480 um (28,313 um2) with the
north-east notch of 84.024 x 84.240 um taken out, which leaves an L of
21,235 um2. The figures below come from the clean run of commit `c613e35`
on the patched L23, unless the run column names another. Layout, timing,
drop and power figures rest on the abstract SRAM models, so they are
estimates.

| target | limit | base grade | grade 1125 | run |
|---|---|---|---|---|
| rate A period, `clk_a` and `clk_core` | | 1.0 ns | 0.8889 ns | |
| setup, three modes, SS/TT/FF with OCV | met | +82.9 ps (egress credit on `clk_xs`) | +82.6 ps (`clk_core`, drop counter) | sign-off slack |
| hold, three modes, FF | met | +3.9 ps (scan shift) | +3.9 ps | sign-off slack |
| setup margin at the base grade (release goal) | at least +50 ps | +82.9 ps | | sign-off goals |
| cell area (release goal) | at most 6,518.1 um2, no cell added | 6,518.0 um2 | the same layout | sign-off goals |
| wire length (release goal) | at most 343,367 um | 341,338 um | the same layout | sign-off goals |
| power (release goal at the base grade) | at most 87.03 mW | 86.19 mW | 93.65 mW | sign-off power |
| static IR drop per rail | at most 2% | VDD 1.45%, VSS 1.54% | VDD 1.63%, VSS 1.64% | sign-off ir |
| metal-only change on L23 | no cell added, removed, resized or moved; M6 to M9 and V5 to V9 unchanged | 0 cells; M6 to M9 and V5 to V9 unchanged; 145 nets routed again | the same layout | sign-off frozen |
| slew, capacitance, fanout | met | met | met | sign-off electrical |
| DRC, LVS, routing | clean | clean (DRC deck on 58 of the 289 windows) | the same layout | sign-off |
| skew in every domain and mode | at most 80 ps | 42.0 ps by sign-off, 48.5 ps at most by the clock check (scan shift, SS) | the same tree | sign-off clocks, `make check-clocks` |
| insertion delay through the mux | at most 350 ps (plan 320) | 343.2 ps at most (scan shift, SS) | the same tree | `make check-clocks` |
| SLVT share of cells | at most 25% | 3.9% | the same layout | `make check-slvt` |
| spare cells | about 1% of the placed cells | 385 gates and flops in 55 clusters; 74 used by release 1.4, 311 left | | `make layout-figures` |
| last partial to the egress FIFO, no contention | at most 9 core cycles | 6 cycles (7 from a line's last beat) | the same cycles | `make latency-figure`, testbench on the RTL |
| partials and summaries per 1000 cycles (workload) | at least 4000 and 1000 | 4000 and 1000 | 4000 and 1000 | bench `+test=workload`, sign-off bench |
| rate switch on the RTL, shortest `clk_core` phase | at least 500 ps | 500 ps | | `rate-switch`, RTL |
| rate switch on the routed netlist, shortest phase | half the rate A period | 498 ps (open) | 442 ps against 444 ps (open) | `rate-switch-layout` |
| hand-off timing models against flat timing | within 10 ps | 4.94 ps | 4.94 ps | `views-check` |
| routed netlist against the patched RTL | equivalent | equivalent | | sign-off equiv and rtl |
| placed netlist with the patch, scan ports included, against the patched RTL | equivalent | equivalent | | `make equivalence-eco2` |
| line and branch coverage | 90% | 98.2% and 98.7% (release 1.3: 96.4% and 96.4%) | | sign-off coverage |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (release 1.3: 18 of 20) | | sign-off mutants |
| scan shift through all 16 chains | pass | pass | | scan shift check |
| placed cells | about 40,500 (plan 48,000, corrected) | 38,320 | | `make layout-figures` |
| outline | at most 28,313 um2 | 28,313 um2 | | sign-off goals |

Release 1.3 against release 1.4, from the clean runs of both commits (the
full table is in *Release 1.4* in *Bistre-SC runs*):

| figure | release 1.3 | release 1.4 |
|---|---|---|
| setup, base grade / grade 1125 | +82.9 / +82.9 ps (`clk_core` +83.3 ps at grade 1125) | +82.9 / +82.6 ps |
| hold, rate A / scan shift, FF | +8.3 / +3.9 ps | +8.3 / +3.9 ps |
| power, base grade / grade 1125 | 86.17 / 93.63 mW | 86.19 / 93.65 mW |
| wire | 339,967 um | 341,338 um |
| `clk_core` sinks in rate A, sign-off skew, latest insertion | 10,164, 42.0 ps, 343.2 ps | 10,172, 42.0 ps, 343.2 ps |

Weaknesses that stand, besides the pending item:

- Hold at sign-off is +3.9 ps in scan shift at FF (release 1.2: +6.7 ps).
  The routed round of L23 stops at its 5 ps margin and reached +2.0 ps on
  one SI pin.
- The eight `DROP_PORTS` flops are spare flops without scan, so they are on
  no chain: 8 of the 10,463 flops in use (0.08%), which scan can neither
  load nor observe.
- `make equivalence-eco2` compares the placed netlist with the patch, not
  the routed one, and names the flag flops after their registers in the
  compared copy. On the routed netlist the checker found no relation
  between the registers within 25 minutes; sign-off's equiv and rtl checks
  compare the routed netlist. On its first bad input (bit 3 never
  cleared) the checker ends without a proof rather than with a difference;
  its second (bit 5's read gate left unselected) is proved different
  (`make equivalence-eco2-different`). These jobs now run in `make
  signoff`, not in `make check`.
- Sign-off's DRC deck runs on 58 of the die's 289 windows a draw. On
  release 1.4's layout it passed on the release run's draw and on three more
  (`--seed 2` and `--seed 3` for release 1.4, `--seed 4` for release 1.5);
  the other windows were not checked by the
  deck. The patch's own vias on pins are held to the deck's V1 spacing by
  the routing stage, and the router checks every other rule on the whole
  layout.
- Bit 24 and up of the counters is never reached by the testbench; the
  counter proof (`make counter-proof`) covers those bytes.
- The chip's bump map must give the block the bump alignment of
  *Bistre-SC floorplan*, section Power grid; with the array centred on the
  outline, grade 1125 drops 2.137% on VDD.
- Each die input still has one delay cell at its port.
- A router at a top level can't reach release 1.4's hand-off LEF cleanly:
  `make top-route` gives 4,612 violations, spacing to the obstructions at
  the pin channels, which it takes for wide metal, and shorts at the
  notch. The LEF is left as released; the derivative's remedy, the minimum
  design-rule width on the obstructions, would hide the spacing of the
  egress FIFO SRAMs 0.032 um below the notch's south edge (*Bistre-SC
  integration notes*, section Hand-off views of the derivative).
- The equivalence checks hold `scan_en` at 0, so shift paths are checked by
  the scan shift simulation alone. Capture and at-speed test are not
  checked.
- `runs/signoff.csv` still holds release 1.3's figures, which release 1.4's
  are within 2% of; it was not written again.

Flat timing across a hierarchy does not apply, because the block is one
flat level.

![routed layout of release 1.4](doc/images/layout.png)

The picture shows release 1.4's routed DEF, the patched L23 (`make
routed-image`, build of commit `c613e35`): ingress blue, crossbar orange,
record banks green, dirty buffer purple, egress red, registers yellow,
clocks and resets teal, SRAMs dark grey, wires light grey.

### Bistre-SC-R

Bistre-SC-R has release 1.4's function, built from the patched sources and
synthesized afresh, so the eight `DROP_PORTS` flops are scan flops on its
chains. Its floorplan, pins, grid placement, trees and closure are its own
(*Bistre-SC floorplan*, section Bistre-SC-R; *R1* to *R3* in *Bistre-SC
runs*). The figures below come from run R3 and the whole sign-off runs of
commit `4510f92`'s working copy; they too are estimates where they rest
on the SRAM models.

| target | limit | base grade | grade 1125 | run |
|---|---|---|---|---|
| setup, three modes, SS/TT/FF with OCV (release goal: at least +50 ps at both grades) | met | +95.4 ps (egress credit on `clk_xs`) | +86.1 ps (`clk_core`) | sign-off slack, goals |
| hold, three modes, FF (flow aim: 5 ps) | met | +6.2 ps (scan shift) | +6.2 ps | sign-off slack |
| cell area (release goal) | at most 6,583 um2 | 6,523.6 um2 | the same layout | sign-off goals |
| wire length (release goal) | at most 344,751 um | 342,205 um | the same layout | sign-off goals |
| power (release goals) | at most 87.05 and 94.59 mW | 86.27 mW | 93.74 mW | sign-off power, goals |
| static IR drop per rail, at the derivative's bump alignment | at most 2% | VDD 1.50%, VSS 1.64% | VDD 1.59%, VSS 1.76% | sign-off ir |
| outline | at most 21,600 um2 | 127.116 x 168.480 um, 21,416.5 um2 | the same layout | sign-off goals |
| starting utilization | 52% | 52.0% of the core (cells at scan size and SRAMs) | | floorplan generator |
| slew, capacitance, fanout | met | met | met | sign-off electrical |
| DRC, LVS, routing | clean | clean (DRC deck on 45 of the 221 windows) | the same layout | sign-off |
| skew in every domain and mode | at most 80 ps | 32.4 ps by sign-off, 33.2 ps at most by the clock check (scan shift, SS) | the same tree | sign-off clocks, `make rect-own-checks` |
| insertion delay through the mux | at most 350 ps | 327.0 ps at most (scan shift, SS); 296.6 ps in rate A | the same tree | `make rect-own-checks` (clock check) |
| SLVT share of cells | at most 25% | 2.9% | the same layout | `make rect-own-checks` (SLVT check) |
| spare cells | about 1% of the placed cells | 378 gates and flops in 54 clusters, 1.0%, all unused | | `make rect-layout-figures` |
| rate switch on the routed netlist, shortest phase | half the rate A period | 498 ps (open) | 441 ps against 444 ps (open) | `rate-switch-layout` |
| hand-off timing models against flat timing | within 10 ps | 3.95 ps | 3.95 ps | `make rect-views-check` |
| hand-off LEF reached by a router at a top level | no violation, no open net | 1,343 signal pins, 0 violations, all routed | | `make rect-top-route` |
| routed netlist against the patched RTL | equivalent | equivalent | | sign-off equiv and rtl |
| placed netlist, scan ports included, against the patched RTL | equivalent | equivalent | | `make rect-equivalence` (in `make check`) |
| line and branch coverage, mutants (all, control) | 90%; 26 of 30, 14 of 20 | 98.2%, 98.7%; 30 of 30, 20 of 20 | | sign-off coverage, mutants |
| scan shift through all 16 chains | pass | pass, 10,407 flops, the `DROP_PORTS` flops among them | | scan shift check |
| placed cells | about 40,500 | 38,467 | | `make rect-layout-figures` |

Release 1.4 against Bistre-SC-R (*R3* in *Bistre-SC runs* has the full
tables):

| figure | release 1.4 (L) | Bistre-SC-R |
|---|---|---|
| outline | L of 21,235 um2 in a 168.048 x 168.480 um box | rectangle of 21,416.5 um2 |
| setup, base grade / grade 1125 | +82.9 / +82.6 ps | +95.4 / +86.1 ps |
| hold, FF | +3.9 ps | +6.2 ps |
| power, base grade / grade 1125 | 86.19 / 93.65 mW | 86.27 / 93.74 mW |
| wire, cell area | 341,338 um, 6,518.0 um2 | 342,205 um, 6,523.6 um2 |
| drop, base grade / grade 1125 (worst rail) | 1.54% / 1.64% | 1.64% / 1.76% |
| sign-off skew, latest insertion (clock check) | 42.0 ps, 343.2 ps | 32.4 ps, 327.0 ps |

Weaknesses of the derivative, besides the pending item:

- The routed round again left one scan-in pin short of its 5 ps margin in
  R2 (RSZ-0064), and a stage of delay cells (`flow/rect/hold_fix.tcl`)
  stands behind it. In R3 the round reached the margin and the stage added
  nothing.
- The chip's bump map must give the derivative its own bump alignment
  (*Bistre-SC integration notes*, section Bistre-SC-R), which differs from
  the L's. At the L's alignment the derivative drops 2.31% on VDD at the
  base grade and 2.45% at grade 1125.
- Sign-off's DRC deck runs on 45 of the derivative's 221 windows a draw; it
  passed on the release run's draw and on two more (`--seed 2` and
  `--seed 3`), and the other windows were not checked by the deck.
- `make check` proves the derivative's placed netlist with its scan ports;
  its routed netlist is compared by sign-off's equiv and rtl checks with
  `scan_en` at 0.

![routed layout of Bistre-SC-R](doc/images/layout_rect.png)

The picture shows R3's routed DEF (`make rect-routed-image`), in the
colours of the L's picture.

## Building and testing

The required tool is the installed sign-off command, `signoff`, which judges
the design. The synthesis, layout, simulation and equivalence tools, their
versions and the steps that each one runs are listed in
[tools/README.rst](tools/README.rst). The counter proof uses SymbiYosys
with Yices.

The test command is

    make check

It applies the patches in `eco/` to a copy of the project and runs there the
reference-model tests, the counter proof and its bad input, sign-off's
function checks (lock, design, bench, coverage, mutants), the unit benches,
the four-state reset check, and the random-start, mutant and latency runs of
the testbench, all on the patched sources. It then places Bistre-SC-R
through global placement with its gate checks, proves its placed netlist
with the scan ports equal to the patched RTL (and a copy with a scan output
tied off different), runs the early sign-off run on the placed layout and
the floorplan check with its damaged-rectangle input, and the project's own
checks on the placed layout with a bad input for each. Release 1.4's layout
is frozen, so its flow checks, the equivalence of its placed netlist and of
its patch, and their bad inputs run in `make signoff` (*Bistre-SC project
checks* lists where each check runs). `.ci/run` with an empty environment
took 9 minutes 26 seconds on 8 cores from a clean checkout of commit
`6329812` (release 1.5's checks), and 16 minutes on commit `4510f92`,
against 33 minutes for release 1.4's `make check`.

`make signoff` rebuilds both layouts from a clean checkout and runs, in
turn, release 1.4's flow checks, the whole sign-off of both grades side by
side on release 1.4's layout and its own checks, and then the same on
Bistre-SC-R's layout (the rate switch with the layout's delays at both
grades, the views check, the layout figures and the hold slack at the die
inputs among the own checks). `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, `--release` applies the release bars. The clean run
of all four configurations took 106 minutes on 15 cores (*Release 1.5* in
*Bistre-SC runs*).

Other targets: `make final` builds layout L23, release 1.3's layout, and its
GDS. `make eco2` puts the `DROP_PORTS` patch on it and writes release 1.4's
DEF, netlist and GDS (`build/flow/eco2.def`, `eco2.v`, `eco2.gds`); `make
eco2-sources` builds the patched copy of the sources, and `make
eco2-route-check-bad` shows the layout check of the patch failing on a
routing without its repair passes. `make rect-TARGET` runs any target on
Bistre-SC-R in `build/rect` (`make rect-layout` builds its DEF, netlist and
GDS, `build/rect/rect.def`, `rect.v`, `rect.gds`). `make views` builds the
hand-off views of both grades from release 1.4's database (GDS, LEF,
Liberty for each mode at SS, TT and FF, netlists with and without physical
cells, SPEF, SDC), `make rect-views` those of Bistre-SC-R, and `make
views-check` and `make rect-views-check` hold them to their layouts; `make
top-route` routes a top level to a layout's LEF. `make
path-classes` groups the failing setup endpoints by class at a grade's
constraints, `make layout-figures` counts the placed cells and their area
by origin, the utilization, the spare cells used and left by master and
cluster, the hold and tie cells and the scan-in wire of the routed DEF,
`make die-input-hold` reports the hold slack at the die inputs at FF in
each mode, `make grid-estimate` the flow's static drop estimate, `make
power-sources` writes the supply sources, `make routed-image` the layout
picture, and `make model` the protocol models, which need the `rumur`
package. A stage is redone when the content of one of its inputs changes,
not its date. Make calls must not run side by side on one build folder.

## Documents

- `doc/specification.rst`: the design, its pipeline, clocking and speed
  grades, resets, scan, grid and size
- `doc/interface.rst`: ports, formats, registers and protocol rules
- `doc/integration.rst`: notes for chip integration at both grades
- `doc/design_review.rst`: the review findings and what covers each
- `doc/floorplan.rst`, `doc/clock_tree.rst`, `doc/constraints.rst`,
  `doc/checks.rst`, `doc/protocol_model.rst`
- `runs/`: the layout runs and their records, and the release records
