# A placement trial against a fresh global route, as route_overflow.tcl routes a finished layout: cells
# in TRIAL_COLUMN (x0 x1 y0 y1 in um, and a shift) move sideways out of it, the cells of TRIAL_MOVES
# (name:dy in um) move north or south, and only those cells are legalized. Nothing is written back.
read_db $::env(TRIAL_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers

# cells out of the column, clock buffers kept in place
set moved {}
lassign $::env(TRIAL_COLUMN) left right bottom top shift
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" || [$inst isBlock]} continue
  if {[string match clkbuf* [$inst getName]] || [string match clk_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  if {$x1 > $left && $x0 < $right && $y0 >= $bottom && $y0 < $top} {
    lassign [$inst getLocation] x y
    set dx [expr {($x0 + $x1) / 2 < ($left + $right) / 2 ? -$shift : $shift}]
    $inst setLocation [expr {$x + int($dx * $dbu)}] $y
    lappend moved $inst
  }
}

# named cells north or south
foreach entry $::env(TRIAL_MOVES) {
  lassign [split $entry :] name dy
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 995 "no instance $name" }
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + int($dy * $dbu)}]
  lappend moved $inst
}
utl::info FLW 996 "[llength $moved] cells move."

# only the moved cells are legalized
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus LOCKED }
}
foreach inst $moved { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $status [$inst getName]]
}
check_placement

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
source [file dirname [file normalize [info script]]]/route_layers.tcl
pin_access
global_route -congestion_report_file $::env(TRIAL_REPORT) -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
