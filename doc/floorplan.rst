Bistre-SC floorplan
===================

Bistre-SC is laid out as one flat block in an L-shaped outline. The
northeast quarter of the bounding box belongs to the inter-socket link
controller and is blocked for placement and for routing on every layer.
The die ports enter on the west edge, the dirty buffer and the egress FIFO
sit in the southeast quarter, and the egress port leaves on the inner edges
of the notch toward the link controller.

.. image:: images/placement.png
   :width: 300

.. image:: images/layout.png
   :width: 300

The first picture is the placement density of run P3, drawn from its placed
DEF by ``flow/image.tcl``. The second is the routed layout L27 (*L26, R6,
L27 and R7* in *Bistre-SC runs*), drawn from its final DEF by ``scripts/layout_picture.py``
(``make routed-image``). Each standard cell takes the colour of its unit
(ingress blue, crossbar orange, record banks green, dirty buffer purple,
egress red, registers yellow, clocks and resets teal), the SRAMs are dark
grey and the signal wires light grey. Synthesis flattens the logic, so a
cell without a unit's name takes the unit of the named registers nearest to
it.

Besides the layout runs of *Bistre-SC runs*, three runs are named in this
document. S1 is the first synthesis of the full RTL, with a skid depth of 3. S2 is the
synthesis of the RTL with the skid depth set to 4, which this floorplan is
sized from, and P3 is the placement of S2 with the flow as it stands here
(``make place``). An earlier placement left the synchronizers of
``sync_2ff`` on the scan chains, which the floorplan check reported and
which was corrected.

Outline
-------

The outline is sized from synthesis run S2, so that standard cells and
SRAMs fill 52% of the L. Scan flops are counted at their
SDFH size, because the swap comes after the floorplan.

.. list-table:: Outline from synthesis run S2
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after synthesis
     - 31,507 cells, 5,120 um2
   * - DFFHQN flops to be swapped to SDFH
     - 10,385, adding 757 um2
   * - twelve SRAMs
     - 4,869 um2
   * - area to place
     - 10,746 um2
   * - L at 52%
     - 20,666 um2
   * - bounding box
     - 168.048 x 168.480 um
   * - notch
     - x 84.024 to 168.048, y 84.240 to 168.480
   * - core L (1.08 um margin)
     - 20,693 um2, utilization 51.9%

The bounding box is square to within half a micron. Its side is the root of
four thirds of the L area, raised until the L inside the 1.08 um core
margin holds the area at 52% or less, and rounded to two sites in x and two
rows in y so that the notch corner lies on the site and row grid. The
generator is ``flow/floorplan.py``. It reads the netlist and the LEF sizes,
and writes the die and core boxes for the flow and the macro slots for the
floorplan hooks. The SRAM areas come from their abstract LEF views. S1 gave
a box of 164.808 x 165.240 um.

The outline is frozen at 168.048 x 168.480 um, the default of ``OUTLINE`` in
the Makefile, so that a later RTL change moves no macro and no pin. The
generator then only checks that the box lies on the grid of two sites and
two rows. ``make OUTLINE=`` sizes the box from the netlist again.

Regions
-------

Coordinates are in um from the southwest corner of the bounding box. Each
unit sits on the path of its data, in shares of the box. The rate mux cells
are held in an 8 um square region around (71.4, 71.6), 0.425 of the box on
each axis, near the centroid of the L and above their clock pins. Other
regions are not fenced. The floorplan check reports the local utilization
of each.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - contents
   * - ingress
     - x 0 to 35.3
     - eight die port slices, die0 at the north
   * - allocator and crossbar
     - x 35.3 to 80.7, y 55.6 to 101.1
     - equally far from all eight ports
   * - record banks
     - x 57.3 to 84.0, y 99.9 to 167.3
     - two SRAM columns against the notch's west edge
   * - merge logic
     - x 35.3 to 57.1, y 96.9 to 168.5
     - west of the bank columns
   * - egress arbiter
     - x 60.5 to 84.0, y 55.6 to 84.2
     - beside the inner corner
   * - egress FIFO
     - x 84.0 to 137.5, y 56.2 to 84.2
     - four 64x64 SRAMs under the notch's south edge
   * - dirty buffer
     - x 78.0 to 166.9, y 1.1 to 43.1
     - four 256x64 SRAMs along the south edge
   * - dirty lanes and free list
     - x 35.3 to 79.0, y 0 to 55.6
     - between the ingress and the dirty buffer
   * - egress read side
     - x 136.1 to 168.0, y 42.1 to 84.2
     - ``clk_xs`` logic and the output registers

Macros
------

Each SRAM has all its signal pins on M4 along one side edge, the west edge
in R0. Macros are therefore placed R0 or MY, never turned a quarter, and
each pin edge faces a channel free of other macros. ``flow/macros.tcl``
finds the instances of each SRAM by master name, sorts them by name and
places them in the generator's slots, so bank 0 takes the first slot.

