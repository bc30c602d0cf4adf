# The grade's clock tree checks, shared by the tree hook (flow/grade_cts.tcl) and by its test on a
# spoiled tree (make grade-tree-bad).

# the cells from a clock pin up to the clk port: each as instance and cell name
proc grade_clock_trace {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list unconnected $cells] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return [list clk $cells] }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} { return [list undriven $cells] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells [list [$inst getName] $master]
    # a clock gate passes the clock from its CLK pin, a buffer or inverter from its one input
    set input NULL
    foreach other [$inst getITerms] {
      if {![$other isInputSignal]} continue
      if {[grade_is_clock_gate $master] && [[$other getMTerm] getName] ne "CLK"} continue
      set input $other
    }
    if {$input eq "NULL"} { return [list "no input on $master" $cells] }
    set net [$input getNet]
  }
  return [list "deeper than 64 cells" $cells]
}

proc grade_is_clock_gate {master} { string match sg13g2_*lgcp* $master }

# every macro's two clock pins reach clk through buffers alone; a pin in a clock gate's fan-out latches
# nothing that does not follow a read (specification: Bauxite-LTM 135 MHz speed grade plan, review S1)
proc grade_check_macro_pins {} {
  set faults 0
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK A_BIST_CLK} {
      incr checked
      lassign [grade_clock_trace [$inst findITerm $pin]] end cells
      set gates [lmap cell $cells { expr {[grade_is_clock_gate [lindex $cell 1]] ? [lindex $cell 0] : [continue]} }]
      set path [join [lmap cell $cells {lindex $cell 1}] " < "]
      if {$end ne "clk"} {
        utl::warn FLW 1020 "[$inst getName]/$pin does not reach clk: $end after $path."
        incr faults
      } elseif {[llength $gates]} {
        utl::warn FLW 1021 "[$inst getName]/$pin lies in the fan-out of clock gate [join $gates {, }]: $path."
        incr faults
      } else {
        utl::info FLW 1022 "[$inst getName]/$pin reaches clk through [llength $cells] buffers, no clock gate: $path."
      }
    }
  }
  if {$checked != 20} { utl::error FLW 1023 "$checked macro clock pins found, 20 expected." }
  if {$faults} { utl::error FLW 1024 "$faults of $checked macro clock pins fail the tree's rule." }
  utl::info FLW 1025 "All $checked macro clock pins lie on ungated branches."
}

