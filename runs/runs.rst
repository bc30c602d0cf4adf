Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial 1
     - placement repair
     - -0.093
     - -0.365
     - 0.026
     - gpl 0.096
     - not routed
     - 2,274,462
     - Placement trial
   * - trial 2
     - placement repair
     - -0.248
     - -4.100
     - 0.019
     - gpl 0.090
     - not routed
     - 2,273,146
     - Placement trial
   * - trial 3
     - placement repair
     - 0.673
     - 0
     - 0.001
     - gpl 0.100, grt 187,495
     - not routed
     - 2,281,404
     - Placement trial
   * - trial 4
     - placement repair
     - 0.386
     - 0
     - 0.005
     - gpl 0.098, grt 55,207
     - not routed
     - 2,265,577
     - Placement trial
   * - design, LANES 3, commit 09e100c
     - placement repair
     - 0.322
     - 0
     - 0.019
     - not routed
     - not routed
     - 2,237,451 (macros and cells)
     - Placement of the design at LANES 3
   * - design, LANES 3, first route
     - global route, failed
     - 0.128
     - 0
     - 0.100
     - grt 69,517
     - not routed
     - 2,314,176 (macros and cells)
     - First clock tree and route of the design
   * - design, no packing regions, 4,243.20 um core
     - global route
     - 0.58
     - 0
     - 0.100 (flow)
     - grt 3
     - not routed
     - 2,231,199
     - Routed design at RTL freeze
   * - design, outline 4,063.20 x 1,016.82 um, commit 959f97c
     - detailed route, fill, GDS
     - 0.90 (flow)
     - 0
     - not read
     - grt 1
     - router 0
     - 2,225,751
     - Routed design at RTL freeze
   * - design after the hold repair, extracted, commit fd0e7d2
     - GDS, sign-off groups
     - 0.271
     - 0
     - 0.014
     - grt 1
     - router 0; sign-off M2.b, M1.b, NW.b1 at abutted macros
     - 2,225,838
     - Routed design at RTL freeze
   * - design with macro gaps, whole sign-off run, commit 38f0a4d
     - GDS, sign-off
     - -0.014
     - -0.014
     - 0.044
     - grt 3
     - router 0; sign-off DRC not finished
     - 2,229,392 before the last stage
     - Routed design at RTL freeze
   * - design with the last repair stage, commit 02e0efb
     - GDS, sign-off
     - 0.271
     - 0
     - 0.051
     - grt 3
     - router 0; sign-off in the record
     - 2,229,554
     - Routed design at RTL freeze
   * - trial: Metal4 global route adjustment 0.10 instead of 0.15
     - global route
     - not read
     - not read
     - not read
     - grt 3
     - not routed
     - not read
     - Routed design at RTL freeze
   * - trial: 100 global route congestion iterations instead of 30
     - global route
     - not read
     - not read
     - not read
     - grt 3
     - not routed
     - not read
     - Routed design at RTL freeze
   * - trial: soft keep-out at the south channel's mouth and placement density 0.50
     - global route
     - 0.85 (flow)
     - 0
     - not read
     - grt 4
     - not routed
     - not read
     - Routed design at RTL freeze
   * - trial: soft keep-out at the south channel's mouth
     - global route
     - 0.65 (flow)
     - 0
     - not read
     - grt 1
     - not routed
     - not read
     - Routed design at RTL freeze
   * - trial: net weight 4 on the pixel input and line SRAM nets, floorplan of commit c9d2bc3
     - global placement, global route estimate
     - -1.376 (-1.666 without weights)
     - -44.0 (-14.3 without weights)
     - not read
     - grt 13 (5 without weights)
     - not routed
     - not read
     - Placement by data flow
   * - design with the supply grid at peak power, whole sign-off run, commit bfbbe7c
     - GDS, sign-off
     - 0.608
     - 0
     - 0.051
     - grt 2
     - router 0; sign-off 0
     - 2,232,217
     - Supply grid at peak power
   * - trial: Metal5 straps 2.4 um everywhere
     - detailed route
     - not read
     - not read
     - not read
     - grt 0
     - router 0
     - not read
     - Supply grid at peak power
   * - trial: Metal5 straps 2.8 um everywhere
     - global route
     - not read
     - not read
     - not read
     - grt 3
     - not routed
     - not read
     - Supply grid at peak power
   * - trial: 2.0 um Metal5 straps over the band
     - detailed route
     - not read
     - not read
     - not read
     - grt 1
     - router 0
     - not read
     - Supply grid at peak power
   * - trial: 1.6 um Metal5 straps over the band
     - global route
     - not read
     - not read
     - not read
     - grt 1
     - not routed
     - not read
     - Supply grid at peak power
   * - trial: 1.6 um band straps on rails, one-cut stacks through Via4
     - detailed route
     - not read
     - not read
     - not read
     - grt 0
     - router 759 (Minimum Cut)
     - not read
     - Supply grid at peak power
   * - trial: 1.2 um band straps, one-cut stacks through Via4
     - global route
     - not read
     - not read
     - not read
     - grt 1
     - not routed
     - not read
     - Supply grid at peak power
   * - trial: 1.2 um band straps, one-cut stacks through Via4, south keep-out
     - detailed route
     - not read
     - not read
     - not read
     - grt 1
     - router 97 (Minimum Cut)
     - not read
     - Supply grid at peak power
   * - trial: 1.6 um band straps between rails, one-cut stacks through Via4
     - global route
     - not read
     - not read
     - not read
     - grt 3
     - not routed
     - not read
     - Supply grid at peak power
   * - trial: as the last, with the 30 um keep-out at the south channel's mouth
     - global route
     - not read
     - not read
     - not read
     - grt 2
     - not routed
     - not read
     - Supply grid at peak power
   * - trial: as the last, with the keep-out 60 um tall
     - global route
     - not read
     - not read
     - not read
     - grt 2
     - not routed
     - not read
     - Supply grid at peak power
   * - trial: 1.6 um band straps between rails, one-cut stacks through TopVia1, 30 um keep-out
     - global route
     - not read
     - not read
     - not read
     - grt 2
     - not routed
     - not read
     - Supply grid at peak power
   * - trial: 1.2 um band straps, one-cut stacks through Via4, 30 um keep-out
     - global route
     - not read
     - not read
     - not read
     - grt 1
     - not routed
     - not read
     - Supply grid at peak power
   * - make signoff from a clean checkout, commit 4039be1
     - whole sign-off and own checks
     - 0.608
     - 0
     - 0.051
     - grt 2
     - 0
     - 845,037
     - Release 1.0 (failed its own verdict parse; SIGNOFF PASS printed)
   * - make signoff SIGNOFF_ARGS=--release from a clean checkout, commit 2b82375
     - whole sign-off with release bars and own checks
     - 0.608
     - 0
     - 0.051
     - grt 2
     - 0
     - 845,037
     - Release 1.0
   * - supply ECO on release 1.0, --only frozen,grid,macros,goals, Metal4 among the kept layers
     - ECO stage, sign-off of the frozen layers
     - not run
     - not run
     - not run
     - grt 2 (not routed again)
     - not run
     - 845,037
     - Release 1.1 supply ECO (frozen failed on the Via4 arrays' Metal4 pads)
   * - supply ECO, whole sign-off, the files of commit 29ac633 before it was made
     - whole sign-off
     - 0.608
     - 0
     - 0.051
     - grt 2 (not routed again)
     - 0
     - 845,037
     - Release 1.1 supply ECO (31 passed; record failed, no rows yet)
   * - supply ECO, whole sign-off with --record, commit 164fee0
     - whole sign-off
     - 0.608
     - 0
     - 0.051
     - grt 2 (not routed again)
     - 0
     - 845,037
     - Release 1.1 supply ECO
   * - make signoff SIGNOFF_ARGS=--release from a clean checkout, commit f681973
     - release 1.0 rebuilt and checked, supply ECO, whole sign-off with release bars and own checks
     - 0.608
     - 0
     - 0.051
     - grt 2 (not routed again)
     - 0
     - 845,037
     - Release 1.1
   * - bench on the released RTL with the LINE1 assertion and the 640 x 32 grid, --only design,bench,coverage,mutants
     - bench, coverage and mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Bench holes of release 1.1 (12 of 12 runs, mutants 26 of 30 and 17 of 20)
   * - slew ECO trial 1, leaves joined, no slew margin, --only timing and layout checks
     - ECO on release 1.1
     - not recorded (slack passed)
     - 0
     - not recorded (slack passed)
     - not run
     - 0
     - not recorded
     - Release 1.2 slew ECO (16 pins over 1.0 ns; clock slew 337 ps)
   * - slew ECO trial 2, new leaves on any branch
     - ECO on release 1.1
     - 0.807
     - 0
     - 0.0517
     - not run
     - 0
     - 856,800
     - Release 1.2 slew ECO (a branch with 9 loads)
   * - slew ECO trial 3, as committed but margins 0.05 ns and 2%
     - ECO on release 1.1
     - 0.659
     - 0
     - 0.0505
     - not run
     - 0
     - 856,360
     - Release 1.2 slew ECO (2 pins over 1.0 ns; hold under release 1.1's)
   * - slew ECO trial 4, cone without scan-fed cells, averaging over all cells
     - ECO on release 1.1
     - 0.660
     - 0
     - 0.060
     - not recorded
     - 0
     - 857,063
     - Release 1.2 slew ECO
   * - whole sign-off of release 1.1's configuration on release 1.1's layout
     - whole sign-off
     - 0.608
     - 0
     - 0.051
     - fresh route 0
     - 0
     - 845,037
     - Release 1.2 slew ECO (SIGNOFF PASS, 32 passed)
   * - whole sign-off of release 1.0's configuration on release 1.0's layout
     - whole sign-off
     - 0.608
     - 0
     - 0.051
     - grt 2
     - 0
     - 845,037
     - Release 1.2 slew ECO (SIGNOFF PASS, 31 passed)
   * - slew ECO, whole sign-off with --record, commit 1d135a4
     - whole sign-off
     - 0.886
     - 0
     - 0.061
     - fresh route 2
     - 0
     - 856,751
     - Release 1.2 slew ECO (SIGNOFF PASS, 31 passed)
   * - make signoff SIGNOFF_ARGS=--release from a clean checkout, commit 7b228b0
     - releases 1.0 and 1.1 rebuilt and checked, slew ECO, whole sign-off with release bars and own checks
     - 0.886
     - 0
     - 0.061
     - fresh route 2
     - 0
     - 856,751
     - Release 1.2
   * - release 1.2's layout timed at 7.407 ns, the 135 MHz grade's period (make path-classes-7407), commit 4749937
     - timing only, no new layout
     - -0.181
     - -3.821 over the three failing classes
     - 0.061 (unchanged)
     - fresh route 2
     - 0
     - 856,751
     - Release 1.2 timed at 7.407 ns
   * - commit ECO, release 1.3's layout (make commit-eco), --only runs
     - functional ECO on release 1.2, routed
     - 0.886
     - 0
     - 0.061
     - incremental, 153 nets
     - 0
     - 857,491
     - Release 1.3 COMMIT ECO
   * - commit ECO, whole sign-off with --record, commit a93082e
     - whole sign-off
     - 0.886
     - 0
     - 0.061
     - fresh route 0
     - 0
     - 857,491
     - Release 1.3 (SIGNOFF PASS, 31 passed)
   * - make signoff SIGNOFF_ARGS=--release, commit 3cd5d1a (in the build folder of a first clean run of 0963bda)
     - releases 1.0 to 1.2 rebuilt and checked, commit ECO, whole sign-off with release bars (SIGNOFF PASS) and own checks (23 of 24; the overflow route's rule mended in 541bcc7)
     - 0.886
     - 0
     - 0.061
     - fresh route 0
     - 0
     - 857,491
     - Release 1.3
   * - 135 MHz grade, first layout (make grade-final), --only slack, clocks, electrical
     - routed from synthesis at 7.407 ns
     - 0.322
     - 0
     - 0.067
     - fresh route 1 edge over, tightest 108%
     - 0
     - not read
     - Layout of the 135 MHz grade
   * - 135 MHz grade, second layout (corner blockages, ECO stage), whole sign-off with --record
     - whole sign-off (SIGNOFF PASS, 31 passed), record rows since replaced
     - 0.239
     - 0
     - 0.056
     - fresh route 0, tightest 107%
     - 0
     - 864,881
     - Layout of the 135 MHz grade
   * - 135 MHz grade, signed-off layout (wider Metal5 beside the taps), whole sign-off with --record, commit 31d6f6a
     - whole sign-off
     - 0.209
     - 0
     - 0.054
     - fresh route 0, tightest 107%
     - 0
     - 869,722
     - Release 2.0 (SIGNOFF PASS, 31 passed)
   * - make signoff-grade SIGNOFF_ARGS=--release, clean clone of commit 31d6f6a, empty build folder
     - releases 1.0 to 1.3 rebuilt and checked, the grade from synthesis, whole sign-off with release bars (SIGNOFF PASS) and own checks (13 of 14; the failed step passed alone after 198887f)
     - 0.209
     - 0
     - 0.054
     - fresh route 0, tightest 107%
     - 0
     - 869,722
     - Release 2.0
   * - release 2.1 with the tree settings L1 (make v21-l1), power runs of the three windows
     - routed, ECO stage
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - Release 2.1 (refresh 63.96, streaming 25.30, idle 6.35 mW)
   * - release 2.1, first layout (make v21 V21_TARGETS=grade-eco), whole sign-off with --record, commit fde6267
     - whole sign-off (SIGNOFF FAIL: mutants, electrical, rebuilt)
     - 0.392
     - 0
     - 0.075
     - not run
     - 0
     - 867,018
     - Release 2.1
   * - release 2.1, slew ECO (make v21 V21_TARGETS=grade-slew), --only parasitics, electrical, slack
     - routed, slew ECO
     - 0.392
     - 0
     - 0.075
     - fresh route 2 edges over by one track each, tightest 105%
     - 0
     - not read
     - Release 2.1
   * - make signoff-2v1 SIGNOFF_ARGS=--release, clean clone of commit c14363c, empty build folder
     - releases 1.0 to 2.0 rebuilt and checked, release 2.1 from synthesis, whole sign-off with release bars (SIGNOFF FAIL: mutants) and own checks (13 of 16; two passed alone after 16b8336 and f35c7dc)
     - 0.392
     - 0
     - 0.075
     - fresh route 2 edges over by one track each, tightest 105%
     - 0
     - not read
     - Release 2.1
   * - make signoff-2v1 SIGNOFF_ARGS=--release, clean clone of commit 49ffcb8, empty build folder
     - releases 1.0 to 2.0 rebuilt and checked, release 2.1 from synthesis, whole sign-off with release bars (SIGNOFF FAIL: mutants) and own checks (15 of 16)
     - 0.392
     - 0
     - 0.075
     - fresh route 2 edges over by one track each, tightest 105%
     - 0
     - not read
     - Release 2.1
   * - make v21-route-trials on release 2.1's final layout (rebuilt, DEF and netlist equal to its checksums): three placement trials against a fresh global route, nothing written back
     - global route
     - not run
     - not run
     - not run
     - 2, 2 and 1 edges over by one track, tightest 106%, 106% and 107%
     - not run
     - not read
     - Release 2.1
   * - signoff run of release 2.1's configuration with the weight table reset bench, --only design,bench,coverage,mutants
     - RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - Release 2.1
   * - make signoff-2v1 SIGNOFF_ARGS=--release, clean clone of commit 10e8851, empty build folder
     - releases 1.0 to 2.0 rebuilt and checked, release 2.1 from synthesis, whole sign-off with release bars (SIGNOFF FAIL: mutants, 25 of 30 by the locked bench) and own checks (16 of 17)
     - 0.392
     - 0
     - 0.075
     - fresh route 2 edges over by one track each, tightest 105%
     - 0
     - not read
     - Release 2.1
   * - signoff run signoff/bauxite_ltm_2v1.toml, whole, in the same clone
     - routed, slew ECO (SIGNOFF PASS, 31 passed)
     - 0.392
     - 0
     - 0.075
     - not run
     - 0
     - not read
     - Release 2.1
   * - release 2.2 from synthesis (make v22 V22_TARGETS=grade-slew), --only slack, electrical, sdc, constrained, exceptions, crossings, clocks
     - routed, slew ECO
     - 0.446
     - 0
     - 0.073
     - global route 0; fresh route 0, tightest 103%
     - 0
     - not read
     - Release 2.2
   * - make signoff-2v2 SIGNOFF_ARGS=--release, clean clone of commit ed9b9ff, empty build folder
     - releases 1.0 to 2.1 rebuilt and checked, release 2.2 from synthesis, whole sign-off with release bars (SIGNOFF FAIL: mutants 25 of 30 by the locked bench, and no record row yet) and own checks (18 of 20)
     - 0.446
     - 0
     - 0.073
     - fresh route 0, tightest 103%
     - 0
     - not read
     - Release 2.2
   * - signoff run signoff/bauxite_ltm_2v2.toml --record, whole, files of commit 56d1b68
     - routed, slew ECO (SIGNOFF PASS, 31 passed)
     - 0.446
     - 0
     - 0.073
     - not run
     - 0
     - not read
     - Release 2.2
   * - make signoff-2v2 SIGNOFF_ARGS=--release, clean clone of commit e44b887, empty build folder
     - releases 1.0 to 2.1 rebuilt and checked, release 2.2 from synthesis byte for byte, whole sign-off with release bars (SIGNOFF FAIL: mutants, 25 of 30 by the locked bench) and own checks (19 of 20)
     - 0.446
     - 0
     - 0.073
     - fresh route 0, tightest 103%
     - 0
     - not read
     - Release 2.2

Trial runs 1 to 4 are of the development top described in the record, not
of the design. Slack is with ideal clocks up to placement and with the built
tree after it, on placement parasitics, and "(flow)" marks the flow's own
estimate after routing; the row after the hold repair gives sign-off's
figures on extracted parasitics. Area is the design area that the layout tool
reports, macros included.
