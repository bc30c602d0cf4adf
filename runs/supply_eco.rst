Release 1.1 supply ECO
======================

Release 1.1 is a metal-only ECO on the eco-stage database of release 1.0
(commit 2b82375). It changes the supply wiring and the supply tap pins and
nothing else: no cell is added, removed, resized or moved, and no signal wire
is touched. Release 1.0's RTL, flow scripts and constraints are as they were,
and ``make`` rebuilds its database before the ECO runs on it.

Cause
-----

Two faults of the release 1.0 layout were found on reading the hand-off as
the chip team will.

- The twelve supply tap pins were 4.0 x 1.64 um. A TopVia2 with its
  TopMetal1 enclosure needs 1.9 x 1.9 um (technology LEF: a 0.9 um cut and
  0.5 um of enclosure), so no legal TopVia2 landed inside a pin, and the
  busiest tap carried 12.9 mA of its rail's 55.9 mA at 1.25 times peak
  power, more than one cut carries under 60% of the LEF's 10 mA a cut.
- The 1.2 um VDD band strap at y = 437.88 to 439.08 um overlapped the 64
  short VDD! pins of LINE1 (y = 399.08 to 437.905 um) by 0.025 um, so the
  grid build placed no Via4 on them and warned 64 times (PDN-0110). LINE1's
  VDD! was fed only through its four full-height VDD! pins.

Fix
---

