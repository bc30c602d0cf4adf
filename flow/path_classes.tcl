set mode $::env(PATH_CLASSES_MODE)
set layout $::env(PATH_CLASSES_LAYOUT)
set spef_file $::env(PATH_CLASSES_SPEF)
set sdc_file $::env(PATH_CLASSES_SDC)
set output $::env(PATH_CLASSES_OUT)

proc refuse {reason} {
  puts "FAIL: $::mode: $reason"
  file delete -force $::output.new
  exit 1
}

# A layout before routing has no extraction. PATH_CLASSES_SPEF = placement times it with the placement
# estimate of the wires and ideal clocks, as the flow's placement repair does, and tree with that estimate
# and the built tree's propagated clocks, as the repair after the tree does.
set placed [expr {$spef_file in {placement tree}}]
set ideal [expr {$spef_file eq "placement"}]

# every input is there before the long reads start
set inputs [concat $layout $sdc_file $::env(PATH_CLASSES_LIBERTY)]
if {!$placed} {
  lappend inputs $spef_file
}
if {[file extension $layout] ne ".odb"} {
  set inputs [concat $inputs $::env(PATH_CLASSES_LEFS)]
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    refuse "cannot read $file"
  }
}

# layout and libraries
foreach library $::env(PATH_CLASSES_LIBERTY) {
  read_liberty $library
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(PATH_CLASSES_LEFS) {
    read_lef $lef
  }
  read_def $layout
}

if {!$placed} {
  # parasitics before the constraints, as at sign-off, so that the budgets count from the extracted tree
  read_spef $spef_file

  # Unused inputs (apb_penable, apb_pwdata[31:30]) drive a net without loads, which has no wire to
  # extract. Any other driver without parasitics fails.
  set annotation ""
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count names partial]} {
    refuse "cannot parse the parasitic annotation report: $annotation"
  }
  if {[llength $names] != $count || $partial > 0} {
    refuse "the SPEF leaves $count drivers unannotated and $partial partly annotated: $annotation"
  }
  foreach name $names {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL"} {
      set loads [llength [[$port getNet] getITerms]]
    } else {
      set loads [llength [sta::net_load_pins [[get_pins $name] net]]]
    }
    if {$loads} {
      refuse "$name drives $loads loads but has no parasitics in $spef_file"
    }
    puts "note: $mode: $name drives no load and has no parasitics"
  }
}

# mode constraints on the routed tree
if {!$ideal} {
  set ::clock_tree_built 1
}

# The capture runs its body in a scope of its own and hands back an error as its result, so the
# file name and the outcome go through globals.
set sdc_report ""
with_output_to_variable sdc_report { set ::sdc_failed [catch { read_sdc $::sdc_file } ::sdc_message] }
if {$sdc_failed} {
  refuse "cannot read $sdc_file: $sdc_message"
}
foreach line [split $sdc_report \n] {
  if {[regexp -nocase {warning|error} $line]} {
    refuse "$sdc_file: $line"
  }
}
if {$placed} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# the analysis settings of the sign-off timing step
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set channel [open $output.new w]
set mode_worst [worst_slack -max]
puts $channel [join [list mode $mode [format %.6f $mode_worst]] \t]

