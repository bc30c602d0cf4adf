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

# every input is there before the long reads start
set inputs [concat $layout $spef_file $sdc_file $::env(PATH_CLASSES_LIBERTY)]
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

# mode constraints on the routed tree
set ::clock_tree_built 1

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
set_propagated_clock [all_clocks]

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
#   pixel input       from the pixel input ports
#   pixel output      to the pixel output ports
#   register bus      launched or captured by apb_pclk, or through an apb_* port
#   scan              shift mode only: scan inputs, scan outputs and each chain flop's scan data pin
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
  {"pixel input" {func bist shift} {
    {-from {inputs px_in_*}}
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

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  dict set data_inputs [get_full_name $port] 1
}

# Each pattern must match, so that a renamed instance fails here instead of leaving a class empty.
proc objects {kind patterns} {
  set found {}
  foreach pattern $patterns {
    switch $kind {
      registers {
        set matched [lmap cell [get_cells -quiet $pattern] {
          if {![dict exists $::registers [get_full_name $cell]]} continue
          set cell
        }]
      }
      cells { set matched [get_cells -quiet $pattern] }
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
    lappend found {*}$matched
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

foreach class $classes {
  lassign $class name modes queries
  if {$mode ni $modes} {
    puts $channel [join [list class $name $mode "not timed in this mode"] \t]
    continue
  }
  set worst ""
  foreach query $queries {
    set arguments {}
    foreach {option spec} $query {
      lappend arguments $option [objects [lindex $spec 0] [lrange $spec 1 end]]
    }
    foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$arguments] {
      if {$worst eq "" || [$end slack] * 1e9 < [lindex $worst 0]} {
        set worst [describe $end]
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