.. list-table::
   :header-rows: 1

   * - SRAM
     - size (um)
     - slots, lower left (um) and orientation
     - pin channel
   * - ``fakeregfile_128x64``, banks 0 to 3
     - 8.36 x 33.6
     - (62.241, 133.776) R0, (62.241, 100.176) R0, (75.633, 133.776) R0,
       (75.633, 100.176) R0
     - 5.0 um west of each column
   * - ``fakeregfile_64x64``, egress FIFO
     - 8.36 x 28.0
     - (89.046, 56.208) R0, (97.406, 56.208) MY, (115.776, 56.208) R0,
       (124.136, 56.208) MY
     - 5.0 um outside each back-to-back pair
   * - ``fakeram_256x64``, dirty buffer lanes 0 and 1
     - 16.72 x 42.0
     - (83.538, 1.104) R0, (100.258, 1.104) MY, (127.980, 1.104) R0,
       (144.700, 1.104) MY
     - 5.5 um outside each back-to-back pair

The bank columns stand against the notch's west edge, the east column at
x = 84.024 - 8.36 and the west column one macro and one 5 um channel
further west. The two banks of a column are stacked from the top of the
core.

Every SRAM signal pin is a 0.024 um square on M4, so a macro's lower edge
lies on the 0.048 um pitch of the M4 tracks, and each pin lies on a track
(the router refuses a pin off its tracks, DRT-0073). The banks' pins end
0.024 um short of a supply bar of the macro, so the bank columns are also
moved west, by at most 0.036 um, until an M3 track passes through the pin
centres. With the pin centre off that grid the router's access point lies
just outside the pin, and its wire breaks the spacing to the supply bar.
Run P3 was placed with the earlier slots, whose lower edges lay on the row
grid (y 133.650, 99.900, 56.160 and 1.080) and whose bank columns stood at
x 62.262 and 75.654. The dirty-buffer pairs end one channel short of the core's east edge,
so their span is 4 x 16.72 + 4 x 5.5 = 88.88 um. The FIFO's bottom edge
lies 13.1 um above the dirty buffer's top edge, which leaves the 256-bit
read path room to run north. Each dirty-buffer pair holds one lane, so the
two SRAMs that share an address are back to back.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
     - placement
   * - ``dieN_valid``, ``dieN_data``, ``dieN_ready``
     - west
     - M4 and M6 in turn
     - eight bands of 130 pins, 20.6 um each, die0 at the north
   * - ``die_reset``
     - west
     - M4
     - at the north end
   * - ``egr_valid``, ``egr_reset``, ``egr_data``
     - notch's south edge
     - M5
     - 258 pins from x 86.0 to 166.0, drawn inside the L
   * - ``clk_xs``, ``egr_credit``
     - notch's west edge
     - M4
     - at y 85.3 and 86.7, next to the corner and below the bank columns
   * - ``clk_a``, ``clk_b``, ``clk_scan``
     - south
     - M5
     - at x 70.4, 71.4 and 72.4, below the rate mux
   * - resets, ``ccu_*``, ``scan_*``
     - south
     - M5
     - 39 pins from x 36 to 68.9

The egress pins lie on the notch's south edge inside the die, not on its
boundary. Their upper ends stand 0.1 um below the notch's routing
blockage, and ``clk_xs`` and ``egr_credit`` end 0.1 um west of it, because a
wire that ends on a pin touching the blockage breaks the end-of-line rule. Four rows under that edge end at the notch's west edge, because
the pins above them leave no room for the rails' vias, and the grid
builder could not join those rails to the straps until the rows were cut.

The notch's keep-out (``flow/post_floorplan.tcl``) is a placement blockage
over the notch and the 1.08 um pin band under its south edge, and routing
blockages on M1 to M9 over the notch. Global placement sees the placement
blockage only as density, so a small cell drawn by a pin on the notch's
edge can come to rest inside it. ``flow/notch_clear.tcl``, the first step
after global placement, therefore moves every movable cell whose centre
lies in the blockage to just outside the nearer of its west and south
edges, before the chains are stitched and the cells legalized. On L27 it
moved ``egr_credit``'s input buffer 0.76 um west and 17 output buffers of
the south edge's pins 0.25 to 0.32 um south (*L26, R6, L27 and R7* in
*Bistre-SC runs*).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the cell rows
     - 0.018
     - 0.27 (rows)
   * - M5
     - straps, VDD and VSS
     - 0.12
     - 2.7
   * - M6
     - straps, VDD and VSS
     - 0.288
     - 5.4
   * - M7
     - straps, VDD and VSS
     - 0.544
     - 5 for each net
   * - M8
     - mesh, horizontal
     - 1.92
     - 6 for each net, VSS 3 um from VDD
   * - M9
     - mesh, vertical, block pins
     - 1.92
     - 6 for each net, VSS 3 um from VDD
   * - M5, over each SRAM
     - straps, VDD and VSS
     - 0.312
     - 1.44 for each net
   * - M6, over each SRAM
     - straps, VDD and VSS
     - 0.416
     - 1.92 for each net
   * - M7, over each SRAM
     - straps, VDD and VSS
     - 0.544
     - 2.088 for each net

