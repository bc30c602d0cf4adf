# Functional ECO of release 1.3 on the routed layout of release 1.2. The fan-in cone of the changed
# register's data pin is copied from the netlist of the patched RTL into the database, the register
# takes the copy's output, and the cells of the old cone that drive nothing any more are removed. Cells
# that the ECO does not add keep their places.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ECO_PROCS)
read_db $::env(ECO_SOURCE)/6_final.odb
set db [ord::get_db]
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

# the register whose next state the patch changes
set register_name {u_pixel_in.px_in_ready$_DFF_PN0_}
set register_pin [get_pins -of_objects [get_cells $register_name] -filter "name == D"]
report_checks -to $register_pin -path_delay min_max -format full_clock_expanded

# database instances by name, without the escapes of bus brackets
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {"\\" ""} [$inst getName]] $inst
}
proc find_instance {name} {
  global instances
  if {![dict exists $instances $name]} { utl::error FLW 960 "$name is not in the database." }
  return [dict get $instances $name]
}

proc output_pin {master_name pin} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 961 "No cell $master_name in the libraries." }
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} { utl::error FLW 962 "$master_name has no pin $pin." }
  return [expr {[$mterm getIoType] eq "OUTPUT"}]
}

proc is_state_cell {master_name} {
  return [regexp {^(sg13g2_s?dfrbp|sg13g2_dl|sg13g2_s?lgcp|RM_IHPSG13_)} $master_name]
}

# the netlist of the patched RTL: cells, their pins' nets and each net's driver
set cells {}
set drivers {}
set netlist [open $::env(ECO_NETLIST)]
set current ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)\s*\($} $line -> master name]} {
    set current $name
    dict set cells $name master $master
    dict set cells $name pins {}
  } elseif {$current ne "" && [regexp {^\s*\.(\w+)\(\\?([^ )]*)\s*\),?$} $line -> pin net]} {
    dict set cells $current pins $pin $net
    if {[output_pin [dict get $cells $current master] $pin]} { dict set drivers $net [list $current $pin] }
  } elseif {[regexp {^\s*\);} $line]} {
    set current ""
  }
}
close $netlist

# data pins of the registers whose next state the patch leaves as it was
set register_inputs {}
dict for {name cell} $cells {
  if {$name eq $register_name || ![regexp {^sg13g2_s?dfrbp} [dict get $cell master]]} continue
  dict set register_inputs [dict get $cell pins D] $name
}

# The cone runs back from the register's data pin and stops at register outputs, ports and the data
# pins of unchanged registers, which the database holds under the same register names.
set cone {}
set boundary {}
set frontier [list [dict get $cells $register_name pins D]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $boundary $net] || [dict exists $cone $net]} continue
  if {[dict exists $register_inputs $net]} {
    dict set boundary $net [list D [dict get $register_inputs $net] D]
    continue
  }
  if {![dict exists $drivers $net]} {
    dict set boundary $net [list port $net]
    continue
  }
  lassign [dict get $drivers $net] name pin
  set master [dict get $cells $name master]
  if {[is_state_cell $master]} {
    dict set boundary $net [list Q $name $pin]
    continue
  }
  dict set cone $net $name
  dict for {input input_net} [dict get $cells $name pins] {
    if {![output_pin $master $input]} { lappend frontier $input_net }
  }
}
utl::info FLW 963 "The changed cone holds [dict size $cone] cells and reads [dict size $boundary] nets of the database."

# The database net of each boundary net. A port's net is taken after its input buffer, and a data pin's
# net back through buffers and delay cells to the gate that drives it, so that the copy loads neither
# the port's wire from the die's edge nor a hold delay. In a first trial the copy hung on the port net
# of px_in_valid, 1.7 mm from its pin, and missed setup by 0.39 ns.
proc database_net {kind args} {
  global block
  switch $kind {
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} { utl::error FLW 964 "No port [lindex $args 0]." }
      set net [$bterm getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          return [output_net [$iterm getInst]]
        }
      }
      return $net
    }
    Q {
      lassign $args name pin
      set iterm [[find_instance $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 965 "$name/$pin has no net." }
      return [$iterm getNet]
    }
    D {
      set net [[[find_instance [lindex $args 0]] findITerm D] getNet]
      while {1} {
        set source [driver $net]
        if {$source eq "NULL"} break
        set master [[[$source getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf_|dlygate)} $master]} break
        set net [input_net [$source getInst]]
      }
      return $net
    }
  }
}

