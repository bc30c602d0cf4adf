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

# the north channel holds only the register bus and the synchronizers
make_region BUS EXCLUSIVE [list [expr {$core_left + 2 * $grid_width + $gap_x + $halo}] $north [expr {$east - $grid_width - $gap_x - $halo}] $core_top] {
  u_apb_if.* *sync_stage*
}