M6 and M8 both run east to west in this kit, so they cannot meet in via
stacks alone. A first grid without M7 straps joined them only where an M6
strap happened to lie under an M8 strap, five places in all, in via arrays
across the whole block that broke the M7 width and V6 spacing rules (run L5
in *Bistre-SC runs*). M7 therefore carries one VDD and one VSS strap every
5 um, and takes 22% of the M7 tracks outside the SRAMs from the signals.
The M5 straps stand at half the platform's pitch, because the 18 nm rails
on M1 and M2 carry a cell's current only a short way to the nearest tap.
The vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um, and those from
M7 to M8 and from M8 to M9 one of 0.114 um, because the default cut arrays
break the spacing rules of V6, V7 and V8. The grid stops at the notch, whose
routing blockages cover M1 to M9.

M8 and M9 carry no signals, so their straps are as wide and as close as the
rules allow: 1.92 um, under the maximum width of 2 um, with 1.08 um between
straps, over the wide-metal spacing of 1 um.

Each SRAM draws about 10 mA at sign-off's power (see below). Its supply bars
on M4 join the grid through a macro grid with a 2 um halo, which over each
SRAM puts M5 straps 0.312 um wide every 1.44 um, M6 straps every 1.92 um and
M7 straps every 2.088 um for each rail, joined down to the bars and up to
the M8 mesh. The platform's M5 straps, 0.12 um wide every 5.4 um, had taken
each SRAM's current at one or two places a rail. The M5 straps start 0.5 um
inside the macro, so that they stay at least 0.22 um off the signal pins on
either edge, however the macro is mirrored. With the M6 straps every
1.92 um, global routing overflows by 27 tracks on M6 along the FIFO row
under the notch (runs L12a and L13), which detailed routing clears.

The sign-off command feeds each rail at points on its M9 straps 40 um apart,
standing for the bumps above the block. ``scripts/power_sources.py`` writes
them from the routed DEF into the sign-off configuration (``make
power-sources``, ``signoff/layout.toml``). The bumps lie on a checkerboard of
20 um tiles: each rail has a bump every 40 um in x and y, the VSS bumps
20 um east and 20 um north of the VDD bumps, and each bump feeds the nearest
strap of its rail. Bumps over the notch are left out, which leaves 12 on
each rail.

.. list-table:: Supply sources (M9 strap and height, um)
   :header-rows: 1

   * - rail
     - columns (x)
     - rows (y)
     - left out
   * - VDD
     - 19.08, 61.08, 97.08, 139.08
     - 19.24, 59.24, 99.24, 139.24
     - the four over the notch (x 97 and 139, y 99 and 139)
   * - VSS
     - 40.08, 76.08, 118.08, 160.08
     - 39.24, 79.24, 119.24, 159.24
     - the four over the notch (x 118 and 160, y 119 and 159)

No bump can stand over the notch, so the straps along the notch's west and
south edges are fed from one side only, and the drop gathers there, at the
record bank RAMs on the west edge and at the FIFO RAMs and their clock
buffers on the south edge (``scripts/drop_map.py`` on sign-off's drop
analysis, run L21 in *Bistre-SC runs*). The worst drop follows the distance
from those spots to the nearest bump of the rail, because most of the
resistance lies in the M8 and M9 mesh, which already has the widest straps
and the least spacing that the rules allow (the flow's estimate lost 27% of
the worst drop with the M8 and M9 resistance halved, and 1 to 4% with that
of M5, M6, M7 or the vias halved). Up to release 1.2 the checkerboard was
centred on the outline, which put the nearest VDD bumps 29 um from the west
edge and 30 um from the south edge, and the nearest VSS bumps 8 and 10 um.
VDD then carried the worst drop, 1.965% in release 1.2 and 2.137% at speed
grade 1125. The checkerboard now stands 5 um east and 5 um north of that
position, which brings the nearest VDD bumps to 23 and 25 um from those
edges and the VSS bumps to 8 and 5 um, and keeps every bump on the block.
With a larger offset VSS bumps fall off the east or north edge or over the
notch. The chip's bump map must give the block this alignment, with VDD
bumps centred at x = 19.02 + 40i um and y = 19.24 + 40j um in the block's
coordinates and VSS bumps 20 um east and north of them. Each bump feeds the
nearest strap of its rail, which the table gives.

