First clock tree and route of the design
========================================

The placement of the design at LANES 3 (run record "Placement of the design
at LANES 3", func setup +0.322 ns with ideal clocks) was copied into
``build/route`` and taken through ``make clock-tree`` and
``make global-route`` with the settings of ``flow/route.mk``, on eight
threads pinned to cores 0 to 7. The clock tree with its repair took 57 to
90 seconds a run, and the two stages together never more than two and a
half minutes. The global route
did not close, so the committed flow stops there, and no routed layout of
the committed settings exists. A last run of ``make global-route`` with the
committed files gave the same figures as the one in the tables below.

Clock tree
----------

The tree builder balanced the gated branches poorly. The registers behind
the clock gates of the gamma and detail tables come last. At the slow
corner the shadow gate of ``u_regs.detail_entry[0]`` gives its clock out at
2.14 ns and its registers get it at 3.66 ns, through four levels of
``sg13g2_inv_1`` to ``_4`` with 0.3 to 0.4 ns slews, because the registers
of one gate are spread over the GAIN region (0.143 pF on the first net below
the gate). The tool reports this skew against its bound of 0.15 ns as
passing (CTS-0912), so the bound does not hold across gates.

.. list-table::
   :header-rows: 1

   * - Tree
     - clk buffers
     - Levels
     - clk latency (ns)
     - clk skew (ns)
     - Setup WNS after repair (ns)
     - Hold buffers
   * - 160 um between buffers
     - 3,396
     - 36
     - 3.13 to 5.19
     - 2.07
     - +0.047
     - 2,996
   * - no distance (committed)
     - 2,255
     - 14
     - 1.83 to 3.63
     - 1.80
     - +0.128
     - 2,861
   * - no distance, 0.15 ns slew at the registers
     - 2,054
     - not read
     - 1.58 to 2.99
     - 1.41
     - -1.073 (clock gate enables)
     - 2,020

Other options of the tree builder were tried on the same placement without
repair: the clock gates copied, a list of buffers only, no inverters, leaf
clusters of 60 um, a load ratio of 0.3, a tree built without timing, one
without the root and branch buffers, and the tool's tree balancing after the
build. Their skew lay between 1.33 and 2.35 ns, which points at the
placement of the gated registers rather than at the tree options. The committed tree
(second row) meets setup at +0.128 ns and hold at +0.100 ns in the flow's
estimate at the slow and fast corners, with placement parasitics. The
utilization after the repair is 60.8% (2,314,176 um2 of cells and macros
in the legalizer's count), against the 54% of the specification. apb_pclk
has 30 buffers, 4 levels, a latency of 0.62 to 0.66 ns and 37 ps of skew.
The trunk rule went on four nets: ``clk``, the root buffer's output, and the
two nets below it down to the first that fans out.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layer adjustments (Metal2 to Metal5)
     - Overflow
     - Die over capacity
     - Tightest area (um)
   * - floorplan's adjustments, committed tree
     - 0.65, 0.5, 0.15, 0.15
     - 136,109
     - 24%
     - (3124.8, 792.0), 820%
   * - route's own adjustments (committed)
     - 0.4, 0.15, 0.15, 0.15
     - 69,517
     - 29.0%
     - (3124.8, 792.0), 833%

The first route ran with the floorplan's adjustments because the floorplan
stores them in the database, which is why ``flow/route_layers.tcl`` is given
before the global route. With the route's own adjustments Metal3 is at 60%
and Metal5 at 55% of their capacity over the die, but 29% of the die is over
capacity. The router names the cut that fails:

::

   [WARNING GRT-1285] 3874 nets must cross the edge of the area from (3117.6, 0.0)
   to (3920.2, 799.2) um, but at these settings the router counts 2538 tracks across it

The east column beyond x = 3,125 um (GRID3 and GRID7 and the band between
them) holds 12,946 cells, among them 6,670 of the 10,774 cells of
``u_pixel_path`` and all of ``u_pixel_out``, while the gamma and detail
stages are held west of it in the GAIN region. Their wires cross that edge,
where only Metal3 and Metal5 run east to west.

Placement trials
----------------

The failing route proves that the placement must change. Three changes were
tried in scratch copies of the repository, each taken through placement,
tree and global route; none is committed.

.. list-table::
   :header-rows: 1

   * - Change
     - Placement setup WNS (ns)
     - Overflow
     - Tightest area (um)
   * - none (committed)
     - +0.322
     - 69,517
     - (3124.8, 792.0), 833%
   * - GAIN region extended to the core's east edge
     - +0.252
     - 41,357
     - (2347.2, 158.4), 592%
   * - that, and a soft keep-out over the south channel
     - -5.888
     - 60,933
     - (2347.2, 158.4), 912%
   * - that, with the south channel at 20% density instead
     - +0.446
     - 63,117
     - (2361.6, 792.0), 379%

With the GAIN region extended, the worst cut moves to the south row, where
2,635 nets must leave the south channel across 2,317 tracks. The last two
trials and a fourth (the 1,100 um GAIN region moved to the east edge)
stopped in scan stitching, because one west-to-east chain held no register
clocked straight from ``clk`` (FLW-0943). The two trials shown ran with that
check turned off in the scratch copy, so their chains are not valid. The
stitching must take an end register from a neighbouring chain before any of
these placements can be used.

Detailed route on the overflowing global route
----------------------------------------------

To see which classes of router violation the congestion gives, the committed
tree and layer settings were run once more in ``build/route_overflow``, with
``-allow_congestion`` added to the global route and its repair skipped:

::

   make final ROUTE_BUILD=$PWD/build/route_overflow SKIP_INCREMENTAL_REPAIR=1 \
     GLOBAL_ROUTE_ARGS="-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion" \
     DETAILED_ROUTE_END_ITERATION=1 MAX_REPAIR_ANTENNAS_ITER_DRT=1

The global route kept its 69,517 tracks of overflow and repaired 41 antenna
violations with 14 diodes, leaving 27 nets over the ratio. The detailed
router's first pass ended with 242,340 violations:

::

   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Cut Spacing          0    104      0     89      0    263      0
   Metal Spacing     2433      0   3084      0   4973      0  32956
   NS Metal            46      0      0      0      2      0      0
   Short             5945      0  27699      0  13768      0 150978

After the first pass of the next iteration there were 295,073, so the route
was diverging. It was stopped after 16 minutes, 98% through the second pass,
and wrote no routed database. A first try, allowed five iterations, was
stopped at the start of that second pass. Most of the violations are shorts
on Metal5, the layer that the signals share with the supply straps. Where
they lie was not read.

Sign-off
--------

The layout and timing groups were run on the clock tree stage
(``signoff run signoff/bauxite_ltm.toml -D stage=4_cts.odb --only
slack,clocks,electrical,placement,macros,grid --out build/route/so_cts``),
since no routed layout exists:

::

   ERROR slack        0 of 1 items passed, 6 s
           error run: extraction found no routed net
   ERROR clocks       0 of 1 items passed, 6 s
   ERROR electrical   0 of 1 items passed, 6 s
   FAIL  placement    2 of 3 items passed, 16 s
           fail legal: check_placement: region placement (1159): fanout13406, fanout13509 and 1157 more
   PASS  grid         7 of 7 items passed, 31 s
   PASS  macros       11 of 11 items passed, 34 s
   SIGNOFF FAIL bauxite_ltm (not signed off): 2 passed; failed: placement, slack, clocks, electrical; not run: lock, ...

The region failure is not new. The placed DEF of ``make place`` fails the
same check on 1,135 cells when it is read into OpenROAD, while the layout
tool's own check passes on its database. The three failing cells that were
looked at (``hold20403``, ``hold24608``, ``fanout13406``) are buffers that
lie inside the box of the WRAP group that they belong to, in the DEF too, so
why OpenROAD rejects them is not yet known. Each of these failures stands in
the pending list.

What was not run
----------------

No detailed route, fill, extraction or GDS exists, so the sign-off's
routing, antenna, drc, lvs, power, ir and parasitics checks and every timing
check on extracted parasitics were not run, and no whole ``signoff run`` was
made. WNS and TNS by mode and corner, hold at the fast corner after routing,
the hold margin at the SRAM inputs, the trunk current and the skew at the
port registers are therefore unmeasured. The slacks above are the flow's
estimates on placement parasitics under the layout constraints, not a
sign-off mode. Its worst setup endpoint after the tree is
``u_pixel_path.u_detail.span[13]`` (+0.128 ns) and its worst hold endpoint
the scan input of ``u_regs.weight_entry[14].shadow_edge[1]`` (+0.100 ns).
The picture of this run is of the clock tree stage (``make picture`` on
``4_cts.odb.def``), not of a routed layout. The next work is the placement: the gated table registers
kept together under their gates, the pixel path's cut at the east column,
and a scan stitch that can end every chain on a free-running register.