``make supply-eco`` first compares release 1.0's rebuilt eco-stage DEF and
netlist with the checksums in ``eco/release_1v0.sha256`` (sha256 7e1b0d8c...
and 70e3104d..., the files of release 1.0's record run), then runs
``eco/supply_eco.tcl`` on that database as the flow variant ``supply_eco``,
and then the flow's own final report, netlist and GDS merge. The stage fails
if its netlist differs from release 1.0's by one byte.

- Tap pins. Each of the twelve pin shapes becomes the last 4.00 x 4.00 um of
  its TopMetal1 strap (the script checks that the strap's own metal covers
  the new shape). A 2 x 2 TopVia2 array (3.86 um square with its enclosure)
  fits, which holds the three cuts that the busiest tap needs and one more.
  Sign-off's feed points move to the pins' centres (y = 2.00 and
  1,037.50 um).
- Macro supply pins. The script places every Metal4 supply pin shape of the
  ten macros from their LEF and looks for a Via4 array of its net on it:
  64 of 2,000 had none, all of them LINE1's short VDD! pins. For them it adds
  a Metal5 bar of VDD along the strap's lower edge (x = 14.34 to 790.30 um,
  y = 436.705 to 437.88 um, 1.175 um tall, so that the strap and bar are
  2.375 um together over LINE1) and on each short pin the 2 x 6 Via4 array
  that the band straps already use on 2.81 um pins (``via4_5_2810_1200_2_6_480_480``,
  1.2 um tall, inside the pin's top 1.2 um). The search then finds all 2,000
  shapes joined, and the script stops with an error otherwise.

::

   [INFO FLW-0986] 64 of 2000 macro supply pins have no Via4 array.
   [INFO FLW-0988] VDD bar on Metal5 over u_line_sram[1].u_macro: (14.34 436.705) - (790.3 437.88)
   [INFO FLW-0990] VDD: 64 Via4 arrays added on the pins of u_line_sram\[1\].u_macro.
   [INFO FLW-0992] All 2000 macro supply pins hold a Via4 array.

No signal wire lies on Metal5 within 2.7 um of the bar (a search of the DEF's
routed nets over LINE1 between y = 430 and 445 um found none), so no signal
was moved or routed again, and the detailed router was not run. The stage
takes 41 s.

Frozen table and layers
-----------------------

Sign-off's ``frozen`` check compares the ECO's DEF with release 1.0's
eco-stage DEF and keeps ports, netlist, logic, clock tree, placement, base
layers, pin order and outline, and the wires and vias of Metal1, Metal2,
Metal3, TopMetal1, Via1, Via2, Via3 and TopVia1. It passed 16 of 16 items,
and the goals held cells_added, cells_removed, cells_resized and cells_moved
at 0. Its figure nets_rerouted is 1, the VDD net.

Metal4 is not in the kept layers: in a first run with it, ``frozen`` failed
on the Metal4 pad of each new Via4 array
(``layer/Metal4: 1 changes: VDD (via4_5_2810_1200_2_6_480_480 new at 15.745 437.305)``).
The pads lie inside LINE1's pin shapes, so the merged Metal4 is unchanged.
``make mask-changes-1v1`` shows it (``make mask-changes`` before release 1.2): it compares release 1.0's and release 1.1's
GDS, merged and flattened in windows round every change of the top cell.

::

   cells below the top: 0 added [], 0 removed [], 0 changed []
   instances in the top: 64 added, 0 removed
     added 64 x VIA_via4_5_2810_1200_2_6_480_480
   layers whose merged shapes differ (XOR area in um2):
     Via4 drawing           66/0          27.725
     Metal5 drawing         67/0         911.753
     TopMetal1 pin          126/2         113.280
   masks changed: 2 (Via4, Metal5)

Two masks change, Via4 and Metal5. The TopMetal1 pin shapes and their labels
change too, which are not masks. A run that allows only Via4 fails on
Metal5 (``make mask-changes-bad``).

Before and after
----------------

.. list-table:: Release 1.0 and release 1.1, whole sign-off runs
   :header-rows: 1

   * - Figure
     - Release 1.0 (bfbbe7c, with ``--record``)
     - Release 1.1
   * - setup, worst of all modes (slow)
     - +0.608 ns
     - +0.608 ns
   * - hold, worst of all modes (fast)
     - +0.0513 ns
     - +0.0513 ns
   * - power, refresh window, fast corner, macros counted
     - 59.05 mW
     - 59.05 mW
   * - static drop (worse rail)
     - 0.638% (8.43 mV, VSS)
     - 0.638% (8.43 mV, VSS)
   * - macro supply pin shapes without a Via4 array
     - 64 (LINE1's short VDD! pins)
     - 0
   * - VDD Via4 arrays on macro supply pins
     - 2,112
     - 2,176
   * - tap pin
     - 4.00 x 1.64 um, no TopVia2 fits
     - 4.00 x 4.00 um, 2 x 2 TopVia2
   * - routing, antenna, DRC, LVS
     - pass
     - pass

The count of 2,176 VDD arrays comes from the routed DEF, pin shape by pin
shape:

.. list-table:: Via4 arrays on the macros' supply pins, release 1.1
   :header-rows: 1

   * - Macros
     - Pin
     - Shapes
     - Arrays
   * - GRID0 to GRID7
     - VDD!
     - 544
     - 624
   * - GRID0 to GRID7
     - VDDARRAY!
     - 512
     - 1,280
   * - LINE0, LINE1 (each)
     - VDD!
     - 68
     - 72
   * - LINE0, LINE1 (each)
     - VDDARRAY!
     - 64
     - 64
   * - GRID0 to GRID7
     - VSS!
     - 544
     - 1,632
   * - LINE0, LINE1 (each)
     - VSS!
     - 68
     - 136

A short pin takes one array and a full-height pin one for each strap that
crosses it. LINE1's VDD! row gave 8 arrays in release 1.0, on its four
full-height pins, and gives 72 now, as LINE0's does: 624 + 1,280 + 2 x (72 +
64) = 2,176 on VDD, and 1,632 + 2 x 136 = 1,904 on VSS.

Setup, hold and power are equal to the last digit, since no signal wire
changed. The drop is also unchanged: the worst node of each rail lies in the
band far from LINE1, and sign-off's feed regions at the strap ends are the
same.

LINE1
~~~~~

LINE1 draws little in the refresh window (60 reads, 0.04 mW counted), so its
figures are small before and after. They come from sign-off's VDD current
and voltage files of each release's record run: the largest current of a
Metal4 element inside LINE1's VDD! and VDDARRAY! pin shapes, and the voltage
that the IR analysis gives for LINE1's VDD! terminal.

.. list-table:: LINE1 at fast_1p32V_m40C, 1.0 times the refresh window's power
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - worst Metal4 element of a VDD pin
     - 0.0605 mA (a full-height pin at x = 788.9 um)
     - 0.0572 mA (the same pin)
   * - worst Metal4 element of a short VDD! pin
     - 0 (no array)
     - 0.0504 mA (x = 788.9 um)
   * - VDD! drop
     - 4.023 mV (0.305%)
     - 4.012 mV (0.304%)

At 1.25 times the power the worst pin element carries 0.0715 mA on 2.81 um,
2.1% of Metal4's derated limit. The short pins now share the current, and
the full-height ones carry a little less.

Tap currents
~~~~~~~~~~~~

``make tap-currents`` takes each tap's current from sign-off's current files
(the elements at the solver's node nearest the pin's centre) and checks that
they add up to the rail current within 2%. At 1.25 times peak power the
busiest tap is VDD at x = 3,460.08 um, south edge, with 12.88 mA, which needs
three cuts at 6.0 mA a cut and reaches 53.6% of the derated limit of the 2 x 2
array. The table of every tap is in the integration notes (section Supply
taps).

Not run or not checked
----------------------

- Release 1.0's grid build is part of its frozen flow, so its floorplan log
  still holds the 64 PDN-0110 warnings. The grid build does not run again in
  the ECO; the ECO script's own search of every macro supply pin (FLW-0992)
  and ``make grid-em``'s count stand in for it.

- The chip's TopVia2 arrays and TopMetal2 were not drawn or checked here; the
  tap check is by arithmetic from the LEF's cut rules and the current files.
- The kit's extra DRC decks and density, as in release 1.0.
- The global route overflow of release 1.0 (2 tracks on Metal5) is unchanged,
  since the ECO does not route signals.
