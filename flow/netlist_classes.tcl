# worst setup slack of each netlist class of a synthesized netlist, ideal clocks and no wires
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set output $::env(NETLIST_CLASSES_OUT)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(NETLIST_CLASSES_NETLIST)
link_design bauxite_ltm
read_sdc $::env(NETLIST_CLASSES_SDC)

# endpoints of each class; each pattern must match
set classes {
  "lane term"        {u_filter_engine.u_lane*.term*/D}
  "lane recurrence"  {u_filter_engine.u_lane*.y*/D}
  "gain product"     {u_pixel_path.u_scale.product*/D}
  "divider"          {u_pixel_path.u_divider.*/D}
  "interpolation"    {u_pixel_path.u_interp.*/D}
  "macro read"       {u_grid_bank*.rdata*/D u_line_sram*.rdata*/D}
}

set channel [open $output.new w]
puts $channel "period\t[get_property [get_clocks clk] period]"
foreach {name patterns} $classes {
  set pins [get_pins -quiet $patterns]
  if {![llength $pins]} {
    puts "FAIL: class $name matches no pin"
    exit 1
  }
  set path [lindex [find_timing_paths -to $pins -group_path_count 1] 0]
  if {$path eq ""} {
    puts "FAIL: class $name has no timed path"
    exit 1
  }
  puts $channel [join [list $name [format %.3f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
}
close $channel
file rename -force $output.new $output
puts "PASS: [expr {[llength $classes] / 2}] classes"
