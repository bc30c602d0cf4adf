# Each BIST collar's compare cone, its seven stage registers and its fail bit are placed beside the
# collar's read data registers from the first placement on, as release 1.2's ECO moved them after
# routing. Each collar's cells get an exclusive region of their own against the macro's pin edge, which
# every placement and legalization keeps. The scan chains are stitched afterwards (flow/scan_stitch.tcl,
# whose rough placement is the first to see the regions), so that they run through the collars' flops
# where those stay.
source $::env(SCRIPTS_DIR)/util.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Wires between the middle of the die and the west or east end run over the grid macro rows, so they
# crowd the Metal3 tracks at the four inner corners of the rows' pin edges (GRID1, GRID2, GRID5 and GRID6),
# where a fresh global route of the first grade layout found its tightest area (108%, GRID5's north-east
# corner) and its one edge over capacity. Soft blockages there keep the global placer's cells away from
# those corners; legalization may still use them.
set corner_depth 30.0
set corner_inside 40.0
set corner_outside 20.0
foreach {name end} {u_grid_bank\[1\].u_macro east u_grid_bank\[2\].u_macro west u_grid_bank\[5\].u_macro east u_grid_bank\[6\].u_macro west} {
  set macro [$block findInst $name]
  if {$macro eq "NULL"} { utl::error FLW 1006 "No macro $name." }
  set box [$macro getBBox]
  set pins_on_top [expr {[$macro getOrient] ni {R0 N}}]
  if {$end eq "east"} {
    set x0 [expr {[$box xMax] - round($corner_inside * $micron)}]
    set x1 [expr {[$box xMax] + round($corner_outside * $micron)}]
  } else {
    set x0 [expr {[$box xMin] - round($corner_outside * $micron)}]
    set x1 [expr {[$box xMin] + round($corner_inside * $micron)}]
  }
  if {$pins_on_top} {
    set y0 [$box yMax]
    set y1 [expr {$y0 + round($corner_depth * $micron)}]
  } else {
    set y1 [$box yMin]
    set y0 [expr {$y1 - round($corner_depth * $micron)}]
  }
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  utl::info FLW 1007 [format "Soft blockage at the %s corner of %s: (%.2f %.2f)-(%.2f %.2f) um." $end $name \
    [expr {$x0 / double($micron)}] [expr {$y0 / double($micron)}] [expr {$x1 / double($micron)}] [expr {$y1 / double($micron)}]]
}

proc grade_is_register {inst} { string match sg13g2_sdfrbp* [[$inst getMaster] getName] }
proc grade_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}
proc grade_output_net {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
  return NULL
}
proc grade_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set collars {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.u_collar\.bist_fail} [$inst getName] -> prefix]} { lappend collars $prefix }
}
if {[llength $collars] != 10} { utl::error FLW 1001 "[llength $collars] BIST collars found, 10 expected." }

foreach prefix [lsort $collars] {
  set stage_registers {}
  set read_registers {}
  set fail NULL
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "$prefix." $name] != 0 || ![grade_is_register $inst]} continue
    set local [string range $name [expr {[string length $prefix] + 1}] end]
    if {[regexp {^u_collar\.(bist_fail|read_stage[12]|code_stage[12]\S*)\$} $local -> kind]} {
      lappend stage_registers $inst
      if {$kind eq "bist_fail"} { set fail $inst }
    } elseif {[regexp {^rdata\\?\[[0-9]+\\?\]\$} $local]} {
      lappend read_registers $inst
    }
  }
  if {[llength $stage_registers] != 7 || [llength $read_registers] != 64 || $fail eq "NULL"} {
    utl::error FLW 1002 "$prefix: [llength $stage_registers] stage and [llength $read_registers] read data registers found, 7 and 64 expected."
  }

  # the logic between the registers and the fail bit's data pin, less every cell that also drives
  # something outside it (such as a buffer that feeds the bank crossbar too)
  set candidates {}
  set frontier [list [[$fail findITerm D] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set source [grade_driver $net]
    if {$source eq "NULL"} continue
    set inst [$source getInst]
    if {[grade_is_register $inst] || [dict exists $candidates [$inst getName]]} continue
    dict set candidates [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
    }
  }
  set stage_names {}
  foreach inst $stage_registers { dict set stage_names [$inst getName] 1 }
  set compare $candidates
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $compare {
      foreach load [[grade_output_net $inst] getITerms] {
        if {[$load isOutputSignal]} continue
        set load_name [[$load getInst] getName]
        if {[dict exists $stage_names $load_name] || [dict exists $compare $load_name]} continue
        set compare [dict remove $compare $name]
        set changed 1
        break
      }
    }
  }
  set group_cells [concat $stage_registers [dict values $compare]]

  # the region: twice the cells' area, twice as wide as high, against the macro's pin edge and centred on
  # its read data pins, where the timing-driven placement puts the read data registers (along the pin
  # edge in every release).
  set macro [$block findInst "$prefix.u_macro"]
  if {$macro eq "NULL"} { utl::error FLW 1003 "No macro $prefix.u_macro." }
  set mbox [$macro getBBox]
  set x 0
  set y 0
  set count 0
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count < 64} { utl::error FLW 1005 "$prefix.u_macro has $count connected outputs, 64 expected." }
  set cx [expr {$x / $count}]
  set cy [expr {$y / $count}]
  set area 0.0
  foreach inst $group_cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set width [expr {max(round(sqrt(4.0 * $area)), 40 * $micron)}]
  set height [expr {max(round($width / 2.0), 15 * $micron)}]
  set x0 [expr {$cx - $width / 2}]
  set x1 [expr {$x0 + $width}]
  if {$cy < ([$mbox yMin] + [$mbox yMax]) / 2} {
    set y1 [$mbox yMin]
    set y0 [expr {$y1 - $height}]
  } else {
    set y0 [$mbox yMax]
    set y1 [expr {$y0 + $height}]
  }
  set x0 [expr {max($x0, [$core xMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set y1 [expr {min($y1, [$core yMax])}]
  # on the site grid and the rows
  set site [[lindex [$block getRows] 0] getSite]
  set site_w [$site getWidth]
  set row_h [$site getHeight]
  set x0 [expr {[$core xMin] + ($x0 - [$core xMin]) / $site_w * $site_w}]
  set x1 [expr {[$core xMin] + ($x1 - [$core xMin]) / $site_w * $site_w}]
  set y0 [expr {[$core yMin] + ($y0 - [$core yMin] + $row_h - 1) / $row_h * $row_h}]
  set y1 [expr {[$core yMin] + ($y1 - [$core yMin]) / $row_h * $row_h}]

  set tag [string map {"\\" "" "\[" "_" "\]" "" "u_" ""} $prefix]
  set region [odb::dbRegion_create $block "collar_$tag"]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region "collar_$tag"]
  foreach inst $group_cells {
    $group addInst $inst
    $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }
  utl::info FLW 1004 [format "%s: %d stage registers and %d compare cells in region (%.2f %.2f)-(%.2f %.2f) um, %.0f um2 of cells." \
    $prefix [llength $stage_registers] [dict size $compare] [expr {$x0 / double($micron)}] [expr {$y0 / double($micron)}] \
    [expr {$x1 / double($micron)}] [expr {$y1 / double($micron)}] [expr {$area / $micron / $micron}]]
}

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