# Each macro's lead over its read data registers in the timer: for each read path, the capture clock's
# delay at the register (early, at the corner of the path) less the macro clock's latest rising arrival
# at its two clock pins (the macros read on the rising edge, and the falling edge's arrival lies half a
# period later). The report has one line a macro with its least lead.
proc grade_latest_arrival {pin_name} {
  set latest ""
  foreach vertex [[get_pins $pin_name] vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} continue
    set arrival [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  if {$latest eq ""} { utl::error FLW 1027 "No clock arrival at $pin_name." }
  return $latest
}

proc grade_macro_leads {file} {
  set channel [open $file w]
  puts $channel "# macro\tpaths\tleast_lead_ns\tmacro_latency_ns\tregister_delay_ns\tworst_slack_ns"
  foreach {kind count} {grid_bank 8 line_sram 2} {
    for {set index 0} {$index < $count} {incr index} {
      set macro "u_${kind}\[$index\].u_macro"
      set latency [expr {max([grade_latest_arrival $macro/A_CLK], [grade_latest_arrival $macro/A_BIST_CLK])}]
      set ends [find_timing_paths -path_delay max -from [get_cells $macro] \
        -to [get_pins "u_${kind}\[$index\].rdata*/D"] -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {![llength $ends]} { utl::error FLW 1026 "No read path from $macro." }
      set least ""
      set worst ""
      foreach end $ends {
        set capture [expr {[$end target_clk_delay] * 1e9}]
        set lead [expr {$capture - $latency}]
        if {$least eq "" || $lead < $least} {
          set least $lead
          set least_capture $capture
        }
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      puts $channel [join [list $macro [llength $ends] [format %.4f $least] [format %.4f $latency] \
        [format %.4f $least_capture] [format %.4f $worst]] \t]
    }
  }
  close $channel
}

# latest rising arrival at a pin, in ns
proc grade_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} continue
    set arrival [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  return $latest
}

proc grade_is_flop {inst} { string match sg13g2_sdfrbp* [[$inst getMaster] getName] }

# worst setup slack of the paths that start at a register, in ns (99 with none)
proc grade_outgoing_slack {cell} {
  set ends [find_timing_paths -path_delay max -from $cell -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return 99.0 }
  return [expr {[[lindex $ends 0] slack] * 1e9}]
}

# Capture clock offsets (specification: Bauxite-LTM 135 MHz speed grade plan, section Clock tree). Each
# register whose setup slack after the tree lies under the aim gets its clock delayed by a chain of
# buffers on its own clock pin, by at most what its paths out can give up and still keep the plan's
# +0.15 ns, and by at most the limit. The offsets and their outcome go to the report.
proc grade_capture_offsets {aim keep limit step_cell report} {
  set block [ord::get_db_block]
  set channel [open $report w]
  puts $channel "# register\tslack_ns\toutgoing_slack_ns\toffset_aim_ns\toffset_built_ns\tbuffers\tarrival_ns"
  set ends [find_timing_paths -path_delay max -slack_max $aim -group_path_count 100000 -endpoint_path_count 1]
  set candidates {}
  # GRADE_OFFSET_PINS names the register pins whose paths may ask for an offset (all when unset); the
  # layout constraints time the scan ports and the reset at the core clock, which sign-off's modes do not
  set pins_asking [expr {[info exists ::env(GRADE_OFFSET_PINS)] ? $::env(GRADE_OFFSET_PINS) : ""}]
  foreach end $ends {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port]} continue
    if {$pins_asking ne "" && [lindex [split [get_full_name $pin] /] end] ni $pins_asking} continue
    set cell [$pin instance]
    set inst [sta::sta_to_db_inst $cell]
    if {![grade_is_flop $inst]} continue
    set name [$inst getName]
    set slack [expr {[$end slack] * 1e9}]
    if {[dict exists $candidates $name] && [lindex [dict get $candidates $name] 1] <= $slack} continue
    dict set candidates $name [list $cell $slack]
  }
  set built 0
  dict for {name entry} $candidates {
    lassign $entry cell slack
    set inst [$block findInst $name]
    set outgoing [grade_outgoing_slack $cell]
    set offset [expr {min($aim - $slack, $outgoing - $keep, $limit)}]
    if {$offset < 0.02} {
      puts $channel [join [list $name [format %.4f $slack] [format %.4f $outgoing] [format %.4f $offset] 0.0000 0 -] \t]
      continue
    }
    set sta_pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    set before [grade_arrival $sta_pin]
    set buffers 0
    set achieved 0.0
    lassign [$inst getLocation] x y
    set micron [$block getDbUnitsPerMicron]
    set tag [string map {"\\" "" "\[" "_" "\]" "" "." "_" "\$" "_"} $name]
    while {$achieved < $offset - 0.02 && $buffers < 8} {
      set inserted [insert_buffer -load_pins [list $sta_pin] -buffer_cell $step_cell \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
        -buffer_name "clock_offset_${tag}_$buffers" -net_name "clock_offset_${tag}_$buffers"]
      incr buffers
      estimate_parasitics -placement
      set achieved [expr {[grade_arrival $sta_pin] - $before}]
    }
    # a last buffer that takes more than the paths out can give (or, with GRADE_OFFSET_STRICT, more than
    # the limit) comes off again
    set bound [expr {$outgoing - $keep}]
    if {[info exists ::env(GRADE_OFFSET_STRICT)] && $::env(GRADE_OFFSET_STRICT)} { set bound [expr {min($bound, $limit)}] }
    if {$buffers > 0 && $achieved > $bound} {
      set last [get_full_name $inserted]
      if {[$block findInst $last] eq "NULL"} { utl::error FLW 1041 "Offset buffer $last not found." }
      remove_buffers $last
      incr buffers -1
      estimate_parasitics -placement
      set achieved [expr {[grade_arrival $sta_pin] - $before}]
    }
    incr built
    puts $channel [join [list $name [format %.4f $slack] [format %.4f $outgoing] [format %.4f $offset] \
      [format %.4f $achieved] $buffers [format %.4f [grade_arrival $sta_pin]]] \t]
  }
  close $channel
  utl::info FLW 1040 "[dict size $candidates] registers under [format %.2f $aim] ns after the tree; $built clocked later by buffers on their clock pins."
}

# mean latest arrival of the registers behind each clock gate and of those on no gate
proc grade_branch_report {report} {
  set block [ord::get_db_block]
  set sums {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![grade_is_flop $inst]} continue
    set arrival [grade_arrival $pin]
    if {$arrival eq ""} continue
    lassign [grade_clock_trace [$inst findITerm CLK]] end cells
    set branch "ungated"
    foreach cell $cells {
      if {[grade_is_clock_gate [lindex $cell 1]]} { set branch [lindex $cell 0]; break }
    }
    dict lappend sums $branch $arrival
  }
  set channel [open $report w]
  puts $channel "# branch\tregisters\tmean_ns\tmin_ns\tmax_ns"
  dict for {branch values} $sums {
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    puts $channel [join [list $branch [llength $values] [format %.4f [expr {$total / [llength $values]}]] \
      [format %.4f [tcl::mathfunc::min {*}$values]] [format %.4f [tcl::mathfunc::max {*}$values]]] \t]
  }
  close $channel
}
