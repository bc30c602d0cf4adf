Bauxite-LTM physical design
===========================

``bauxite_ltm`` is laid out as one flat block in IHP SG13G2. The core is a
rectangle of 4,063.20 x 1,016.82 um (8,465 sites by 269 rows), 10 um inside
the die on every side, with the long axis east to west. The ten SRAM macros lie in
two rows along the long edges, and the logic fills the band between them. The
scripts in ``flow/`` place and connect everything by query and use only
OpenROAD commands. The outline was fixed at RTL freeze for 54% utilization
with the routed design.

Floorplan
---------

The sizes follow from the macros. A 512x64 macro is 784.48 x 191.34 um and a
256x64 macro 784.48 x 118.78 um, 1,387,180 um2 for all ten.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - North row, flush with the core's north edge, R0
     - 4 x 784.48 by 191.34
     - GRID0 and GRID1 from the west corner, GRID2 and GRID3 from the east corner
   * - South row, flush with the south edge, MX
     - 4 x 784.48 by 191.34
     - GRID4 and GRID5 from the west corner, GRID6 and GRID7 from the east corner
   * - North channel
     - 915.68 by 191.34
     - every north pin, the register bus interface and the synchronizers
   * - South channel
     - 915.68 by 191.34
     - logic of the band, chosen by the placer
   * - Middle band
     - 4,063.20 by 634.14
     - LINE0 (MX) and LINE1 (R0) back to back at the west end, centred, and
       all other logic
   * - Line SRAM channels
     - 784.48 by 196.4, twice
     - logic of the band, chosen by the placer: the grid builder's cell sums,
       partial sums and means in both channels from x = 200 um to their east
       end, and in the north channel part of the input stage's datapath (37
       input registers at x = 320 to 410 um)

Every grid macro has its pins on the edge that faces the band, so the two rows
face each other across 634.14 um, and each line SRAM faces a grid macro across
196.4 um. The band height is the core height less two grid rows
(1,016.82 - 2 x 191.34), and each line SRAM channel is half of what the two
line SRAMs and the gap between them leave of it
((634.14 - 2 x 118.78 - 3.78) / 2).

Neighbouring macros never abut. GRID0 and GRID1, GRID2 and GRID3, and their
twins in the south row are 4.8 um apart, and LINE0 and LINE1 3.78 um (one
row). Abutted, their edge shapes broke the kit's Metal1 (M1.b), Metal2
(M2.b) and NWell (NW.b1) spacing rules at the shared edges (run record
"Routed design at RTL freeze"). No row lies within 4 um of a macro, so the
gaps hold no cell and no filler.

Utilization is (macro area + standard cell area) / core area, with fill
cells left out. The core is 4,131,543 um2, so the 54% of the specification
leaves 843,853 um2 for standard cells, scan flops, clock tree and repair
included. The width was chosen from a routed trial on a core 180 um wider,
whose cells came to 844,000 um2 after global route, and the height keeps the
line SRAM channels under 200 um.

Keep-outs
---------

No cell is placed within 4 um of a macro edge that faces the core, so that the
router reaches the pins. Soft keep-outs of 30 um lie across the mouths of the
north channel and of the two line SRAM channels, where their wires turn into
the band; repair buffers may still use them.

A fourth soft keep-out, also 30 um tall, lies across the south channel's
mouth from the edge of the south row's halo (y = 206.68 to 236.68 um) and
reaches 60 um, two mouths' widths, over GRID5 and GRID6 on either side
(x = 1,523.84 to 2,559.52 um). The grid banks' pins, the channel's wires and
the band's east-west wires meet there, and the global route overflowed above
GRID5's north-east corner (run record "Supply grid at peak power").

Placement
---------

