Release 1.2 slew ECO
====================

Release 1.2 is a physical ECO on the routed database of release 1.1. It
moves each BIST collar's compare beside its macro and bounds every data
slew at the slow corner to 1.0 ns. The RTL's function, the floorplan, the
ports, the pins and the supply grid do not change. ``make slew-eco`` first
rebuilds release 1.1 (release 1.0 from synthesis, its checksum check, the
supply ECO) and compares its DEF and netlist with ``eco/release_1v1.sha256``
(sha256 5b6d22a0... and 70e3104d..., the files of release 1.1's record run),
and then runs the ECO on that database as the flow variant ``slew_eco``.

Cause
-----

Release 1.1's worst setup path of func and bist (+0.6085 ns at the slow
corner) ran from GRID4's read data register ``rdata[37]`` to its collar's
fail bit through two ``sg13g2_inv_1`` and a ``sg13g2_buf_1`` that drove 229,
187 and 138 fF at 1.19 to 1.28 ns of slew. The positions in release 1.1's
database show why. Each read data register sits at its macro's pin edge
(GRID4's 64 registers round x = 445, y = 218 um), but all ten fail bits lay
in the middle of the die at x = 2,034 to 2,917 um and y = 745 to 779 um,
within 900 um of the BIST controller's clear register (x = 2,066,
y = 745 um); GRID4's at x = 2,487, y = 756 um, 2.6 mm from its data. The
stage registers (``read_stage1`` and ``2``, ``code_stage1`` and ``2``)
were spread between the two.

The placer minimizes wire. A fail bit's own nets run to the BIST
controller: its output into the controller's OR (and on along the scan
chain), and the controller's clear into its next-state gate, a net that
reaches all ten collars. The compare cone's 64 inputs are the read data nets, which run on
from the registers to the bank crossbar in the middle of the band anyway,
so the cone costs about the same wire anywhere along them and follows the
fail bit. The path had slack in the placer's timing, so nothing held it
back. The repair stages then drove the resulting 2 mm nets with the
weakest cells that met the library's own slew limit of 2.507 ns. The same
pattern holds for every collar: the fail bits and cones of all ten lay a
median of 902 um from their read data registers.

Fix
---

