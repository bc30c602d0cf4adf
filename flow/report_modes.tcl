# timing of a placed stage in one sign-off mode (MODE, STAGE, REPORT_DIR)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
read_sdc $::env(FLOW_SCRIPTS)/../constraints/$::env(MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# path classes
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
group_path -name macro_read -through $macro_outputs
group_path -name macro_write -to $macro_inputs
group_path -name pixel_in -from [get_ports px_in_*]
group_path -name pixel_out -to [get_ports px_out_*]
group_path -name bus_ports -from [get_ports apb_*]
group_path -name bus_ports -to [get_ports {apb_* irq}]
group_path -name scan_ports -from [get_ports scan_*]
group_path -name scan_ports -to [get_ports scan_*]

set report $::env(REPORT_DIR)/$::env(MODE)
foreach scene {slow fast} {
  set side [expr {$scene eq "slow" ? "max" : "min"}]
  report_checks -scene $scene -path_delay $side -group_path_count 1 -format end > $report.$scene.groups.rpt
  report_checks -scene $scene -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report.$scene.paths.rpt
  puts "$::env(MODE) $scene wns [format %.3f [worst_slack -scene $scene -$side]] tns [format %.3f [total_negative_slack -scene $scene -$side]]"
}