# Classes, each the worst of one or more path queries. An object is named by kind and pattern:
# registers (their clock pins), cells, pins, inputs and outputs (ports, clocks left out) and clocks.
#   macro read        SRAM clock to the read data registers behind its output pins
#   macro write       into the SRAM input pins (address, data, mask, enables, BIST pins)
#   BIST compare      read data registers to the collars' fail registers
#   lane recurrence   y <= (weight * y + term) >> 6 in each filter lane
#   lane control      from the filter engine's other registers (pass, addresses, holds) into the lanes
#   pixel input       from the pixel input ports
#   pixel input registers out  from the registers that the pixel input ports reach, to anywhere
#   pixel output      to the pixel output ports
#   register bus      launched or captured by apb_pclk, or through an apb_* port
#   scan              shift mode only: scan inputs, scan outputs and each chain flop's scan data pin
#   RGB queue         release 2.1's pixel path queue: into its slots, their gates and the stage 13
#                     register, and out of its pointers and slots
set classes {
  {"macro read" {func bist shift} {
    {-from {cells u_grid_bank[*].u_macro u_line_sram[*].u_macro}
     -to {pins u_grid_bank[*].rdata[*]*/D u_line_sram[*].rdata[*]*/D}}
  }}
  {"macro write" {func bist shift} {
    {-to {cells u_grid_bank[*].u_macro u_line_sram[*].u_macro}}
  }}
  {"BIST compare" {func bist shift} {
    {-from {registers u_grid_bank[*].rdata[*]* u_line_sram[*].rdata[*]*}
     -to {pins u_grid_bank[*].u_collar.bist_fail*/D u_line_sram[*].u_collar.bist_fail*/D}}
  }}
  {"lane recurrence" {func bist shift} {
    {-from {registers u_filter_engine.u_lane[*].y[*]* u_filter_engine.u_lane[*].weight[*]*
            u_filter_engine.u_lane[*].term[*]*}
     -to {pins u_filter_engine.u_lane[*].y[*]*/D}}
  }}
  {"lane control" {func bist shift} {
    {-from {registers u_filter_engine.* !u_filter_engine.u_lane[*].y[*]* !u_filter_engine.u_lane[*].weight[*]*
            !u_filter_engine.u_lane[*].term[*]*}
     -to {pins u_filter_engine.u_lane[*].*/D}}
  }}
  {"pixel input" {func bist shift} {
    {-from {inputs px_in_*}}
  }}
  {"pixel input registers out" {func bist shift} {
    {-from {input_registers px_in_*}}
  }}
  {"pixel output" {func bist shift} {
    {-to {outputs px_out_*}}
  }}
  {"register bus" {func bist shift} {
    {-from {clocks apb_pclk}}
    {-to {clocks apb_pclk}}
    {-from {inputs apb_*}}
    {-to {outputs apb_*}}
  }}
  {"scan" {shift} {
    {-from {inputs scan_in[*]}}
    {-to {outputs scan_out[*]}}
    {-to {pins */SCD}}
  }}
}

if {[llength [get_cells -quiet u_pixel_path.g_slot*]]} {
  lappend classes {"RGB queue" {func bist shift} {
    {-to {pins u_pixel_path.g_slot[*].rgb[*]*/D u_pixel_path.rgb_last[*]*/D u_pixel_path.g_slot[*].u_slot_gate.u_cell/GATE}}
    {-from {registers u_pixel_path.write_slot[*]* u_pixel_path.read_slot[*]* u_pixel_path.g_slot[*].rgb[*]*}}
  }}
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  dict set data_inputs [get_full_name $port] 1
}

# Each pattern must match, so that a renamed instance fails here instead of leaving a class empty. A
# pattern that starts with ! takes its matches out of the others'.
proc objects {kind patterns} {
  set found {}
  set excluded {}
  foreach pattern $patterns {
    set exclude [string match !* $pattern]
    set pattern [string range $pattern $exclude end]
    switch $kind {
      registers {
        set matched [lmap cell [get_cells -quiet $pattern] {
          if {![dict exists $::registers [get_full_name $cell]]} continue
          set cell
        }]
      }
      cells { set matched [get_cells -quiet $pattern] }
      input_registers {
        set matched {}
        set seen {}
        set ports [lmap port [get_ports -quiet $pattern] {
          if {![dict exists $::data_inputs [get_full_name $port]]} continue
          set port
        }]
        if {[llength $ports]} {
          foreach end [find_timing_paths -path_delay max -from $ports -group_path_count 100000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint] {
            set pin [get_property $end endpoint]
            if {[$pin is_top_level_port]} continue
            set cell [$pin instance]
            set name [get_full_name $cell]
            if {![dict exists $::registers $name] || [dict exists $seen $name]} continue
            dict set seen $name 1
            lappend matched $cell
          }
        }
      }
      pins { set matched [get_pins -quiet $pattern] }
      inputs {
        set matched [lmap port [get_ports -quiet $pattern] {
          if {![dict exists $::data_inputs [get_full_name $port]]} continue
          set port
        }]
      }
      outputs { set matched [get_ports -quiet -filter "direction == output" $pattern] }
      clocks { set matched [get_clocks -quiet $pattern] }
      default { refuse "unknown object kind $kind" }
    }
    if {![llength $matched]} {
      refuse "$kind $pattern matches nothing"
    }
    if {$exclude} {
      foreach object $matched {
        dict set excluded [get_full_name $object] 1
      }
    } else {
      lappend found {*}$matched
    }
  }
  if {[dict size $excluded]} {
    set found [lmap object $found {
      if {[dict exists $excluded [get_full_name $object]]} continue
      set object
    }]
  }
  return $found
}