One exclusive region covers the north channel and holds the register bus
interface and the synchronizer flops, so that no other logic enters the
channel. Every other cell is placed by the timing and routability driven
placer. Earlier trials fenced the table registers into regions beside their
readers and packed each macro's read-data cells into slices beside its pins;
the global route then overflowed by 69,517 tracks at the regions' edges
(run record "First clock tree and route of the design"). Without them the
placer still puts the active table registers next to the gain stages and the
grid builder that read them, 18 to 35 um away in the median, and the SRAM
read paths meet timing (run record "Routed design at RTL freeze").
The input stage and the grid builder are left where the placer puts them,
mostly east of the line SRAMs, because net weights that pulled them into the
line SRAM channels raised the global route overflow and gained no slack (run
record "Placement by data flow").

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Place
   * - px_in_*
     - west, Metal3
     - centred in the channel between LINE0 and GRID0, 2.52 um apart
   * - px_out_*
     - east, Metal3
     - centred on the band, 2.52 um apart
   * - all others (108)
     - north, Metal4
     - in the north channel, 4.8 um apart, clk at the centre of the channel

Power grid
----------

The grid uses Metal1 rails, Metal5 straps east to west and TopMetal1 straps
north to south. Signals stop at Metal5, and TopMetal2 belongs to the chip.
The strap widths follow from the margins of the specification (section
"Power grid").

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch a rail (um)
     - Derated limit a strap
     - Connection
   * - Metal1 rails
     - 0.44
     - 3.78 (each row)
     -
     - via stacks to every TopMetal1 strap
   * - Metal5 straps over the macro rows, 7 VDD and 6 VSS
     - 4.0
     - 60.48 (16 rows)
     - 4.8 mA
     - TopVia1 to every TopMetal1 strap; Via4 to the grid macros' Metal4 supply pins
   * - Metal5 straps over the middle band, 10 VDD and 11 VSS
     - 1.2
     - 60.48 (16 rows)
     - 1.44 mA
     - TopVia1 to every TopMetal1 strap; Via4 to the line SRAMs' Metal4 supply pins
   * - Rail via stacks
     - one cut on Via1 and Via2, four cuts (1 x 4) on Via3, Via4 and TopVia1
     - 7.56 along each TopMetal1 strap of the net
     - 0.24 mA a Via1 or Via2 cut
     - Metal1 rail to TopMetal1
   * - TopMetal1 straps
     - 4.0
     - 120
     - 36 mA
     - out to the die edge

Each Metal5 strap lies over a Metal1 rail of its own net, which the pitch of
16 rows allows, so that the other net's via stacks pass beside it. The Metal5
straps are a grid of their own, because the channel repair of one grid takes
Metal1 rails under parallel Metal5 straps for unconnected. The wide straps
lie over the south row (y = 15.12 to 196.56 um) and the north row
(y = 861.84 to 1,009.26 um), and the narrow ones over the band, from
y = 223.02 to 827.82 um. In the band a VDD and a VSS strap are 34.02 um
apart one way and 26.46 um the other, so 32.82 and 25.26 um of free Metal5
lie between them, and the straps take 4% of the band's Metal5 tracks (13%
when they were 4 um wide).

A rail's via stack to a TopMetal1 strap is a single cut through Via1 and
Via2, on pads of minimum width on Metal2 and Metal3, and a row of four cuts
from Metal4 up. Stacks as wide as the strap, with ten cuts and 4 um pads
through Metal2 to Metal5, closed about eight Metal2 tracks along every
TopMetal1 strap, and Metal4 tracks with them, where the global route
overflowed. The
kit wants at least two cuts on a via to metal wider than 1.4 um (MINIMUMCUT 2
WIDTH 1.4 on Metal1 to Metal5). A stack under a 4 um Metal5 strap of its net
lands its Via4 on that strap, and single Via4 cuts there gave the detailed
route 97 Minimum Cut markers, so the stacks keep four cuts from Metal4 up.
Each stack still blocks about one Metal3 and two Metal5 tracks every 7.56 um
along the strap.

Where a Metal5 strap crosses a TopMetal1 strap of its net, the stack of the
rail below rises through the Metal5 strap, and its TopVia1 row lands inside
the strap's own TopVia1 array: off its pitch in a 4 um strap's 4 x 4 array,
which the router reports as cut shorts, or on the same cuts as a 1.2 um
strap's 1 x 4 array. After the grid is built, every TopVia1 array that a
larger array at the same place holds is removed (365 on VDD and 394 on VSS),
and the rail reaches TopMetal1 through the Metal5 strap and its array.