How the grid came to this (runs L10 to L13 in *Bistre-SC runs*); the last
column is the flow's own estimate (``make grid-estimate``) with the SRAMs at
the specification's figures alone:

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - sign-off drop, VDD
     - sign-off drop, VSS
     - flow estimate, VDD and VSS
   * - L10
     - M7 to M9 straps 20 um apart for each rail, M8 and M9 1.6 um wide
     - 10.6%
     - 16.6%
     - not run
   * - L11
     - M7 to M9 straps 10 um apart
     - 6.3%
     - 7.7%
     - 2.30%, 2.15%
   * - L12
     - M8 and M9 1.92 um wide, 6 um apart; SRAM macro grids; feed points
       centred on the outline
     - 3.0% (2.27% under the present limits)
     - 1.7% (1.56%)
     - 1.26%, 0.78%
   * - L13
     - M5 straps every 2.7 um, M7 every 5 um; SRAM grids' M6 every 1.92 um
       and M7 every 2.088 um
     - 1.93%
     - 1.10%
     - 0.94%, 0.50%
   * - L20
     - the grid of L13, on the layout rebuilt from the RTL
     - 1.965%
     - 1.09%
     - not run
   * - L21
     - the grid of L13, at speed grade 1125 (93.74 mW), bumps centred
     - 2.137%
     - 1.16%
     - not run
   * - L21
     - bumps moved 5 um east and north; base grade, then grade 1125
     - 1.45%, 1.63%
     - 1.55%, 1.64%
     - not run

