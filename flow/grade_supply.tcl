# The grade's supply taps and macro supply joints, made with the grid: flow/taps.tcl's six taps a rail,
# then the steps of release 1.1's supply ECO (eco/supply_eco.tcl), which that release ran on its routed
# layout: tap pins 4.0 um deep, which a 2 x 2 TopVia2 array fits in, and a Metal5 bar with Via4 arrays
# on every macro supply pin that the grid's straps miss. Release 1.3 has both, so the grade's pins and
# grid match it.
source $::env(FLOW_SCRIPTS)/taps.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set top_metal [$tech findLayer TopMetal1]
set metal5 [$tech findLayer Metal5]

proc um {value} { return [expr {round($value * $::dbu)}] }
proc covered {net layer x0 y0 x1 y1} {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} { return 1 }
    }
  }
  return 0
}

# supply taps
# The chip lands a 2 x 2 TopVia2 array on each tap: the busiest tap carries 12.9 mA at 1.25 times peak
# power, which needs three cuts at 60% of the 10 mA a cut, and two by two is the array that fits the
# 4 um strap (0.9 um cuts 1.06 um apart, 0.5 um of TopMetal1 round them: 3.86 um square).
set tap_height [um 4.0]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  set taps {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $top_metal} { utl::error FLW 980 "$net_name has a pin off TopMetal1." }
      if {[$box yMin] == [$die yMin]} {
        lappend taps [list [$box xMin] [$die yMin] [$box xMax] [expr {[$die yMin] + $tap_height}]]
      } elseif {[$box yMax] == [$die yMax]} {
        lappend taps [list [$box xMin] [expr {[$die yMax] - $tap_height}] [$box xMax] [$die yMax]]
      } else {
        utl::error FLW 981 "$net_name has a pin off the north and south edges."
      }
    }
  }
  if {[llength $taps] != 6} { utl::error FLW 982 "$net_name has [llength $taps] taps, not 6." }
  foreach tap $taps {
    if {![covered $net $top_metal {*}$tap]} { utl::error FLW 983 "$net_name tap $tap is not on its TopMetal1 strap." }
  }

  foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
  foreach tap $taps {
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $top_metal {*}$tap
    $pin setPlacementStatus FIRM
  }
  utl::info FLW 984 "$net_name taps: [lmap tap $taps {format {(%.2f %.2f)-(%.2f %.2f)} {*}[lmap v $tap {expr {$v / double($::dbu)}}]}]"
}

# macro supply pins
# Each Metal4 supply pin of a macro must hold a Via4 array of its net. The pin shapes are those of the
# macro's LEF, placed by the instance's origin and orientation (N or FS here).
proc pin_boxes {inst} {
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  set height [$master getHeight]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX}} { utl::error FLW 985 "[$inst getName] has orientation $orientation." }
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [[$inst findITerm [$mterm getName]] getNet]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} continue
        if {$orientation eq "R0"} {
          set y0 [expr {$origin_y + [$box yMin]}]
          set y1 [expr {$origin_y + [$box yMax]}]
        } else {
          set y0 [expr {$origin_y + $height - [$box yMax]}]
          set y1 [expr {$origin_y + $height - [$box yMin]}]
        }
        lappend boxes [list $net [$mterm getName] [expr {$origin_x + [$box xMin]}] $y0 [expr {$origin_x + [$box xMax]}] $y1]
      }
    }
  }
  return $boxes
}

proc via4_boxes {net} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] ne "Metal4"} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc unjoined_pins {} {
  set vias [dict create]
  foreach net_name {VDD VSS} { dict set vias $net_name [via4_boxes [[ord::get_db_block] findNet $net_name]] }
  set pins {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [pin_boxes $inst] {
      lassign $pin net mterm x0 y0 x1 y1
      incr total
      set joined 0
      foreach via [dict get $vias [$net getName]] {
        lassign $via vx0 vy0 vx1 vy1
        set cx [expr {($vx0 + $vx1) / 2}]
        set cy [expr {($vy0 + $vy1) / 2}]
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} { set joined 1; break }
      }
      if {!$joined} { lappend pins [list [$inst getName] {*}$pin] }
    }
  }
  return [list $total $pins]
}

lassign [unjoined_pins] total unjoined
utl::info FLW 986 "[llength $unjoined] of $total macro supply pins have no Via4 array."

