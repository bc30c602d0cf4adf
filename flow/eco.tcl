# last repairs on the routed design. The parasitics are sign-off's own extraction at each corner,
# because the flow's single typical SPEF read up to 0.7 ns better on long, weakly driven wires.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
report_worst_slack -min
report_worst_slack -max

# the pins and places of every net, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entries {}
    foreach iterm [$net getITerms] {
      lappend entries "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}
set before [net_pins]

remove_fillers
global_route -start_incremental

# a buffer behind every input port whose net reaches logic, antenna diodes aside; timing repair can
# hang loads on the port
foreach port [get_ports -quiet * -filter "direction == input"] {
  set net [$block findNet [get_full_name $port]]
  if {$net eq "NULL" || [llength [get_clocks -quiet [get_full_name $port]]]} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_antenna* $master]} { incr bare }
  }
  if {!$bare} continue
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name eco_port -net_name eco_port
  utl::info FLW 974 "Buffer behind port [$net getName], which reached $bare cells directly."
}

# setup by sizing alone, so that cells keep their places
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence size -verbose

# a delay cell before each endpoint that misses the hold margin, where setup leaves room for it.
# The flow's own repair was tried here first and added 631 buffers for five endpoints.
set margin $::env(ECO_HOLD_MARGIN)
set added 0
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} break
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    if {$setup < 1.0} {
      utl::warn FLW 971 "$name misses hold by [format %.3f [expr {$margin - [get_property $path slack]}]] ns, and its setup slack of $setup ns leaves no room for a delay cell."
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {[$box xCenter] / double($micron)}] [expr {[$box yCenter] / double($micron)}]]
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 -location $location -buffer_name eco_hold -net_name eco_hold
    incr added
    utl::info FLW 972 "Round $round: delay cell before $name (hold slack [format %.3f [get_property $path slack]] ns, setup $setup ns)."
  }
}
utl::info FLW 973 "$added delay cells added."
detailed_placement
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
utl::info FLW 970 "$rerouted nets are routed again."
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