``eco/slew_eco_move.tcl`` (first step, on sign-off's extraction of release
1.1's layout):

- For each collar it collects the seven stage registers (``bist_fail``,
  ``read_stage1``, ``read_stage2``, ``code_stage1[1:0]``,
  ``code_stage2[1:0]``) and the compare cone: every cell between the
  registers and the fail bit's data pin whose every load is in the cone or
  a stage register. The cones hold 73 to 79 cells. The code register stays,
  because its long wire to the macro's BIST data pins is part of their hold
  margin against the macro's late BIST clock.
- The group goes to the centroid of the collar's 64 read data registers,
  and 20 rounds of averaging spread each cone cell between the moved cells
  and read data registers that it connects.
- Each compare input that a buffer chain of the crossbar's read data net
  fed (with an even number of inversions) takes its register's own net
  instead: 753 inputs.
- The seven registers leave their clock leaves for a new leaf buffer beside
  them, of the cell of the nearest leaf that clocks registers alone, on
  that leaf's branch net, where the branch has room under the fanout limit
  of 8. Five old leaf buffers are left without sinks and removed with their
  nets.
- Legalization moves only the moved and new cells; every other cell is
  locked. The nets whose pins changed or moved are routed again (global
  route incremental, detailed route), antenna faults are mended by jumpers
  and fill is placed again.

::

   [INFO FLW-0982] u_grid_bank\[4\]: 7 registers and 76 compare cells move to (445, 218) um.
   [INFO FLW-0983] u_grid_bank\[4\]: a new leaf clkbuf_leaf_eco_grid_bank_4 (sg13g2_buf_2) clocks its 7 registers, on the branch of clkbuf_leaf_122_clk_trunk15754, 164 um away.
   [INFO FLW-0985] 828 cells move, 753 compare inputs take their register's own net, 10 clock leaf buffers are added and 5 removed.

``eco/slew_eco_repair.tcl`` then runs twice, each time on sign-off's own
extraction of the layout before it (``signoff run --only parasitics`` on the
intermediate DEF, checked to have read it). A round reads the release's
maximum transition (``constraints/slew.sdc``, 1.0 ns), runs
``repair_design`` with a slew margin (2% in the first round, 5% in the
second, whose new nets have no extraction before sign-off's), sizes for
setup under a 0.05 ns margin, and puts a delay cell before each endpoint
under a hold margin of 0.06 ns, where setup leaves 1 ns for it. Only the
cells that a round adds or resizes may move in legalization.

::

   [INFO FLW-0986] repair_design added 814 cells and resized 333.
   [INFO FLW-0988] 50 hold delay cells added.
   [INFO FLW-0989] 1717 nets are routed again.
   [INFO FLW-0986] repair_design added 105 cells and resized 73.
   [INFO FLW-0988] 1 hold delay cells added.
   [INFO FLW-0989] 242 nets are routed again.

Rerouted nets that broke an antenna rule were mended by routing alone: the
antenna repair put jumpers (a hop to a higher layer) on 41 and then 1 nets
after the move step's detailed route (45 jumpers), on 11 nets after the
first round and on 1 after the second, and the antenna check then found 0
net and 0 pin violations each time. No diode was added; the layout keeps
release 1.1's 31 antenna diodes.

The flow's own final reports, netlist and GDS merge follow. The ECO takes
about 15 minutes on 8 threads, three extractions included.

Trials
~~~~~~

Four trials ran before the committed script, each judged by sign-off's
slack, electrical, clocks and frozen checks on its layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Change for the next
   * - moved registers joined the nearest existing leaf with room under 8 sinks; no slew margin
     - 16 pins up to 10 ps over 1.0 ns; LINE1's registers on a leaf 300 um away, clock slew 337 ps at the typical corner (limit 150)
     - a new leaf buffer per collar; slew margin 2%
   * - new leaf on the branch of the nearest leaf of any kind
     - one branch buffer with 9 loads (limit 8), GRID4's leaf on a branch point that clocks 0.5 ns early
     - only leaves that clock registers alone, on a branch with room
   * - as committed, hold margin 0.05 ns, slew margin 2% in both rounds
     - 2 pins up to 35 ps over 1.0 ns, both on nets of the second round; hold +0.0505 ns, under release 1.1's +0.0513
     - 5% in the second round, hold margin 0.06 ns
   * - averaging over every connected cell; cone without cells that feed a stage register
     - all checks passed, but GRID7's pattern decode (its inverter also feeds ``code_stage1``'s scan input) stayed 700 um away, and its fail bit's next-state gate was pulled back towards the controller by the clear net: the new worst path, +0.660 ns, ran from ``code_stage2[0]`` to GRID7's fail bit across 2.8 mm
     - stage registers count as cone loads; averaging over moved cells and read data registers only

Before and after
----------------

Setup slack of each path class at the slow corner (``make path-classes``
on release 1.2 with its sign-off run's parasitics, ``make path-classes-1v1``
on release 1.1 with the extraction that the ECO starts from; each class's
worst over func, bist and shift):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 (ns)
     - Release 1.2 (ns)
   * - macro read
     - 0.9324
     - 0.9316
   * - macro write
     - 3.5665
     - 3.9696
   * - BIST compare
     - 0.6085
     - 2.3229
   * - lane recurrence
     - 1.6151
     - 1.5632
   * - pixel input
     - 1.1733
     - 1.0978
   * - pixel output
     - 3.4208
     - 3.4333
   * - register bus
     - 1.1041
     - 1.1457
   * - scan
     - 27.3881
     - 27.2995

.. list-table:: Data nets at the slow corner (driver outside every clock network), largest slew over the modes
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - data nets
     - 42,894
     - 43,864
   * - largest data slew
     - 1.9391 ns (``u_bank_xbar._06321_``, ``sg13g2_nand3_1``, 143 fF, into ``g_bank[6].wdata_q[57]``)
     - 0.9611 ns (``rebuffer11831``, ``sg13g2_buf_1``, 151 fF)
   * - nets over 0.95 ns
     - 1,114
     - 3
   * - nets over 1.0 ns
     - 922
     - 0
   * - nets over 1.263 ns
     - 249
     - 0

The BIST compare now has 2.32 ns of slack; the worst path of func and bist
is in the filter engine (``u_filter_engine.pass[1]`` to
``u_lane[2].term[19]``, +0.886 ns), which the ECO did not touch beyond the
slew repair. The pixel input class lost 76 ps and the lane recurrence
52 ps. Neither worst path has a slew near the bound (0.31 and 0.32 ns), and
the cause was not traced; the new leaf buffers load ten branch nets of the
clock tree, and the largest clock skew rose from 0.21 to 0.28 ns, which may
move such paths by tens of ps. With the slews bounded, a faster speed grade
is limited first by the macro read class (0.93 ns, the SRAM's own
clock-to-output) and the filter engine (0.89 ns).

The moved cells lie a median of 79 um from their collar's target (902 um
before), and 90% of them within 221 um. Legalization may move no other
cell, and the rows beside the read data registers are full, so it finds
free sites for the rest further along the rows: the farthest moved cell
lies 1.8 mm from its target. Their nets are buffered for slew like any
other, and the BIST compare class keeps 2.3 ns, but the compare is not
everywhere as compact as a placement with room reserved beside the
registers would make it. This is left as it is.