# Every pin without an array lies just below a Metal5 strap of its net, which misses it by all but a few
# nanometres. A bar along the strap's lower edge, as long as the pins' row, overlaps each pin by the
# height of the array that the band straps already use.
set array_height [um 1.2]
set groups [dict create]
foreach pin $unjoined {
  lassign $pin inst_name net mterm x0 y0 x1 y1
  dict lappend groups "$inst_name [$net getName] $y1" $pin
}
dict for {key pins} $groups {
  lassign $key inst_name net_name pin_top
  set net [$block findNet $net_name]
  set xs [concat {*}[lmap pin $pins {list [lindex $pin 3] [lindex $pin 5]}]]
  set bar_x0 [tcl::mathfunc::min {*}$xs]
  set bar_x1 [tcl::mathfunc::max {*}$xs]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal5} continue
      if {abs([$box yMin] - $pin_top) >= $array_height} continue
      if {[$box xMin] <= $bar_x0 && [$box xMax] >= $bar_x1} { lappend straps $box }
    }
  }
  if {[llength $straps] != 1} { utl::error FLW 987 "[llength $straps] Metal5 straps of $net_name lie along the top of the pins of $inst_name, not one." }
  set strap [lindex $straps 0]
  set wire [odb::dbSWire_create $net ROUTED]
  set bar_y0 [expr {$pin_top - $array_height}]
  odb::dbSBox_create $wire $metal5 $bar_x0 $bar_y0 $bar_x1 [$strap yMin] STRIPE
  utl::info FLW 988 "$net_name bar on Metal5 over $inst_name: ([expr {$bar_x0 / double($::dbu)}] [expr {$bar_y0 / double($::dbu)}]) - ([expr {$bar_x1 / double($::dbu)}] [expr {[$strap yMin] / double($::dbu)}])"

  foreach pin $pins {
    lassign $pin inst_name net mterm x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set via_name "via4_5_${width}_${array_height}_2_6_480_480"
    set via [$block findVia $via_name]
    if {$via eq "NULL"} { utl::error FLW 989 "The grid has no Via4 array $via_name to reuse." }
    odb::dbSBox_create $wire $via [expr {($x0 + $x1) / 2}] [expr {$pin_top - $array_height / 2}] STRIPE
  }
  utl::info FLW 990 "$net_name: [llength $pins] Via4 arrays added on the pins of $inst_name."
}

lassign [unjoined_pins] total unjoined
if {[llength $unjoined] > 0} { utl::error FLW 991 "[llength $unjoined] macro supply pins still have no Via4 array." }
utl::info FLW 992 "All $total macro supply pins hold a Via4 array."


# Metal5 straps beside the taps
# At 135 MHz the 4 um Metal5 strap that carries the busiest tap's current into its TopMetal1 strap reached
# 72.4% of its derated current limit at 1.25 times the power, over the 70% that the grid keeps in hand.
# Within one TopMetal1 pitch of each tap's strap, where a 4 um strap lies over a macro, it is 6 um wide.
# No signal wire runs on Metal5 over the macros, so the router loses no track; the wider piece keeps the
# strap's centre line and its via arrays.
set wide_width [um 6.0]
set reach [um 120.0]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set widened 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set tap_xs {}
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x ni $tap_xs} { lappend tap_xs $x }
    }
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal5 || [$box getDY] != [um 4.0]} continue
      set y_centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set y0 [expr {$y_centre - $wide_width / 2}]
      set y1 [expr {$y0 + $wide_width}]
      set pieces {}
      foreach tap_x $tap_xs {
        foreach macro $macro_boxes {
          if {$tap_x <= [$macro xMin] || $tap_x >= [$macro xMax] || $y0 < [$macro yMin] || $y1 > [$macro yMax]} continue
          set x0 [expr {max($tap_x - $reach, [$macro xMin], [$box xMin])}]
          set x1 [expr {min($tap_x + $reach, [$macro xMax], [$box xMax])}]
          if {$x1 > $x0} { lappend pieces [list $x0 $x1] }
        }
      }
      foreach piece $pieces {
        lassign $piece x0 x1
        odb::dbSBox_create $wire $metal5 $x0 $y0 $x1 $y1 STRIPE
        incr widened
        utl::info FLW 993 [format "%s Metal5 strap at y = %.2f um widened to 6 um from x = %.2f to %.2f um." $net_name \
          [expr {$y_centre / double($::dbu)}] [expr {$x0 / double($::dbu)}] [expr {$x1 / double($::dbu)}]]
      }
    }
  }
}
utl::info FLW 994 "$widened Metal5 strap pieces widened beside the taps."