All are estimates, because most of the power is that of the abstract SRAM
models. Up to L12 sign-off added the specification's 26 mW for the SRAMs to
the 57 mW that their abstract Liberty views already state. Under the present
limits it adds 3 mW only to each 256x64 RAM, so the SRAMs draw 68.8 of the
block's 87.1 mW in L13's sign-off run (86.0 mW in L20's); the flow's
estimate counts the SRAMs at the specification's 26 mW alone. The worst VDD
drop of L13 lies at a leaf buffer of the ``clk_xs`` tree beside the FIFO,
under the notch's south edge, about 33 um from the nearest VDD feed point;
that of L20 at the same spot, at a buffer of the FIFO SRAMs' read clock
(108.2, 81.8 um), 0.7 mV inside the limit.

Clocks
------

``clk_a``, ``clk_b`` and ``clk_scan`` enter on the south edge directly below
the rate mux, which sits near the centroid of the L so that one tree below
its OR cell reaches the ingress column, the bank columns and the dirty
buffer at about equal distance. The SRAM clock pins hang on that tree,
not on a separate macro tree (*Bistre-SC clock tree*).
``clk_xs`` enters at the notch's inner corner and runs about 25 um to the
rate mux region, where its gate and OR cell are, and the ``clk_xs`` tree
then serves the FIFO read ports and the egress read side. Insertion delay and skew as built are given in
*Bistre-SC clock tree*.

Scan
----

The floorplan stage swaps every DFFHQN flop for the SDFH of the same drive
and threshold, and ties its scan enable to ``scan_en``. Flops of the rate
mux, of the reset controller and of every synchronizer stay plain. A
synchronizer is found by its first stage, a register named ``meta``, and
all flops of its instance are left out. Once global placement has placed
the cells, the flops are sorted into a serpentine over 6 um bands, the
``clk_core`` flops are cut into 15 chains of equal length, and the
``clk_xs`` flops form chain 15. The clock of each flop is found by tracing
its clock pin back through clock gates to the OR cell of its tree.
``build/flow/scan_chains.txt`` lists every chain in this order.

.. list-table:: Chains of L27
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 14
     - ``clk_core``
     - 676 (chain 14: 664)
   * - 15
     - ``clk_xs``
     - 279

After the clock tree each chain is ordered again, with the same flops, from
the flop nearest its ``scan_in`` pin to the flop nearest its ``scan_out``
pin, taking the flops of one clock leaf in a row (*Bistre-SC specification*,
section Scan). ``build/flow/scan_chains_cts.txt`` lists that order, which
the final layout has. Each ``scan_out`` port is driven by its own buffer,
placed beside the chain's last flop.

Up to release 1.1 the stitch ran at the hook after global placement without
the pins. The pins are placed with the floorplan, so the flow skips that
placement, and every cell was still unplaced when the stitch sorted the
flops by place. The stable sort then kept the database's order, which is
that of the instance names, and L13's chains followed the names. The
name-order chains were already in the netlist during global placement,
which pulled each chain's flops together, so they came to only 1.28 to
2.25 times a nearest-neighbour tour of their flops. The stitch now follows
global placement itself (*L15* in *Bistre-SC runs*).

.. list-table:: Scan-in wire of L27 (``make layout-figures``)
   :header-rows: 1

   * - figure
     - L27
   * - routed length of all nets on SI pins (um)
     - 61,443
   * - Manhattan length of the chain links, flop to flop (um)
     - 22,427
   * - longest chain, Manhattan (um)
     - 1,677 (chain 11)

The routed figure counts whole nets, and most SI nets are a flop's own QN
net with functional loads (10,265 of 10,407), so the Manhattan length of the
links is the measure of the chain order.

Tie cells
---------

After the floorplan, tie cells of one kind whose single load lies on the
same SRAM or in the same module are joined, up to eight pins a cell, and
the joined nets are kept from later repair, which would split them again.
The totals and the pins that the ties serve are given in *Bistre-SC
specification*, section Timing repair.

.. list-table:: Tie cells of L27 by pins driven (``make layout-figures``)
   :header-rows: 1

   * - pins driven
     - tie cells
   * - 1
     - 7
   * - 3
     - 9
   * - 5 and 6
     - 56
   * - 7
     - 59
   * - 8
     - 69

The table counts the spare clusters' 110 tie cells too, which drive five to
seven pins each.

Spare cells
-----------

The block carries 385 spare gates and flops for a later metal-only change,
1.0% of the 37,972 placed cells of L27. They are added after global
placement by ``flow/spare_cells.tcl``, in 55 clusters on a square grid over
the standard-cell rows. A grid point is dropped where its cluster would come
within 6 um of an SRAM, which keeps the pin channels and the channels
between the SRAMs clear, or within 2 um of the notch's placement blockage or
the rate mux region. The pitch is the largest, in steps of 0.1 um, that
leaves room for 54 clusters, and comes to 14.4 um. Each cluster takes two
adjacent rows about 2.3 um long. Legalization moves no spare by more than
1.8 um, and the clusters stay whole among the logic. The spares and their
tie cells take 48.1 um2, 0.7% of the cell area.

.. list-table:: Spare cells, the gates and tie cells LVT and the flops RVT
   :header-rows: 1

   * - cell
     - in a cluster
     - in the block
     - inputs tied
   * - INVx2
     - 2
     - 110
     - low
   * - BUFx2
     - 1
     - 55
     - low
   * - NOR2x1
     - 1
     - 55
     - low
   * - DFFHQNx1
     - 1
     - 55
     - low, clock included
   * - NAND2x1
     - 1
     - 55
     - high
   * - AOI21x1 or AOI22x1, by turns
     - 1
     - 28 and 27
     - high
   * - TIELOx1 and TIEHIx1
     - 1 of each
     - 110
     -

Every input of a spare is tied to a tie cell of its own cluster, and every
output is left open. The TIELOx1 drives seven pins and the TIEHIx1 five or
six. The spare flops' clock pins are tied low, and no spare flop is a sink of
a clock tree. The spare gates, their tie cells and the tie nets are set
dont_touch, which keeps repair from sizing or removing the gates and from
splitting the tie nets. The flops are left free of dont_touch, because the
tree builder stops on a dont_touch flop (ODB-0370) even when its clock is
tied. The cells are named ``spare_<cluster>_<kind>`` (``spare_12_nand2``,
``spare_12_tielow``) and the tie nets ``spare_<cluster>_low`` and
``spare_<cluster>_high``. ``make layout-figures`` counts the spares and
their tie cells as an origin of their own and lists them by master, with the
number whose output is wired. The clock check sets aside a spare flop
whose clock pin is on a tie cell, and fails on any other flop without a
clock (*Bistre-SC project checks*). With the spares in, L27 passed
sign-off's placement, routing, DRC, LVS, equivalence and drop checks at
both speed grades.

The flops were placed as LVT cells and leave the flow as RVT, like the
block's other flops.

A metal-only change takes the nearest cluster to its logic. The inputs that
it needs are taken off the tie net and joined to the change's nets, the
output is joined to the loads, and only those nets are routed again. Every
base layer stays as it is. An input of a NAND or AOI gate that the
change does not use can stay on the tie high, and an unused NOR input on the
tie low. A spare flop that is put to use needs its clock pin on a leaf net
of its domain's tree, and the skew at that leaf must then be checked again.

No spare is used in L27 (``make layout-figures`` finds no spare output
wired). Release 1.4's ``DROP_PORTS`` was made this way on L23 (*ECO2* in
*Bistre-SC runs*), a layout that builds at commit ``9cd784e``. The sources
hold the register, and its flags are scan flops on the chains.

Cell count by unit
------------------

The count comes from a synthesis with every module kept, so that each cell
carries the path of its unit. Its totals differ from the flat builds of the
same RTL by up to 3% (30,467 against 30,592 for S1, 32,485 against 31,507
for S2).

.. list-table:: Cells at synthesis against the estimate
   :header-rows: 1

   * - unit
     - S1 cells
     - S2 cells
     - S2 registers
     - estimate
   * - ``die_ingress`` (8)
     - 8,444
     - 10,398
     - 5,360
     - 12,000
   * - ``partial_xbar``
     - 1,147
     - 1,118
     - 32
     - 2,500
   * - ``dirty_buffer``
     - 4,290
     - 4,387
     - 690
     - 3,500
   * - ``record_bank`` (4)
     - 10,417
     - 10,521
     - 3,108
     - 9,500
   * - ``egress_arbiter``, ``egress_fifo``
     - 2,272
     - 2,229
     - 409
     - 3,500
   * - ``config_regs``
     - 3,720
     - 3,687
     - 770
     - 2,000
   * - ``clock_rate_mux``
     - 26
     - 26
     - 8
     - 100
   * - top, resets, rate sequencer
     - 151
     - 119
     - 28
     -
   * - total
     - 30,467
     - 32,485
     - 10,405
     - 33,100

