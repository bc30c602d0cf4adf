# Release 2.1's last repair on the routed layout of its ECO stage, with sign-off's extraction of that
# layout: the data nets over the maximum transition less ECO_SLEW_MARGIN percent, by buffering and sizing.
# Sign-off found five pins at 1.044 to 1.046 ns against 1.0 ns at the slow corner. Cells that the repair
# does not add or resize keep their places, and only nets whose pins changed or moved are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ECO_PROCS)
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_sdc $::env(ECO_SLEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/6_0_slew_before.rpt

set before [net_pins]
set original_status {}
set masters {}
foreach inst [$block getInsts] {
  dict set original_status [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose

# new and resized cells are the only ones that legalization may move
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    incr touched
  }
}
utl::info FLW 990 "repair_design added or resized $touched cells."
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original_status $name]} { $inst setPlacementStatus [dict get $original_status $name] }
}
check_placement -verbose

set after [net_pins]
set rerouted 0
dict for {name entries} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
utl::info FLW 991 "$rerouted nets are routed again."
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_slew_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_slew_drc.rpt -droute_end_iter 64 -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