# Slack, start, end and the worst slew at a data pin of the path, in the path's own transitions.
# A path end lasts only until the next search, so it is read out at once.
proc describe {end} {
  set path_slew -1
  set path_slew_pin ""
  foreach point [get_property $end points] {
    set pin [$point pin]
    if {[sta::is_clock $pin]} continue
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {[$vertex slew [expr {[$point edge] eq "^" ? "rise" : "fall"}] max] * 1e9}]
    if {$slew > $path_slew} {
      set path_slew $slew
      set path_slew_pin [get_full_name $pin]
    }
  }
  if {$path_slew_pin eq ""} {
    refuse "the path to [get_full_name [get_property $end endpoint]] has no data pin"
  }
  list [expr {[$end slack] * 1e9}] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] $path_slew $path_slew_pin
}

# queries of each class timed in this mode, with their objects
set timed {}
set all_queries {}
foreach class $classes {
  lassign $class name modes queries
  if {$mode ni $modes} {
    dict set timed $name untimed
    continue
  }
  set resolved {}
  foreach query $queries {
    set arguments {}
    foreach {option spec} $query {
      lappend arguments $option [list [lindex $spec 0] [objects [lindex $spec 0] [lrange $spec 1 end]]]
    }
    lappend resolved $arguments
    lappend all_queries $arguments
  }
  dict set timed $name $resolved
}

# The last class takes every path from a register or macro clocked by clk to another that no class
# above takes. Its endpoints are split by the classes whose -to covers them, and each group is timed
# from the registers that those classes do not start from, so that the class is exact.
set core_clock clk
set core_registers [all_registers -cells -clock $core_clock]
set core_names {}
foreach cell $core_registers {
  dict set core_names [get_full_name $cell] 1
}
set to_names {}
foreach arguments $all_queries {
  set names {}
  if {[dict exists $arguments -to]} {
    lassign [dict get $arguments -to] kind list
    if {$kind eq "clocks" && $core_clock in [lmap clock $list {get_name $clock}]} {
      refuse "a class takes every path to $core_clock, so no path is left for other core logic"
    }
    foreach object $list {
      if {$kind ne "clocks"} {
        dict set names [get_full_name $object] 1
      }
    }
  }
  lappend to_names $names
}
set groups {}
foreach pin [sta::endpoints] {
  if {[$pin is_top_level_port]} continue
  set instance [get_full_name [$pin instance]]
  if {![dict exists $core_names $instance]} continue
  set key {}
  set index 0
  foreach arguments $all_queries names $to_names {
    if {![dict exists $arguments -to] || [dict exists $names [get_full_name $pin]] || [dict exists $names $instance]} {
      lappend key $index
    }
    incr index
  }
  dict lappend groups $key $pin
}
set rest {}
dict for {key pins} $groups {
  set taken {}
  set whole 0
  foreach index $key {
    set arguments [lindex $all_queries $index]
    if {![dict exists $arguments -from]} {
      set whole 1
      break
    }
    lassign [dict get $arguments -from] kind list
    if {$kind eq "clocks" && $core_clock in [lmap clock $list {get_name $clock}]} {
      set whole 1
      break
    }
    if {$kind in {registers cells input_registers}} {
      foreach cell $list {
        dict set taken [get_full_name $cell] 1
      }
    }
  }
  if {$whole} continue
  set starts [lmap cell $core_registers {
    if {[dict exists $taken [get_full_name $cell]]} continue
    set cell
  }]
  if {[llength $starts]} {
    lappend rest [list -from [list registers $starts] -to [list pins $pins]]
  }
}
dict set timed "other core logic" $rest

proc arguments_of {arguments} {
  set flat {}
  foreach {option objects} $arguments {
    lappend flat $option [lindex $objects 1]
  }
  return $flat
}