Frozen table and goals
----------------------

The configuration ``signoff/bauxite_ltm_slew_eco.toml`` includes the locked
limits unchanged and adds ``max_slew_ns = 1.0`` under ``[timing]``, which
sign-off's electrical check then holds at every corner. Its ``[frozen]``
start is release 1.1's DEF. It keeps ports, logic, pins, pin order and
outline, and the wires, vias and fill of TopMetal1, TopVia1, TopMetal2 and
TopVia2, because the supply grid does not change. The netlist, the
placement and the clock tree are left out, because the ECO adds, moves and
resizes cells and moves 70 registers to new clock leaves; the goals bound
each change from the plan:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
     - Measured
   * - cells_added
     - 1,200
     - one buffer for each of the 1,114 data nets over 0.95 ns on release 1.1's layout (the maximum transition less the second round's margin), 10 new clock leaves, and 76 for hold delay cells, which no figure bounds before the ECO
     - 980 (919 repair buffers, 51 delay cells, 10 leaves)
   * - cells_removed
     - 5
     - the leaf buffers of release 1.1 that clocked only moved registers
     - 5
   * - cells_resized
     - 1,114
     - one driver for each of those nets; the setup repair finds no path under its margin
     - 375
   * - cells_moved - cells_resized
     - 870
     - 7 registers and at most 80 cone cells in each of 10 collars; besides them only resized cells, which legalization may shift
     - 543 (918 moved, of them 828 by the move step and 90 resized cells)

nets_rerouted is 4,766.

Masks
-----

``make mask-changes`` compares release 1.1's and release 1.2's GDS, merged
and flattened in windows round every change of the top cell (269 windows,
707,074 um2), with the supply grid's top layers held:

::

   cells below the top: 2 added ['VIA_Via3_YY', 'sg13g2_or4_2'], 0 removed [], 0 changed []
   instances in the top: 81615 added, 63179 removed
   masks changed: 14 (Activ, GatPoly, Cont, Metal1, Metal2, pSD, Via1, Via2, Metal3, NWell, Via3, Metal4, Via4, Metal5)
   PASS

