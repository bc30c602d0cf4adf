set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set grid_width [expr {[[$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth] / double($micron)}]
set grid_height [expr {[[$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getHeight] / double($micron)}]
set line_height [expr {[[$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getHeight] / double($micron)}]

proc on_track {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    if {![llength $found]} { error "no port matches $pattern" }
    lappend names {*}$found
  }
  return $names
}

# pixel input on Metal3, centred in the channel between GRID0 and LINE0
set band_top [expr {$core_top - $grid_height}]
set band_middle [expr {($core_bottom + $grid_height + $band_top) / 2}]
set channel_middle [expr {($band_middle + $line_height + $band_top) / 2}]
set west_ports [ports_in_order {px_in_valid px_in_sof px_in_eol px_in_ready px_in_data[*]}]
set pitch 2.52
set y [expr {$channel_middle - $pitch * ([llength $west_ports] - 1) / 2}]
foreach port $west_ports {
  place_pin -pin_name $port -layer Metal3 -location [list 0 [on_track $y 0.42]] -pin_size {1.0 0.2} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# pixel output on Metal3, centred on the east edge
set east_ports [ports_in_order {px_out_valid px_out_sof px_out_eol px_out_ready px_out_data[*]}]
set y [expr {$band_middle - $pitch * ([llength $east_ports] - 1) / 2}]
foreach port $east_ports {
  place_pin -pin_name $port -layer Metal3 -location [list $die_width [on_track $y 0.42]] -pin_size {1.0 0.2} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# north edge on Metal4, between GRID1 and GRID2, with clk at the centre of the channel
set north_ports [ports_in_order {
  apb_paddr[*] apb_pwdata[*] apb_psel apb_penable apb_pwrite apb_presetn apb_pclk
  clk rst_n bist_en bist_start bist_done bist_fail scan_mode scan_en scan_in[*] scan_out[*]
  apb_prdata[*] apb_pready apb_pslverr irq
}]
set pitch 4.8
set channel_centre [expr {($core_left + $core_right) / 2}]
set x [expr {$channel_centre - $pitch * [lsearch -exact $north_ports clk]}]
foreach port $north_ports {
  place_pin -pin_name $port -layer Metal4 -location [list [on_track $x 0.48] $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
