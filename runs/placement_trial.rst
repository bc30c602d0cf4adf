Placement trial
===============

The trial took a development top through synthesis, floorplan, scan, placement
and placement timing repair, to judge the floorplan before the RTL is
complete. That top has the real ports, the ten macro wrappers with their
macros, the real wrapper, BIST, clock gate and synchronizer modules, and
rough stand-ins of the other units with the planned instance names. Its
figures judge the floorplan and the flow, not the design: the stand-ins have
35,216 cells (buffers and ties aside) against 31,000 planned, and their
arithmetic and wiring differ from the RTL's.

Every run used ``make place timing`` with 8 threads, from synthesis to
``3_6_place_repair_timing``, in under 2 minutes. Timing is at the slow corner
for setup and the fast corner for hold, with ideal clocks, placement
parasitics, 5% derates and 0.25 ns setup uncertainty, each mode read from its
sign-off SDC.

Macro read paths
----------------

The first complete run missed setup only on the read data of the grid macros.

::

   1    0.179    0.485    7.028    7.028 ^ u_grid_bank[0].u_macro/A_DOUT[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   1    0.011    0.071    0.478    7.506 ^ max_cap23071/X (sg13g2_buf_2)
   ...
                                    -0.093   slack (VIOLATED)

Each read-data register sat several hundred um from its macro pin, pulled
towards the crossbar that reads it. The macro output then drove 0.18 pF, which
slows its own clock-to-output and takes three repair buffers. A single region
along each macro's pin edge made it worse (-0.248 ns), because the strip is as
long as the macro and the register still went to its far end. The fix places
the cells between each output pin and its register in a 98 um slice of the row
beside that pin. The same path then reads

::

   1    0.021    0.111    6.791    6.791 ^ u_grid_bank[2].u_macro/A_DOUT[37] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                   0.083    0.003    6.794 ^ u_grid_bank[2].rdata[37]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

with 1.08 ns to spare, close to the 1.3 ns that the plan leaves for wire, skew
and setup.

Table region and routing
------------------------

A global route of that placement, run only as a probe, overflowed on Metal3
(97.7% of its capacity) with hot spots on the east edge of the region of the
gamma and detail tables, where the tables' write and read-back wires leave the
700 um region. Widening the region to 1,100 um lowered the overflow from
187,495 to 55,207 tracks and Metal3 to 75.3%, at some cost in slack on the
gain products (0.67 to 0.39 ns). The remaining hot spot lies at the top of the
band east of LINE0 (near 850, 792 um), where the line SRAM channel, the weight
table region and the read-data rows of GRID0 and GRID1 meet.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - func setup WNS / TNS (ns)
     - hold WNS (ns)
     - Worst class
     - Route probe overflow
   * - 1
     - first complete flow
     - -0.093 / -0.365
     - 0.026
     - macro read
     - not run
   * - 2
     - one pin-edge strip a wrapper
     - -0.248 / -4.100
     - 0.019
     - macro read
     - not run
   * - 3
     - read-data slices beside each pin
     - 0.673 / 0
     - 0.001
     - gain product
     - 187,495
   * - 4
     - gain table region 1,100 um wide
     - 0.386 / 0
     - 0.005
     - gain product
     - 55,207

Worst slack by class in run 4 (slow corner, ns):

.. list-table::
   :header-rows: 1

   * - Class
     - func
     - bist
     - shift
   * - clk registers
     - 0.39
     - 0.39
     - 41.91
   * - macro read
     - 1.08
     - 1.08
     - 42.61
   * - macro write
     - 1.70
     - 1.70
     - 43.23
   * - pixel input
     - 2.44
     - 2.44
     - 43.96
   * - pixel output
     - 3.42
     - 3.42
     - 44.95
   * - register bus ports
     - 6.20
     - 6.20
     - 6.00
   * - apb_pclk registers
     - 15.53
     - 15.53
     - 45.53
   * - crossings (8.0 ns bound)
     - 0.98
     - 0.98
     - 0.98
   * - reset inputs (8.0 ns bound)
     - 2.09
     - 2.09
     - 2.13
   * - scan ports
     - 5.72
     - 5.72
     - 27.47

Run 4 holds 44,858 instances after placement repair, with a global placement
overflow of 0.098 and a utilization of 59.6% (the stand-ins are 14% larger
than the plan). The floorplan and scan check passes all eight targets, and
the early sign-off run on its DEF ends SIGNOFF PARTIAL with lock, sdc,
constrained and exceptions passed.

Not done or not checked
-----------------------

- The RTL top did not compile during the trial, so no figure here is the
  design's. The cell count per unit against the plan, the LANES choice and
  the outline at 54% wait for it.
- Timing is with ideal clocks. The clock tree, the double-width trunk and the
  macro clock branches are not built, and hold repair at placement is not
  meaningful yet.
- The route probe ran global routing only, and its overflow still means the
  placement would not route. The hot spot east of LINE0 is not yet fixed.
- Equivalence was proved on the development top's placed netlist
  (EQUIVALENT, exit 0, about 2 minutes), not on the design.
- Supply currents and IR drop are estimates from sheet resistances; no power
  figure exists yet.