set before [net_pins]
set original_status {}
foreach inst [$block getInsts] {
  dict set original_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# copy of the cone
set new_nets {}
dict for {net spec} $boundary {
  dict set new_nets $net [database_net {*}$spec]
}
set index 0
dict for {net name} $cone {
  dict set new_nets $net [odb::dbNet_create $block "commit_eco_net_$index"]
  incr index
}
set added {}
set index 0
dict for {net name} $cone {
  set master_name [dict get $cells $name master]
  set inst [odb::dbInst_create $block [$db findMaster $master_name] "commit_eco_cell_$index"]
  dict for {pin pin_net} [dict get $cells $name pins] {
    [$inst findITerm $pin] connect [dict get $new_nets $pin_net]
  }
  dict set added [$inst getName] $inst
  incr index
}

# the register takes the copy's output
set register [find_instance $register_name]
set data_pin [$register findITerm D]
set old_net [$data_pin getNet]
$data_pin disconnect
$data_pin connect [dict get $new_nets [dict get $cells $register_name pins D]]
utl::info FLW 966 "[dict size $added] cells added, and $register_name/D moves from [$old_net getName] to [[$data_pin getNet] getName]."

# the old cone's cells that drive nothing now, with their nets
set removed {}
set frontier [list [$old_net getName]]
while {[llength $frontier]} {
  set net [$block findNet [lindex $frontier 0]]
  set frontier [lrange $frontier 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
  set source [driver $net]
  if {$source eq "NULL"} continue
  set inst [$source getInst]
  if {[is_state_cell [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend frontier [[$iterm getNet] getName] }
  }
  lappend removed "[$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
utl::info FLW 967 "[llength $removed] cells of the old cone drive nothing and are removed: [join $removed {, }]."

# The copy's loads on a database net that would then drive more than the fanout limit of 8 pins move
# behind a buffer of their own. A first trial without it left five such nets, the phase register's
# outputs among them, with 9 to 13 loads.
set fanout_limit 8
set buffered {}
dict for {net spec} $boundary {
  set database [dict get $new_nets $net]
  if {[dict exists $buffered [$database getName]]} continue
  dict set buffered [$database getName] 1
  set loads {}
  set copy_loads {}
  foreach iterm [$database getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
    if {[dict exists $added [[$iterm getInst] getName]]} { lappend copy_loads $iterm }
  }
  if {[llength $loads] <= $fanout_limit} continue
  if {[llength $copy_loads] > $fanout_limit || [llength $loads] - [llength $copy_loads] >= $fanout_limit} {
    utl::error FLW 972 "[$database getName] has [llength $loads] loads, [llength $copy_loads] of them the copy's; one buffer cannot bring it under $fanout_limit."
  }
  set index [dict size $buffered]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "commit_eco_fanout_$index"]
  set buffer_net [odb::dbNet_create $block "commit_eco_fanout_net_$index"]
  [$buffer findITerm A] connect $database
  [$buffer findITerm X] connect $buffer_net
  foreach iterm $copy_loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  dict set added [$buffer getName] $buffer
  utl::info FLW 973 "[$database getName] would drive [llength $loads] pins, and a buffer takes the copy's [llength $copy_loads]."
}

# Each new cell starts at the centre of the database cells that it connects, and a few rounds of
# averaging then pull the chain of new cells together between them.
proc connected_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [centre $other_inst] cx cy
      incr x $cx
      incr y $cy
      incr count
    }
  }
  if {!$count} { return {} }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
for {set round 0} {$round < 20} {incr round} {
  dict for {name inst} $added {
    set location [connected_centre $inst]
    if {![llength $location]} continue
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
}
dict for {name inst} $added {
  if {[$inst getPlacementStatus] eq "NONE"} { utl::error FLW 968 "$name connects no placed cell." }
}

lock_others $added
detailed_placement
unlock_others $original_status
check_placement -verbose

# Setup by sizing. The copy comes with the smallest drive of each gate, and in a first trial its eight
# levels took the register's setup slack from 1.33 to 0.55 ns at sign-off, which made it the worst path
# of the layout. Each new cell on the worst path into the data pin takes the gate's double drive, where
# the library has one, for a few rounds. The resizer's own setup repair, tried first with every other
# cell held, gained nothing on the path and inserted hold buffers at other endpoints.
estimate_parasitics -placement
set resized {}
for {set round 0} {$round < 4} {incr round} {
  set path [lindex [find_timing_paths -to $register_pin -path_delay max] 0]
  set slack [get_property $path slack]
  set swapped 0
  foreach point [get_property $path points] {
    set db_pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$db_pin eq "NULL" || ![$db_pin isOutputSignal]} continue
    set inst [$db_pin getInst]
    if {![dict exists $added [$inst getName]]} continue
    set master_name [[$inst getMaster] getName]
    if {![regsub {_1$} $master_name _2 stronger]} continue
    set master [$db findMaster $stronger]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    dict set resized [$inst getName] $stronger
    incr swapped
  }
  estimate_parasitics -placement
  utl::info FLW 974 "Round $round: setup slack [format %.3f $slack] ns before, $swapped cells of the path take a stronger drive."
  if {!$swapped} break
}
utl::info FLW 975 "[dict size $resized] new cells take a stronger drive: [join [dict keys $resized] {, }]."
lock_others $added
detailed_placement
unlock_others $original_status
check_placement -verbose

# A delay cell goes before the register's data pin if its hold slack at the fast corner is under the
# margin, with the new nets estimated from placement.
estimate_parasitics -placement
report_checks -to $register_pin -path_delay min_max -format full_clock_expanded
set margin $::env(ECO_HOLD_MARGIN)
set path [lindex [find_timing_paths -to $register_pin -path_delay min] 0]
if {$path ne "" && [get_property $path slack] < $margin} {
  set box [$data_pin getBBox]
  set location [list [expr {[$box xCenter] / double($micron)}] [expr {[$box yCenter] / double($micron)}]]
  insert_buffer -load_pins $register_pin -buffer_cell sg13g2_dlygate4sd1_1 -location $location \
    -buffer_name commit_eco_hold -net_name commit_eco_hold
  utl::info FLW 969 "A delay cell goes before $register_name/D (hold slack [format %.3f [get_property $path slack]] ns)."
  foreach inst [$block getInsts] {
    if {![dict exists $original_status [$inst getName]]} { dict set added [$inst getName] $inst }
  }
  lock_others $added
  detailed_placement
  unlock_others $original_status
  check_placement -verbose
}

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

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_commit_eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_commit_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(RESULTS_DIR)/6_1_fill.def
utl::info FLW 971 "Release 1.3's layout is written."