At a skid depth of 3 (S1) the total is 8% under the estimate of 33,100
cells. The fourth skid entry adds about 1,950 cells over the eight ports,
close to the 2,000 estimated, and brings the total to 2% under. The
ingress stays 13% under its estimate, and the record banks are 11% and the
register block 84% over theirs.

Placement
---------

.. list-table:: Run P3, after placement, placement parasitics, ss corner
   :header-rows: 1

   * - mode
     - clock
     - setup WNS (ps)
     - target (ps)
   * - rate_a
     - ``clk_core`` (``clk_a``)
     - +55.2
     - -50 or better
   * - rate_a
     - ``clk_xs``
     - +162.2
     - -44 or better
   * - rate_b
     - ``clk_core`` (``clk_b``)
     - +58.7
     - -67 or better
   * - rate_b
     - ``clk_xs``
     - +106.2
     - -44 or better
   * - scan_shift
     - ``clk_scan``
     - +598.6
     -

These slacks are estimates: they rest on the abstract SRAM timing views and
on placement parasitics with ideal clocks, before clock tree synthesis. They
include the constraints' OCV derates and setup uncertainty. No path misses
at this stage (TNS 0 in every mode).

.. list-table:: Run P3, utilization and congestion
   :header-rows: 1

   * - figure
     - value
   * - utilization over the L after repair
     - 53.4%
   * - SLVT share of standard cells
     - 5.8%
   * - local utilization, ingress
     - 46.3%
   * - local utilization, allocator and crossbar
     - 56.9%
   * - local utilization, merge logic
     - 31.7%
   * - local utilization, egress arbiter
     - 55.1%
   * - local utilization, dirty lanes and free list
     - 43.2%
   * - local utilization, egress read side
     - 6.2%
   * - global route usage, M2 to M7
     - 23.1%, one track of overflow on each of M5 and M6
   * - tightest area
     - (50.2, 76.4) to (52.4, 78.7), 102% of capacity

The egress read side holds few cells. The placer draws the ``clk_xs``
registers toward the FIFO's read ports rather than into this region, which
has no fence.

Checks
------

``scripts/check_floorplan.py`` holds the layout after global placement and
the flow's settings to these rules: utilization over the L within 3 points
of 52%, SLVT at most 25% of the standard cells, no cell in the notch and the
notch blocked for placement and on M1 to M9, every SRAM fixed, R0 or MY and
with its pin channel clear, every port on its edge and layer with the die
ports in order, the grid on its layers (M1, M2 and M5 to M9) with its pins
on M9, the flow's signal layers set to M2 to M7, and 16 chains stitched as listed, with
no excluded flop on them and none ending on a synchronizer's first stage.
Buffers and inverter pairs that repair puts on a chain are followed. A
movable cell is judged in the notch by its centre, because global
placement does not legalize, and a cell whose centre lies within a row of
the notch's edge is left to the legalizer. ``make check-floorplan-fails``
runs the check on a layout written to break it and passes only if the
check fails for the expected reasons.

The check also holds each chain's order to its flops' places. The chain's
Manhattan length, taken through its flops in order, must not exceed 3.0
times a greedy nearest-neighbour tour from its first flop. On L20's global
placement the longest chain comes to 2.10 times its tour (chain 11).
``make check-floorplan-name-order`` stitches the same placed flops again in
instance-name order (``tests/cases/name_order_chains.py``) and passes only
if the check then fails with the order message alone. On L20's placement
every one of the 16 chains fails, chain 0 at 4,297.3 um against a tour of
747.6 um.

``flow/ci_checks.tcl`` runs in CI after global placement. It fails on a
constraint that names nothing, on an unconstrained endpoint in the flow's
constraints or any mode's, on a macro that is not fixed, is turned, leaves
the core, enters the notch or overlaps another, on a supply pin without its
net, and on a supply grid that is not whole (judged on the floorplan, before
cells leave their rows). ``make ci-checks-fail`` shows it rejecting a
constraint on a port that does not exist.

Open items
----------

- The floorplan check reads the signal layers from the flow's settings
  only. Wires above M7 are first judged by the sign-off routing check.
- The egress read side's region is nearly empty. The ``clk_xs`` paths meet
  timing without a fence there (runs L10 to L12), so none was added.
- Global routing leaves 38 tracks of overflow on 37 gcell edges (L20), all
  on M6, with the tightest spot at (102.6, 66.1) in the FIFO row under the
  notch, where the SRAM grid's M6 straps stand every 1.92 um. Detailed
  routing clears it.
- The final DEF keeps the notch's placement blockage but not its routing
  blockages on M1 to M9. No wire lies over the notch in L20's final DEF,
  and the abstract carries no obstruction there.