# Each class's worst path, and its endpoints below the margin, each at its worst path in the class.
# Every endpoint that fails must fail as badly in some class.
set margin $::env(PATH_CLASSES_MARGIN)
set class_ends {}
set worst_paths {}
dict for {name resolved} $timed {
  if {$resolved eq "untimed"} {
    puts $channel [join [list class $name $mode "not timed in this mode"] \t]
    continue
  }
  set worst ""
  set ends {}
  foreach arguments $resolved {
    set flat [arguments_of $arguments]
    foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$flat] {
      if {$worst eq "" || [$end slack] * 1e9 < [lindex $worst 0]} {
        set worst [describe $end]
      }
    }
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $margin {*}$flat] {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [expr {[$end slack] * 1e9}]
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  if {$worst eq ""} {
    puts $channel [join [list class $name $mode "no path"] \t]
    continue
  }
  lassign $worst slack start finish path_slew path_slew_pin
  puts $channel [join [list class $name $mode [format %.6f $slack] $start $finish [format %.6f $path_slew] \
    $path_slew_pin] \t]
  set failing 0
  set total 0.0
  dict for {pin value} $ends {
    if {$value < 0} {
      incr failing
      set total [expr {$total + $value}]
    }
  }
  puts $channel [join [list endpoints $name $mode $failing [dict size $ends] [format %.6f $total]] \t]
  dict set class_ends $name $ends
  dict set worst_paths $name [list $slack $start $finish]
}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [get_property $end endpoint]]
  set slack [expr {[$end slack] * 1e9}]
  set classified 0
  dict for {name ends} $class_ends {
    if {[dict exists $ends $pin] && [dict get $ends $pin] <= $slack + 1e-6} {
      set classified 1
    }
  }
  if {!$classified} {
    refuse "$pin fails by [format %.4f $slack] ns on a path outside every class"
  }
}
puts $channel [join [list period $mode $core_clock [format %.6f [get_property [get_clocks $core_clock] period]]] \t]