The chip reaches each rail at six taps, TopMetal1 strap ends on the north and
south edges nearest 1/6, 1/2 and 5/6 of the die width. With straps every
120 um they lie 3 to 57 um from those points. Each tap pin is the last
4.00 x 4.00 um of its strap, where the chip lands a 2 x 2 TopVia2 array
(Bauxite-LTM integration notes, section Supply taps). The flow makes the
taps 1.64 um deep, and the metal-only ECO of release 1.1 (``make supply-eco``,
``eco/supply_eco.tcl``) gives them their final depth on the routed layout.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap columns (x, um)
   * - VDD
     - 700.08, 2020.08, 3460.08
   * - VSS
     - 640.08, 2080.08, 3400.08

``make grid-em`` scales the current files of sign-off's power corner run to
1.25 times peak power and holds every element of the grid to its derated
limit. On the final layout (run record "Supply grid at peak power"), at
59.05 mW in the refresh window, the worst element of each kind is:

.. list-table::
   :header-rows: 1

   * - Element
     - Worst current at 1.25 x peak power
     - Share of the derated limit
   * - Metal1, rail or cell pin
     - 0.080 mA on a 0.235 um cell pin (x = 2,202 um)
     - 56.7%
   * - Rail stack: Via1, Via2 and the Metal2 and Metal3 landings
     - 0.064 mA on one cut (VSS, tap column at x = 2,080 um)
     - 26.8%
   * - Rail stack: Via3
     - 0.064 mA on four cuts
     - 6.7%
   * - Metal4, macro supply pin
     - 1.75 mA on 2.81 um (GRID7's VSS!)
     - 51.7%
   * - Via4
     - 1.04 mA on 48 cuts (GRID6's VSS!)
     - 9.0%
   * - Metal5 strap over a macro row
     - 3.05 mA on 4 um (VDD, at the tap column at x = 3,460 um)
     - 63.5%
   * - Metal5 strap over the band
     - 0.166 mA on 1.2 um (VDD, y = 619.92 um)
     - 11.5%
   * - TopVia1
     - 5.74 mA on 16 cuts (VDD, tap column at x = 3,460 um)
     - 42.7%
   * - TopMetal1
     - 12.9 mA on 4 um (VDD tap at x = 3,460 um)
     - 35.8%

The band straps' figure is the largest Metal5 current between y = 205 and
835 um in the same current files, because ``make grid-em`` gives only the
worst element of each layer. Every element stays inside the 70% margin.

The static drop at the power corner is 0.638% (8.43 mV) on VSS, at a clock
leaf buffer in the middle of the band (2,645, 480 um), and 0.605% (7.99 mV)
on VDD, 80% of the margin of 0.8% (half of ``ir_drop_pct``; 0.798% at
1.25 times peak power against 1.0%). The layout of commit c9d2bc3 gave
0.507% in the same check, so the narrower band straps and the one-cut stacks
took about a quarter of the margin that was left.

The VDD band strap at y = 438.48 um overlaps the 64 short VDD! pins of LINE1
(y = 399.08 to 437.905 um) by only 0.025 um, so the grid puts no Via4 on them,
and the layout tool warns of each (PDN-0110). The ECO of release 1.1 adds a
Metal5 bar of the strap's net along its lower edge, from x = 14.34 to
790.30 um and y = 436.705 to 437.88 um, and on each short pin the 2 x 6 Via4
array that the band straps use on the other macros' pins (2.81 x 1.2 um). No
signal wire lies on Metal5 within 2.7 um of the bar, so none was moved. Every
one of the 2,000 supply pin shapes of the ten macros then holds a Via4 array
of its net (``make grid-em`` counts them).

Scan
----

The flops are mapped only to cells with a scan twin (``sg13g2_dfrbpq_1``,
``_2`` and ``sg13g2_dfrbp_1``), and each is swapped for its twin after the
floorplan, with SCE on ``scan_en``. After a first global placement the flops
are stitched by location into eight chains from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 6 hold the clk flops, cut west to east into
seven chains of equal length, and chain 7 the apb_pclk flops. Within a chain
the flops are walked down and up columns 40 um wide, so that each chain starts
and ends on the north side. A synchronizer's first stage is always followed by
its second stage, so that it feeds that flop alone and no chain ends on it.

Clock trees
-----------

The stages after placement run in ``build/route`` on a copy of the
placement repair, so that ``make place`` and CI end at placement.

``clk`` enters at the centre of the north channel, where a root buffer
(``sg13g2_buf_16``) is placed 6 um inside the core under the pin. Each macro's
clock pins (``A_CLK`` and ``A_BIST_CLK``) and the clock gate of its read-data
register hang on one branch buffer (``sg13g2_buf_4``), placed 8 um off the
macro's clock pin. Both kinds of buffer
are inserted before the tree is built and kept from resizing. The tree
builder makes the rest, with at most 8 sinks on a leaf (Liberty's fanout
limit) and a skew bound of 0.15 ns, under the 0.5 ns that the specification
allows at port registers. No distance between buffers is given, because
160 um made a tree of 36 levels across the core (run record "First clock
tree and route of the design"). ``apb_pclk`` gets a small
tree of its own.

Once the tree is built the layout constraints are read again with
``::clock_tree_built`` set, so that the port budgets count from the mean
arrival, and setup and hold are repaired. The hold margin is 0.1 ns, which
the SRAM inputs need at the fast corner. After the repair the nets from the
``clk`` port down to the first net that fans out get the rule
``clock_trunk``, twice the width and spacing of each layer. The rule is given
after the repair because a repair can stop on nets that already carry one.
From release 2.2 the tree's hook gives the rule to the trunk of every clock of
the layout constraints (``flow/clock_trunks.tcl``, run by
``flow/v22_cts.tcl``), so the port net of ``apb_pclk``, which drives the first
two buffers of its tree, carries it as well. Releases 1.0 to 2.1 have it on
the trunk of ``clk`` alone.

In the 135 MHz grade (release 2.0) the root, branch buffers, tree bound and
trunk rule are the same, with three differences set in the tree's own hooks
(``flow/grade_clock_roots.tcl``, ``flow/grade_cts.tcl``). The branch buffer
drives only the read gate while the tree is built, and the macro's two
clock pins join its net afterwards, so that the macro is clocked a gate and
the gated subtree ahead of its read data registers (0.43 to 0.52 ns at the
slow corner). Registers still under +0.30 ns after the tree get a chain of
one to five ``sg13g2_buf_2`` on their own clock pin, by what they lack and at
most their outgoing slack less 0.15 ns. The tree report and its check
(``make grade-tree-check``) are described in the Bauxite-LTM 135 MHz speed
grade plan, section Clock tree. The grade's grid also widens the 4 um Metal5
straps to 6 um within 120 um of each tap over the macro rows, and its
placement keeps each BIST collar in a region against its macro's pin edge
and the global placer's cells out of the grid rows' inner corners (section
Floorplan and placement of that plan).

Routing
-------

Signals are routed on Metal2 to Metal5, with Metal1 for the cells' pins. The
floorplan stores the layer adjustments of the placement's probe route in the
database, so the global route gives its own again: 0.4 on Metal2, which the
pins crowd, and 0.15 on Metal3 to Metal5, because the band carries every
wire from east to west. Antennas are repaired after global and after detailed
routing. Fill uses ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, since the
decap cells break M1.b, and the GDS is merged with the SRAMs' own.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage and result in ``build/route``
   * - ``make clock-tree``
     - trees and their repair, ``4_cts.odb`` and its DEF
   * - ``make global-route``
     - global route with repair and antenna diodes, ``5_1_grt.odb``
   * - ``make route``
     - detailed route and fill, ``5_route.odb``
   * - ``make final``
     - extraction, final reports, netlist and ``6_final.gds``
   * - ``make eco``
     - the last repairs on sign-off's extraction of that layout, in the
       variant ``eco``, with its own final reports, netlist and GDS
   * - ``make route-picture``
     - picture of the routed layout, with its wires

With the narrow band straps and stacks the global route has 478,435 Metal2,
761,327 Metal3, 631,310 Metal4 and 1,017,887 Metal5 tracks after the
adjustments, and uses 23.5% of Metal5. It ends with 2 tracks of overflow on
Metal5, one in each of two gcells under the VDD TopMetal1 strap at
x = 1,540.08 um just above GRID5 (y = 209 to 216 um and 238 to 245 um), and
1 track after the repairs' incremental route, so the routing target of no
overflow is not met. The detailed route ends without violations (run record
"Supply grid at peak power").

The last stage reads the routed design with sign-off's extracted parasitics
at the slow and fast corners, because the flow's own typical extraction reads
long, weakly driven wires up to 0.7 ns better than sign-off's slow corner. It
puts a buffer behind any input port that timing repair left driving logic,
repairs setup by sizing alone, puts a delay cell before each endpoint under
0.05 ns of hold slack, and routes the touched nets again.

Release 1.2's ECO
~~~~~~~~~~~~~~~~~

Release 1.2 is a physical ECO on release 1.1's routed database, in the
variant ``slew_eco`` (``make slew-eco``; run record "Release 1.2 slew ECO").
A first step moves each BIST collar's compare cone, stage registers and fail
bit beside its read data registers, with a new clock leaf buffer of their
own, and routes the changed nets again; two repair rounds, each on
sign-off's extraction of the layout before it, then buffer and size every
data net over the release's maximum transition of 1.0 ns (less a margin of
2% and 5%), size for setup and put delay cells before endpoints under
0.06 ns of hold slack. Legalization locks every cell that a step does not
move, add or resize. Routed afresh, release 1.2's layout has 2 tracks over
the adjusted capacity in two gcell edges at the same hot spot as release
1.0's route, above GRID5's north-east corner under the VDD TopMetal1 strap
at x = 1,540.08 um, and its detailed route has no violation.

Release 1.3's ECO
~~~~~~~~~~~~~~~~~

Release 1.3 is a functional ECO on release 1.2's routed database, in the
variant ``commit_eco`` (``make commit-eco``; run record "Release 1.3 COMMIT
ECO"). The patched RTL is synthesized with the release's script, and the
fan-in cone of the ``px_in_ready`` register's data pin in that netlist
(83 cells, cut at register outputs, ports and the data pins of registers
whose next state is unchanged) is copied into the database beside the input
stage, where it reads 33 of release 1.2's nets. Three cells of the old cone
that then drive nothing are removed, five buffers keep the fanout of the
nets that the copy also loads within 8, and five of the copied cells on the
worst path take a stronger drive. Every other cell is locked, 153 nets are
routed again, and the detailed route and the antenna check have no
violation.

Constraints
-----------

``constraints/func.sdc``, ``shift.sdc`` and ``bist.sdc`` are the sign-off
modes. Each holds ``scan_mode``, ``scan_en`` and ``bist_en`` by case analysis,
sets the port budgets against the mean clock arrival, bounds the crossings
between clk and apb_pclk and both reset inputs at 8.0 ns, and drops hold
there. Outside shift the scan ports carry nothing, so they are bounded the
same way and not given a budget. ``constraints/flow.sdc`` is the layout's
constraint: the functional clocks with the scan and BIST controls left free,
so that shift paths get hold repair, and the scan ports at 40% of the period,
the share they have in shift. Release 2.2's func and bist constraints drop the
case analysis of ``bist_en`` and give it the BIST ports' 3.8 ns budget with
hold (``eco/2v2_func_sdc.patch``, ``eco/2v2_bist_sdc.patch``), because the chip
changes it between frames with ``clk`` running. The pin reaches the logic
through one register, so the two modes then time the same paths.