- The synchronizers are recognized by the name of their first register,
  ``meta``, in ``sync_2ff`` and ``reset_sync``. A synchronizer written
  another way would be put on a chain, and the floorplan check would not
  see it.
- The chain order check would not have caught L13's name-order chains,
  which global placement had already pulled together (at most 2.25 times
  their tour). It catches a wrong order where the chains are stitched after
  placement, as the present flow stitches them.
- Every die data input still carries one hold cell after its delay cell
  (1,012 on the worst hold paths of the die inputs in L27), because the
  input's hold check pays the derate of both clock paths (*Bistre-SC timing
  constraints*, section Port budgets).

Bistre-SC-R
-----------

Bistre-SC-R is the derivative for an I/O die floorplan that places the
inter-socket link controller away from the home slices and gives each slice
a rectangle. It is layout R7 (*L26, R6, L27 and R7* in *Bistre-SC runs*),
and its function, testbench and constraints are shared with the L. Only the outline,
floorplan, pins, grid placement, clock trees and closure are its own. ``make
SHAPE=rect`` selects its floorplan generator, ``flow/rect/floorplan.py``,
and its hooks in ``flow/rect/``, and ``make rect-TARGET`` runs any stage of
the flow for it in ``build/rect``. The generator imports the L's generator
for its constants, LEF and netlist readers and grid rounding, and the hooks
source the L's unchanged pin, floorplan and scan scripts and then change
only what the rectangle changes. The L's scripts read a notch, so the
rectangle's settings give them an empty one at the northeast corner. The L's
pin script then puts the egress pins on that corner, and the rectangle's pin
hook places them again on the east edge. The L's floorplan hook draws a
keep-out of no area there, which the rectangle's hook removes again.

.. image:: images/placement_rect.png
   :width: 300

.. image:: images/layout_rect.png
   :width: 300

The first picture is the placement density of run R3 (*R3* in *Bistre-SC
runs*), which was not drawn again for later runs. The second is R7's routed
layout in the colours of the L's picture (``make rect-routed-image``).

Outline
~~~~~~~

The rectangle keeps the L's west edge, 168.480 um, so that the socket
fabric's channel to the die ports is unchanged. Its width is the least on
the grid of two sites at which the core, 1.08 um inside the die as in the
L, holds the placed area at 52% or less. The placed area is counted as for
the L, with every flop at its scan size.

.. list-table:: Outline from the derivative's synthesis, R5 to R7
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after synthesis
     - 31,935 cells, 5,168.3 um2
   * - DFFHQN flops to be swapped to SDFH
     - 10,443, adding 761.3 um2
   * - twelve SRAMs
     - 4,868.9 um2
   * - area to place
     - 10,798.4 um2
   * - die
     - 127.116 x 168.480 um, 21,416.5 um2
   * - core (1.08 um margin)
     - 20,782.7 um2, utilization 52.0%

No placement or routing blockage is drawn. The outline is not frozen, so
an RTL change of the derivative resizes it.

Macros and regions
~~~~~~~~~~~~~~~~~~

Data flow from the west edge to the east edge: the ingress column, the
allocator and crossbar, the record banks and their merge logic, the dirty
buffer, and the egress FIFO with its read side against the east edge. The
rectangle is as tall as the L but 41 um narrower, which leaves no room for
the L's row of four dirty-buffer RAMs along the south edge. The two
dirty-buffer pairs therefore stand in the southeast and northeast corners,
one lane each, and the two FIFO pairs are stacked between them at the
middle of the east edge, so the 256-bit read path from either lane to the
FIFO is about as long as in the L. The record banks stand in two columns at
mid-height, where the eight ports reach them over equal distances, 17.5 um
west of the dirty buffer's pin channel, which holds the egress arbiter.

.. list-table::
   :header-rows: 1

   * - SRAM
     - slots, lower left (um) and orientation
     - pin channel
   * - ``fakeregfile_128x64``, banks 0 to 3
     - (47.769, 84.144) R0, (47.769, 50.544) R0, (61.161, 84.144) R0,
       (61.161, 50.544) R0
     - 5.0 um west of each column
   * - ``fakeregfile_64x64``, egress FIFO
     - (104.274, 53.712) R0, (112.634, 53.712) MY, (104.274, 86.784) R0,
       (112.634, 86.784) MY
     - 5.0 um outside each back-to-back pair; the east one runs to the
       core's edge
   * - ``fakeram_256x64``, dirty buffer lanes 0 and 1
     - (87.048, 1.104) R0, (103.768, 1.104) MY, (87.048, 125.376) R0,
       (103.768, 125.376) MY
     - 5.5 um outside each back-to-back pair

Other units are not fenced. The floorplan check reports the local
utilization of each region, here from run R3's placement (``make
rect-place``), which was not run again for R5 to R7.

