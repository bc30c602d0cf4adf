# Physical ECO of release 1.2, a repair round on the layout before it with sign-off's own extraction of
# that layout: the data nets over the release's maximum transition, setup by sizing, and a delay cell
# before each endpoint under the hold margin. Cells that the round does not add or resize keep their
# places. The nets that a round makes have no extraction yet, so a second round repairs what the
# extraction of the first still shows.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ECO_PROCS)
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_sdc $::env(ECO_SLEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/$::env(ECO_INPUT)_slew.rpt

set before [net_pins]
set original_status {}
foreach inst [$block getInsts] {
  dict set original_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental
set touched {}

# slews
# repair_design buffers and sizes every data net over the maximum transition less ECO_SLEW_MARGIN
# percent, because its estimate of a net that it buffers anew can fall short of sign-off's extraction
# of the routed net: a first trial without a margin left 16 pins up to 10 ps over, and one with 2% in
# both rounds left 2 pins up to 35 ps over, both on nets that the second round had made. The cells that
# it adds or resizes are the only ones that legalization may move.
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    dict set touched $name 1
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set touched $name 1
    incr resized
  }
}
utl::info FLW 986 "repair_design added $added cells and resized $resized."

# setup by sizing alone
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence size -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set touched $name 1
  }
}

# a delay cell before each endpoint that misses the hold margin, where setup leaves room for it
set margin $::env(ECO_HOLD_MARGIN)
set hold_cells 0
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} break
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    if {$setup < 1.0} {
      utl::warn FLW 987 "$name misses hold by [format %.3f [expr {$margin - [get_property $path slack]}]] ns, and its setup slack of $setup ns leaves no room for a delay cell."
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
      utl::warn FLW 979 "$name misses hold by [format %.3f [expr {$margin - [get_property $path slack]}]] ns at a port, which takes no delay cell here."
      continue
    }
    set box [$db_pin getBBox]
    set location [list [expr {[$box xCenter] / double($micron)}] [expr {[$box yCenter] / double($micron)}]]
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 -location $location -buffer_name eco_hold -net_name eco_hold
    incr hold_cells
    utl::info FLW 978 "Round $round: delay cell before $name (hold slack [format %.3f [get_property $path slack]] ns, setup $setup ns)."
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} { dict set touched [$inst getName] 1 }
}
utl::info FLW 988 "$hold_cells hold delay cells added."


lock_others $touched
detailed_placement
unlock_others $original_status
check_placement -verbose

# wires of nets whose pins changed or moved are routed again
set after [net_pins]
set rerouted 0
dict for {name entries} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
utl::info FLW 989 "$rerouted nets are routed again."
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_def $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).def
