# placement regions for the register tables, the input stage and the register bus
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc make_region {name type box patterns} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $micron)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType $type
  set group [odb::dbGroup_create $region $name]
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr matched
      }
    }
    if {!$matched} { utl::error FLW 920 "Region $name: $pattern matches no cell." }
    utl::info FLW 921 "Region $name: $pattern holds $matched cells."
  }
}

set band_bottom [expr {$core_bottom + $grid_height}]

# weight table with the input stage and the grid builder, round the line SRAMs
make_region WEST INCLUSIVE [list $core_left $band_bottom [expr {$core_left + $grid_width + 200}] $north] {
  u_regs.*weight* u_pixel_in.* u_grid_builder.*
}

# gamma and detail tables beside the gain stages, ahead of the output stage. At 700 um wide the
# region walled in the tables' write and read-back wires and Metal3 overflowed at its east edge.
make_region GAIN INCLUSIVE [list [expr {$east - 1100}] $band_bottom $east $north] {
  u_regs.*gamma* u_regs.*detail* u_pixel_path.u_gamma* u_pixel_path.u_detail*
}

# the north channel holds only the register bus and the synchronizers
make_region BUS EXCLUSIVE [list [expr {$core_left + 2 * $grid_width + $halo}] $north [expr {$east - $grid_width - $halo}] $core_top] {
  u_apb_if.* *sync_stage*
}

# read data: the cells between each macro output and its register sit in a slice of the row beside
# that pin, so that the macro drives one short wire; the rest of the wrapper lies in a strip behind them
proc add_region {name box} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $micron)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  return [odb::dbGroup_create $region $name]
}

set row_band 20.0
set strip 30.0
set slice 98.06
foreach inst [concat [dict values $grid_banks] [dict values $line_srams]] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($micron)}]
  set x1 [expr {[$box xMax] / double($micron)}]
  if {[$inst getOrient] eq "MX"} {
    set near [list [expr {[$box yMax] / double($micron) + $halo}] [expr {[$box yMax] / double($micron) + $halo + $row_band}]]
    set far [list [lindex $near 1] [expr {[lindex $near 1] + $strip}]]
  } else {
    set near [list [expr {[$box yMin] / double($micron) - $halo - $row_band}] [expr {[$box yMin] / double($micron) - $halo}]]
    set far [list [expr {[lindex $near 0] - $strip}] [lindex $near 0]]
  }
  set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]

  set slices {}
  set read_cells 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set index [expr {int(([[$iterm getBBox] xMin] / double($micron) - $x0) / $slice)}]
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {$cell eq $inst || [$cell getGroup] ne "NULL"} continue
      dict lappend slices $index $cell
      incr read_cells
      foreach out [$cell getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach next [[$out getNet] getITerms] {
          set register [$next getInst]
          if {[$register getGroup] eq "NULL" && [string match sg13g2_sdf* [[$register getMaster] getName]]} {
            dict lappend slices $index $register
            incr read_cells
          }
        }
      }
    }
  }
  if {!$read_cells} { utl::error FLW 922 "No cell reads the outputs of [$inst getName]." }
  dict for {index cells} $slices {
    set left [expr {$x0 + $index * $slice}]
    set group [add_region "READ_${wrapper}_$index" [list $left [lindex $near 0] [expr {min($left + $slice, $x1)}] [lindex $near 1]]]
    foreach cell [lsort -unique $cells] { if {[$cell getGroup] eq "NULL"} { $group addInst $cell } }
  }

  set group [add_region "WRAP_$wrapper" [list $x0 [lindex $far 0] $x1 [lindex $far 1]]]
  set matched 0
  foreach cell [$block getInsts] {
    if {[$cell getGroup] ne "NULL" || [[$cell getMaster] isBlock]} continue
    if {[string equal -length [expr {[string length $wrapper] + 1}] [$cell getName] $wrapper.]} {
      $group addInst $cell
      incr matched
    }
  }
  utl::info FLW 923 "$wrapper: $read_cells read-data cells in [dict size $slices] slices, $matched more cells behind them."
}