.. list-table:: Regions of Bistre-SC-R
   :header-rows: 1

   * - region
     - place
     - contents
     - local utilization, R3
   * - ingress
     - x 0 to 35.6
     - eight die port slices, die0 at the north, and the dirty lanes' data
       registers
     - 47.7%
   * - allocator and crossbar
     - x 35.6 to 48.3, y 101.1 to 128.0
     - at the north end of the west bank column's pin channel
     - 55.1%
   * - merge logic
     - x 35.6 to 72.5, y 40.4 to 124.7
     - bank pipelines around and between the bank columns
     - 37.8%
   * - egress arbiter
     - x 72.5 to 100.4, y 37.1 to 124.7
     - completion queues and arbiter, between the banks and the FIFO
     - 57.8%
   * - dirty lanes and free list
     - x 54.7 to 86.4, y 124.7 to 156.7
     - west of the northeast dirty-buffer pair
     - 31.2%
   * - egress read side
     - x 99.2 to 127.1, y 43.8 to 124.7
     - ``clk_xs`` logic and output registers around the FIFO pairs
     - 20.9%

The register block lies south of the banks (x 36 to 82, y 16 to 53) in no
region of the table. Over the whole core, cells and SRAMs filled 53.4%
after placement and repair in R3.

The bank columns start on the M4 pitch below the middle of the core and
step down that pitch until both edges of the SRAM grid's 2 um halo lie
between two rails. A halo edge on a rail left that rail's segment beside
the bank without a via to the straps (PDN-0257, run R1). The banks' pins
lie on M3 tracks as in the L. The rate mux region stands at the centroid of
the clock sinks of the first placement, (41.948, 83.398) um, 0.330 and 0.495
of the box (*R1*).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
     - placement
   * - ``dieN_valid``, ``dieN_data``, ``dieN_ready``, ``die_reset``
     - west
     - M4 and M6 in turn
     - the L's: the same positions, layers and pitch
   * - ``egr_valid``, ``egr_reset``, ``egr_data``, ``egr_credit``,
       ``clk_xs``, ``rst_xs_n``
     - east
     - M4 and M6 in turn
     - 261 pins from y 124.8 down to 43.7, beside the FIFO and its read
       side; ``clk_xs``, ``rst_xs_n`` and ``egr_credit`` at the middle,
       the data bits in descending order from the north
   * - ``clk_a``, ``clk_b``, ``clk_scan``
     - south
     - M5
     - at x 40.9, 41.9 and 42.9, below the rate mux
   * - ``rst_core_n``, ``ccu_*``, ``scan_*``
     - south
     - M5
     - the L's order between x 36 and 39.4, with ``rst_xs_n``'s place left
       empty

The egress port, its clock and its reset leave by the east edge, where the
link controller's channel meets the rectangle, next to the FIFO's read
side and the egress output registers. The clock controller handshake, the
core reset and the scan ports stay on the south edge beside the rate mux
and its sequencer, as in the L, and the rate clocks enter directly below
the mux.

Grid and bumps
~~~~~~~~~~~~~~

The grid is the L's, built by the same script over the rectangle: signals
on M1 to M7, the M8 and M9 mesh with the block's pins on M9, and the SRAM
grids over the macros. The feed points stand for the I/O die's bumps, 40 um
apart on each rail, and cover the whole rectangle,
with 16 on ``VDD`` and 12 on ``VSS`` (``make rect-power-sources``,
``signoff/layout_r.toml``). The array starts 4.08 um inside the west edge,
not at the L's alignment, so that four ``VDD`` columns span the block and
the FIFO's read side at the east edge has a column 2.4 um from its clock
buffers. At the L's alignment the east 26 um had no ``VDD`` column and the
drop reached 2.31% there on R3 (*R3* in *Bistre-SC runs*).

.. list-table:: Supply sources of Bistre-SC-R (M9 strap and height, um)
   :header-rows: 1

   * - rail
     - columns (x)
     - rows (y)
   * - VDD
     - 7.08, 43.08, 85.08, 121.08
     - 19.24, 59.24, 99.24, 139.24
   * - VSS
     - 22.08, 64.08, 106.08
     - 39.24, 79.24, 119.24, 159.24

Spare cells
~~~~~~~~~~~

The L's script places 54 clusters of the L's kinds at a 14.6 um pitch (the
L: 55 at 14.4 um), 378 gates and flops, 1.0% of the 37,894 placed cells of
R7. All are unused (``make rect-layout-figures``).

Open items of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The L's pin and floorplan scripts are sourced with an empty notch, so
  they draw the L's egress pins on the northeast corner and a keep-out of no
  area, which the rectangle's hooks then replace and remove. A change to
  the L's scripts reaches the derivative through them.
- The bump alignment is the derivative's own, and its east ``VDD`` column
  is fed from bumps at the block's east edge (section Grid and bumps).
- The register block lies in none of the floorplan check's regions.
- The ``clk_xs`` tree starts at the rate mux region, 85 um from its pin on
  the east edge (*Bistre-SC clock tree*, section Bistre-SC-R).
