# arguments: output folder, constraints, lane count, RTL files
lassign $argv out_dir sdc_file lanes
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 8

# libraries, slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# only flops that have a scan twin, and no latch
set_dont_use {
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers stay as written, in the polarity written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart so that their cells can be counted and placed
set_keep_hierarchy -in_place {
  ltm_apb_if ltm_regs ltm_pixel_in ltm_grid_builder ltm_filter_engine
  ltm_bank_xbar ltm_pixel_path ltm_pixel_out ltm_bist
  ltm_sram_512x64 ltm_sram_256x64
}

read_rtl -top bauxite_ltm -parameter LANES=$lanes -ignore_assertions $rtl_files
link_design bauxite_ltm

# instantiated clock gates stay, even where the enable turns out constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist -flat -paths $out_dir/bauxite_ltm.v
write_hints $out_dir/hints

# cells of each unit, buffers and ties aside
set counts [dict create]
set netlist [open $out_dir/bauxite_ltm.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(} $line -> cell name]} continue
  if {[regexp {^sg13g2_(buf_|tiehi|tielo)} $cell]} continue
  set unit [lindex [split $name .] 0]
  if {$unit eq $name} { set unit top }
  regsub {\[\d+\]$} $unit {} unit
  dict incr counts $unit
}
close $netlist
set report [open $out_dir/unit_cells.txt w]
set total 0
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-18s %7d" $unit [dict get $counts $unit]]
  incr total [dict get $counts $unit]
}
puts $report [format "%-18s %7d" total $total]
close $report
