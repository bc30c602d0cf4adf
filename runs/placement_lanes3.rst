Placement of the design at LANES 3
==================================

The whole RTL at LANES 3 (commit 09e100c) was taken through synthesis,
floorplan, scan swap, global placement with scan stitching, detailed
placement and placement timing repair with ``make place timing`` on eight
threads, in 2 minutes 11 seconds. Timing is with ideal clocks and placement
parasitics, 5% early and late derates and 0.25 ns setup uncertainty, each
mode read from its sign-off constraints, setup at slow_1p08V_125C and hold at
fast_1p32V_m40C.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func
     - +0.322
     - 0
     - +0.019
   * - bist
     - +0.322
     - 0
     - +0.018
   * - shift
     - +0.697
     - 0
     - +0.019

The trial's target was a func setup WNS no worse than -0.42 ns (5% of the
period), so the placed design meets it with 0.74 ns to spare. The layout has
42,575 instances, and utilization is 58.8% by (macro area 1,387,180 um2 +
cell area 850,271 um2) / core area 3,803,436 um2 on the provisional
3,900 x 975 um core. Eight scan chains of 1,082 or 1,083 clk flops and one of
158 apb_pclk flops are stitched, each ending on a register clocked straight
from its clock port.

Worst setup paths by class (func, slow corner)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst endpoint
     - Slack (ns)
   * - clk, register to register
     - u_pixel_path.u_gamma.level[17], from u_gamma.slope[2]: the gamma gain's slope product and sum
     - +0.32
   * - SRAM read
     - u_grid_bank[4].rdata[9], after 6.79 ns of macro clock-to-output with derate
     - +1.09
   * - pixel input
     - u_pixel_in.phase_count[3]
     - +0.72
   * - pixel output
     - px_out_valid
     - +3.75
   * - SRAM inputs
     - u_line_sram[0].u_macro/A_DIN[3]
     - +4.46
   * - register bus ports
     - u_apb_if.irq_enable[3] from apb_paddr[10]
     - +5.14
   * - asynchronous resets and crossings (8.0 ns bound)
     - u_grid_bank[2].rdata[11] reset pin
     - +3.63
   * - apb_pclk, register to register
     - u_apb_if.event_level[0]
     - +16.56

The closest hold endpoint is a BIST input of GRID4 (A_BIST_MEN, +0.02 ns at
the fast corner), where the macro asks for 0.14 ns of hold.

Placement density
-----------------

Counted from the placed DEF with the kit's cell sizes:

.. list-table::
   :header-rows: 1

   * - Region
     - Cell area (um2)
     - Density
     - Cells
   * - north channel (762 x 191 um)
     - 12,367
     - 8.5%
     - 407
   * - south channel (762 x 191 um)
     - 71,440
     - 49.0%
     - 5,037
   * - middle band, west of the centre
     - 364,440
     - 39.8%
     - 20,341
   * - middle band, whole
     - 739,698
     - 32.0%
     - 37,121

The north channel holds the register bus interface, its synchronizers and
the north pins only, as the floorplan target check confirms, so the table
registers (664 weight, 2,016 gamma and detail flops) sit in their regions at
the west end and beside the gain stages.

What was not run
----------------

No clock tree, routing, extraction, power or IR analysis was run on this
placement, so the slacks above carry no clock skew or routed parasitics. A
global route was not tried on the design; on the trial top the probe route
overflowed east of LINE0, so routability is the first question of the next
pass.
