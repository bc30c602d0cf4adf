set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set sdc_file $::env(VIEWS_SDC)
set failures {}

proc refuse {reason} {
  lappend ::failures $reason
  puts "FAIL: $::mode $::corner: $reason"
}

# the file alone: SDC commands only, and nothing that names this machine
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_case_analysis set_timing_derate set_load
  set_driving_cell set_input_transition set_max_fanout set_max_transition set_max_capacitance
  set_disable_timing get_ports get_pins get_clocks get_cells get_nets all_inputs all_outputs all_clocks list
}
set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel
set command ""
set line_number 0
foreach line $lines {
  incr line_number
  if {[regexp {(^|[\s\{\"'=])(/(opt|var|work|home|tmp|usr|root|etc|mnt|srv|proj)\M|~/)} $line]} {
    refuse "line $line_number names a path of this machine: [string trim $line]"
  }
  if {[regexp {\$(::|\{|[A-Za-z])} $line]} {
    refuse "line $line_number reads a Tcl or environment variable: [string trim $line]"
  }
  append command $line \n
  if {[string index $line end] eq "\\" || ![info complete $command]} continue
  if {[string index [string trim $command] 0] ne "#"} {
    foreach {match name} [regexp -all -inline {(?:^|;|\[)\s*([A-Za-z_][A-Za-z_0-9:]*)} [string trim $command]] {
      if {$name ni $sdc_commands} {
        refuse "line $line_number calls $name, which is not an SDC command"
      }
    }
  }
  set command ""
}
if {[string trim $command] ne ""} {
  refuse "the file ends inside a command"
}
if {[llength $failures]} {
  exit 1
}

# hand-off netlist, SPEF and Liberty only
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design bauxite_ltm

# Any message while the SPEF is read fails the check, because a pin or net of the SPEF that the netlist
# lacks leaves its load out of every figure below.
set spef_report ""
if {[catch { with_output_to_variable spef_report { read_spef $::env(VIEWS_SPEF) } } message]} {
  refuse "error while reading the SPEF: $message"
}
foreach line [split $spef_report \n] {
  if {[regexp -nocase {warning|error} $line]} {
    refuse "the SPEF does not fit the netlist: $line"
  }
}
if {[llength $failures]} {
  exit 1
}

set sdc_report ""
if {[catch { with_output_to_variable sdc_report { read_sdc $sdc_file } } message]} {
  refuse "error while reading the constraints: $message"
}
foreach line [split $sdc_report \n] {
  if {![regexp -nocase {warning|error} $line]} continue
  if {[regexp -nocase {not found|matches nothing|matched nothing|no \S+ named|no such} $line]} {
    refuse "an object matches nothing: $line"
  } else {
    refuse "the constraints raise a message: $line"
  }
}

# every clock propagated, and no gap in the constraints
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    refuse "clock [get_name $clock] is ideal, but the layout has its tree"
  }
}

# Gaps that the modes leave on purpose are listed, not failed: a port without a budget that a
# set_max_delay bounds (resets, idle scan ports), an input that reaches nothing timed, and a scan data
# pin whose scan enable is held low by case analysis.
set setup_report ""
with_output_to_variable setup_report { check_setup -verbose }
set finding ""
foreach line [split $setup_report \n] {
  if {[string trim $line] eq ""} continue
  if {![string is space [string index $line 0]]} {
    set finding [string trim $line]
    if {![regexp {missing set_input_delay|missing set_output_delay|unconstrained endpoints} $finding]} {
      refuse "check_setup: $finding"
    }
    continue
  }
  set name [string trim $line]
  if {[string match "*missing set_input_delay*" $finding]} {
    if {[llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
      puts "exempt: $mode $corner: input $name has no budget, only a bound"
    } else {
      refuse "input $name has neither a budget nor a bound"
    }
  } elseif {[string match "*missing set_output_delay*" $finding]} {
    if {[llength [find_timing_paths -to [get_ports $name] -path_delay max]]} {
      puts "exempt: $mode $corner: output $name has no budget, only a bound"
    } else {
      refuse "output $name has neither a budget nor a bound"
    }
  } elseif {![string match "*unconstrained endpoints*" $finding]} {
    puts "  $name"
  } elseif {[llength [get_ports -quiet $name]] && [get_property [get_ports $name] direction] eq "input"} {
    puts "exempt: $mode $corner: input $name reaches nothing timed"
  } elseif {[string match */SCD $name]
            && [sta::pin_sim_logic_value [get_pins [string range $name 0 end-4]/SCE]] eq "0"} {
    puts "exempt: $mode $corner: $name is a scan data pin with its scan enable held low"
  } else {
    refuse "unconstrained endpoint $name"
  }
}
if {[llength $failures]} {
  exit 1
}

# In the modes that time the ports, every data port has a setup and a hold path at its budget. Clocks,
# resets, the scan ports and the ports that the register map leaves without a function are exempt.
set untimed_ports {clk apb_pclk rst_n apb_presetn scan_mode scan_en apb_penable apb_pwdata[30] apb_pwdata[31]
  apb_prdata[31]}
set untimed_patterns {scan_in* scan_out*}
if {$mode in {func bist}} {
  set timed_ports 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set exempt [expr {[lsearch -exact $untimed_ports $name] >= 0}]
    foreach pattern $untimed_patterns {
      if {[string match $pattern $name]} { set exempt 1 }
    }
    if {$exempt} continue
    set direction [get_property $port direction]
    foreach side {max min} check {setup hold} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side]
      } else {
        set paths [find_timing_paths -to $port -path_delay $side]
      }
      if {![llength $paths]} {
        refuse "$direction $name has no $check path"
      }
    }
    incr timed_ports
  }
  puts "$timed_ports data ports with setup and hold paths in $mode at $corner"
}
if {[llength $failures]} {
  exit 1
}

# worst setup and hold
foreach side {max min} {
  set text ""
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  if {![regexp "worst slack $side (-?\[0-9.\]+)" $text -> slack($side)]} {
    refuse "no worst $side slack in '$text'"
  }
}
if {[llength $failures]} {
  exit 1
}
puts "handoff $mode $corner setup $slack(max) hold $slack(min)"
puts "PASS: $mode $corner"