Fourteen masks change: the cells' front-end layers (Activ, GatPoly, Cont,
pSD, NWell) where cells were added, moved, resized or removed, and every
signal layer with its vias up to Metal5. TopMetal1, TopVia1, TopMetal2 and
TopVia2 do not change, and neither do the cells below the top (two new ones
are added: an ``sg13g2_or4_2`` and a via). A run that holds Metal2 too fails
(``make mask-changes-bad``). Until this release the script named layers
from the flow's layer map alone, which lacks the front-end layers, so it
would have passed over a change to them without naming it as a mask; it now
takes their names from the kit's layer properties, and counts as a mask any
changed layer that neither file names. Release 1.1's comparison
(``make mask-changes-1v1``) still gives its two masks, Via4 and Metal5.

Route overflow
--------------

The ECO's incremental global routes print the gcell edges over the router's
adjusted capacity (the flow reserves 15% of Metal3 to Metal5 and 40% of
Metal2): the move step's route left 5 edges over by 7 tracks, every one with
free tracks, and the repair rounds' routes reported none. Since an
incremental route keeps most nets' old guides, ``make route-overflow`` also
routes each finished layout afresh in a session of its own (signal wires
taken off, the flow's layer settings):

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow (tracks)
     - Tightest area
   * - release 1.1
     - 0
     - (1,555, 202) to (1,584, 230) um, 109% of what detailed routing can fill
   * - release 1.2
     - 2: 1 on Metal3, 1 on Metal5, in two gcell edges at x = 1,533.6 to 1,540.8 um, y = 208.8 to 223.2 um, each with free tracks
     - the same area, 110%

Release 1.1's figure of 2 tracks on Metal5 came from the layout flow's own
route of release 1.0, which both ECOs kept; routed afresh, release 1.1's
layout has none. The hot spot is the one of release 1.0's route: above
GRID5's north-east corner, under the VDD TopMetal1 strap at x = 1,540.08 um,
whose via stacks take tracks where the south channel's wires turn into the
band, and the ECO's new buffers add two nets there. The detailed route of release 1.2
has no violation. The overflow is listed as not met; it was not mended,
because each ECO trial costs about 20 minutes of layout and 6 of sign-off
and the detailed route is clean.

Sign-off figures
----------------

Whole sign-off runs on each release's own layout (release 1.1 with its own
configuration, after ``make views-1v1``; release 1.2 at commit 1d135a4 with
``--record``), and the own checks on release 1.2's layout and sign-off
files:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup, worst of all modes (slow)
     - +0.608 ns
     - +0.886 ns
   * - hold, worst of all modes (fast)
     - +0.0513 ns
     - +0.0614 ns
   * - power, refresh window, fast corner, macros counted
     - 59.05 mW
     - 59.14 mW
   * - static drop (worse rail)
     - 0.638% (8.43 mV)
     - 0.638% (8.42 mV)
   * - worst supply element at 1.25 x power (share of 60% of the LEF's limit)
     - 63.5% (Metal5 at the VDD tap, x = 3,460 um)
     - 63.6% (the same strap)
   * - busiest tap, TopVia2 array share
     - 12.9 mA, 53.6%
     - 12.9 mA, 53.7%
   * - clock trunk current (limit 0.24 mA)
     - 0.039 mA
     - 0.039 mA
   * - clk latency, largest skew, largest clock slew
     - 1.842 ns, 0.214 ns, 64.7 ps
     - 1.861 ns, 0.281 ns, 83.6 ps
   * - port register skew (limit 0.5 ns)
     - 0.140 ns
     - 0.152 ns
   * - standard cell area, instances (fill aside)
     - 845,037 um2, 44,101
     - 856,751 um2, 45,076
   * - wire length
     - 4.509 m
     - 4.775 m
   * - routing, antenna, DRC, LVS
     - pass
     - pass

The largest clock slew is now at a moved register on its new leaf (GRID1's
``read_stage1``, 83.6 ps at the typical corner against 150); each new leaf
hangs on a branch that drove up to seven leaves. Which registers set the
larger skew was not traced; the port register skew stays within its
budget. Power
rose by 0.09 mW, the new buffers' share; the drop and the supply currents
are within a digit of release 1.1's, because the ECO changes no supply wire
and adds 1.4% to the cells' area.
