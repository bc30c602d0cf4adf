foreach library $::env(CAPTURE_LIBERTY) {
  read_liberty $library
}
read_db $::env(CAPTURE_LAYOUT)

# recovery, removal and clock gating checks, as at sign-off
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Every message of the timer while the constraints are read is kept for the report, which fails on any,
# because a name that matches nothing or a missing clock is only a warning here.
set ::clock_tree_built 1
set sdc_messages ""
set stopped [catch { with_output_to_variable sdc_messages { read_sdc $::env(CAPTURE_SDC) } } reason]
set out $::env(CAPTURE_DIR)
set channel [open $out/sdc_messages.txt w]
puts -nonewline $channel $sdc_messages
close $channel
if {$stopped} {
  puts $sdc_messages
  error "reading $::env(CAPTURE_SDC) stopped: $reason"
}
set_propagated_clock [all_clocks]
read_spef $::env(CAPTURE_SPEF)

# figures
set channel [open $out/figures.txt w]
foreach {side name} {max setup min hold} {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  puts $channel "${name}_worst_slack [lindex $text end]"
  with_output_to_variable text { report_tns -$side -digits 4 }
  puts $channel "${name}_tns [lindex $text end]"
}
close $channel

# gaps in the constraints, and the inputs that reach no cell, which check_setup counts as endpoints
check_setup -verbose > $out/check_setup.rpt
set channel [open $out/unloaded_inputs.txt w]
foreach port [all_inputs] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    puts $channel [get_full_name $port]
  }
}
close $channel

# worst paths of each group, and every violating endpoint
foreach {side name} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pin} -digits 4 -no_line_splits > $out/${name}_paths.rpt
  report_checks -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 4 -no_line_splits > $out/${name}_violators.rpt
}