# Worst path in full of each class below the margin, for the diagnosis: clock arrivals, the cells of
# the data path, the distance that each net spans and the slack that a clock offset at either end would
# take from the neighbouring paths.
proc location {pin} {
  set block [ord::get_db_block]
  if {[$pin is_top_level_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  set scale [$block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
}

proc distance {from to} {
  lassign [location $from] x1 y1
  lassign [location $to] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc neighbour_slack {option cell} {
  set worst ""
  foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 $option $cell] {
    set slack [expr {[$end slack] * 1e9}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    return "no path"
  }
  lassign $worst slack start finish
  format "%.3f ns (%s -> %s)" $slack $start $finish
}

if {[info exists ::env(PATH_CLASSES_DETAILS)]} {
  set details [open $::env(PATH_CLASSES_DETAILS).new w]
  set period [get_property [get_clocks $core_clock] period]
  dict for {name worst} $worst_paths {
    lassign $worst slack start finish
    if {$slack >= $margin} continue
    set start_pin [get_pins -quiet $start]
    if {$start_pin eq ""} {
      set launch [get_ports $start]
      set start_pin [sta::get_port_pin $launch]
    } else {
      set launch [$start_pin instance]
    }
    set end_pin [get_pins -quiet $finish]
    if {$end_pin eq ""} {
      set capture [get_ports $finish]
      set end_pin [sta::get_port_pin $capture]
    } else {
      set capture [$end_pin instance]
    }
    set ends [dict get $class_ends $name]
    set failing 0
    set total 0.0
    dict for {pin value} $ends {
      if {$value < 0} {
        incr failing
        set total [expr {$total + $value}]
      }
    }
    puts $details "class $name, mode $mode: worst slack [format %.3f $slack] ns; $failing endpoints below 0 ns\
      (TNS [format %.3f $total] ns), [dict size $ends] below $margin ns"
    puts $details ""
    set report ""
    with_output_to_variable report {
      report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 \
        -from $::launch -to $::end_pin
    }
    if {$report eq ""} {
      refuse "no report of the worst path of class $name"
    }
    # the timer's note that clk and apb_pclk share no common period concerns only the crossings
    set report [join [lsearch -all -inline -not [split $report \n] {\[WARNING STA-1010\]*}] \n]
    puts $details [string trim $report \n]
    puts $details ""

    # clock arrivals, read from the report: the first line at each end's own cell
    set launch_arrival ""
    set capture_arrival ""
    set launch_name [get_full_name $launch]
    set capture_name [get_full_name $capture]
    set section launch
    foreach line [split $report \n] {
      if {[string match "*data arrival time*" $line]} {
        set section capture
      }
      if {![regexp {(-?[0-9.]+) [\^v] (\S+)} $line -> time point]} continue
      if {$section eq "launch" && $launch_arrival eq "" && [string first "$launch_name/" $point] == 0} {
        set launch_arrival $time
      }
      if {$section eq "capture" && $capture_arrival eq "" && [string first "$capture_name/" $point] == 0} {
        set capture_arrival [expr {$time - $period}]
      }
    }
    if {[$start_pin is_top_level_port]} {
      puts $details "launch: input port $launch_name, its budget counted from the mean clock arrival"
    } elseif {$launch_arrival eq ""} {
      refuse "no clock arrival at $launch_name in the report of class $name"
    } else {
      puts $details "launch clock arrival at $launch_name: $launch_arrival ns"
    }
    if {[$end_pin is_top_level_port]} {
      puts $details "capture: output port $capture_name, its budget counted from the mean clock arrival"
    } elseif {$capture_arrival eq ""} {
      refuse "no clock arrival at $capture_name in the report of class $name"
    } else {
      puts $details "capture clock arrival at $capture_name: [format %.3f $capture_arrival] ns"
    }
    if {$launch_arrival ne "" && $capture_arrival ne ""} {
      puts $details "launch minus capture arrival: [format %.3f [expr {$launch_arrival - $capture_arrival}]] ns"
    }

    # cells and spans of the data path
    set cells {}
    set stages 0
    set span 0.0
    set previous ""
    set rows {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -from $launch -to $end_pin] {
      foreach point [get_property $end points] {
        set pin [$point pin]
        if {[sta::is_clock $pin]} continue
        set name_of_pin [get_full_name $pin]
        if {$previous ne "" && [$pin is_load]} {
          set hop [distance $previous $pin]
          set span [expr {$span + $hop}]
          lappend rows [format "  %8.1f  %s -> %s" $hop [get_full_name $previous] $name_of_pin]
        }
        if {[$pin is_driver]} {
          set previous $pin
          if {![$pin is_top_level_port]} {
            incr stages
            dict incr cells [get_property [$pin instance] ref_name]
          }
        }
      }
    }
    puts $details "data path: $stages cell outputs, [join [lmap {cell count} [lsort -stride 2 -index 1 -integer -decreasing $cells] {
      string cat "$count $cell"}] {, }]"
    lassign [location $start_pin] x1 y1
    lassign [location $end_pin] x2 y2
    puts $details [format "start at (%.1f, %.1f) um, end at (%.1f, %.1f) um, %.1f um apart; the nets span %.1f um" \
      $x1 $y1 $x2 $y2 [expr {abs($x1 - $x2) + abs($y1 - $y2)}] $span]
    puts $details "  span (um)  driver -> load (Manhattan distance between the cells' centres)"
    puts $details [join $rows \n]

    # room for a clock offset
    if {![$end_pin is_top_level_port]} {
      puts $details "worst setup slack of the paths from the capture cell $capture_name: [neighbour_slack -from $capture]"
    }
    if {![$start_pin is_top_level_port]} {
      puts $details "worst setup slack of the paths into the launch cell $launch_name: [neighbour_slack -to $launch]"
    }
    puts $details ""
  }
  close $details
  file rename -force $::env(PATH_CLASSES_DETAILS).new $::env(PATH_CLASSES_DETAILS)
}

# Data nets are those whose driver is outside every clock network. A net's slew is the largest at
# any of its pins, so that the wire's own degradation at a far load counts.
set floor [tcl::mathfunc::min {*}$::env(PATH_CLASSES_SLEW_LIMITS)]
set scene [sta::cmd_scene]
set largest ""
set data_nets 0
foreach net [get_nets *] {
  set drivers [sta::net_driver_pins $net]
  if {![llength $drivers]} continue
  set clocked 0
  foreach driver $drivers {
    if {[sta::is_clock $driver]} { set clocked 1 }
  }
  if {$clocked} continue
  set net_slew -1
  set net_slew_pin ""
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {[$vertex slew $edge max] * 1e9}]
        if {$slew > $net_slew} {
          set net_slew $slew
          set net_slew_pin [get_full_name $pin]
        }
      }
    }
  }
  $iterator finish
  if {$net_slew_pin eq ""} continue
  incr data_nets
  if {$net_slew <= $floor && $largest ne "" && $net_slew <= [lindex $largest 0]} continue

  set driver [lindex $drivers 0]
  if {[$driver is_top_level_port]} {
    set driver_cell port
  } else {
    set driver_cell [get_property [$driver instance] ref_name]
  }
  set row [list [format %.6f $net_slew] [get_full_name $net] [get_full_name $driver] $driver_cell $net_slew_pin \
    [format %.3f [expr {[$net capacitance $scene max] * 1e15}]] [llength [sta::net_load_pins $net]]]
  if {$largest eq "" || $net_slew > [lindex $largest 0]} {
    set largest $row
  }
  if {$net_slew > $floor} {
    puts $channel [join [concat net $mode $row] \t]
  }
}
if {$largest eq ""} {
  refuse "no data net has a slew"
}
puts $channel [join [concat largest $mode $largest] \t]
puts $channel [join [list data_nets $mode $data_nets] \t]
close $channel
file rename -force $output.new $output
puts "PASS: $mode: worst setup [format %.4f $mode_worst] ns, $data_nets data nets"
