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

Trial runs are of the development top described in the record, not of the
design. Slack is with ideal clocks up to placement and with the built tree
after it, both on placement parasitics; area is the design area that the
layout tool reports, macros included.
