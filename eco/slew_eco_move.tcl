# Physical ECO of release 1.2 on the routed layout of release 1.1, first step: each BIST collar's compare,
# its stage registers and its fail bit go beside the collar's macro. Cells that the ECO does not move
# keep their places. The slews are repaired in the second step, on sign-off's extraction of this one.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ECO_PROCS)
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_sdc $::env(ECO_SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/6_0_slew_before.rpt

set before [net_pins]
set original_status {}
foreach inst [$block getInsts] {
  dict set original_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# compare stages
# The placer put each collar's compare at the east end of the read data nets, which run on to the bank
# crossbar anyway, and pulled the fail bit and the stage registers to the BIST controller in the
# middle of the die. Here they move beside the read data registers, the compare takes each read data
# bit from its register's own net, and only the fail bit's output and the controller's inputs cross
# the die, each a whole cycle from register to register. The code register stays, because its long
# wire to the macro's data pins is part of their hold margin against the macro's late BIST clock.
set moved {}
set all_read_registers {}
set new_leaves {}
set reconnected 0
set removed 0
set collars {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)\.u_collar\.bist_fail} $name -> prefix]} { lappend collars $prefix }
}
utl::info FLW 980 "[llength $collars] BIST collars."

foreach prefix [lsort $collars] {
  set stage_registers {}
  set read_registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "$prefix." $name] != 0 || ![is_register $inst]} continue
    set local [string range $name [expr {[string length $prefix] + 1}] end]
    if {[regexp {^u_collar\.(bist_fail|read_stage[12]|code_stage[12]\S*)\$} $local]} {
      lappend stage_registers $inst
    } elseif {[regexp {^rdata\\?\[[0-9]+\\?\]\$} $local]} {
      lappend read_registers $inst
    }
  }
  set fail [$block findInst "$prefix.u_collar.bist_fail\$_DFFE_PN0P_"]
  if {[llength $stage_registers] != 7 || [llength $read_registers] != 64 || $fail eq "NULL"} {
    utl::error FLW 981 "$prefix: [llength $stage_registers] stage and [llength $read_registers] read data registers found, 7 and 64 expected."
  }
  set all_read_registers [concat $all_read_registers $read_registers]

  # the logic between the registers and the fail bit's data pin
  set candidates {}
  set frontier [list [[$fail findITerm D] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set source [driver $net]
    if {$source eq "NULL"} continue
    set inst [$source getInst]
    if {[is_register $inst] || [dict exists $candidates [$inst getName]]} continue
    dict set candidates [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
    }
  }

  # only cells whose every load is in the compare or a stage register move; buffers that also drive the
  # crossbar stay. The stage registers count, because a scan chain runs through them: without them a
  # first trial left GRID7's pattern decode, whose inverter also feeds code_stage1's scan input, 700 um
  # from the moved registers.
  set stage_names {}
  foreach inst $stage_registers { dict set stage_names [$inst getName] 1 }
  set compare $candidates
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $compare {
      foreach load [[output_net $inst] getITerms] {
        if {[$load isOutputSignal]} continue
        set load_inst [$load getInst]
        if {[dict exists $stage_names [$load_inst getName]] || [dict exists $compare [$load_inst getName]]} continue
        set compare [dict remove $compare $name]
        set changed 1
        break
      }
    }
  }

  # each compare input that a buffer chain of the crossbar feeds takes its register's own net, where
  # the chain keeps the register's polarity
  dict for {name inst} $compare {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set inversions 0
      set source [driver $net]
      while {$source ne "NULL"} {
        set source_inst [$source getInst]
        if {[is_register $source_inst] || [dict exists $compare [$source_inst getName]]} break
        set master [[$source_inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
          incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
          break
        }
        set source [driver [input_net $source_inst]]
      }
      if {$source eq "NULL" || [$source getNet] eq $net} continue
      set source_inst [$source getInst]
      if {[lsearch -exact $read_registers $source_inst] < 0 || $inversions % 2} continue
      $iterm disconnect
      $iterm connect [$source getNet]
      incr reconnected
    }
  }

  # the moved cells are placed round the read data registers
  set x 0
  set y 0
  foreach inst $read_registers {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set target_x [expr {$x / 64}]
  set target_y [expr {$y / 64}]
  set group [concat $stage_registers [dict values $compare]]
  foreach inst $group {
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
    lappend moved $inst
  }
  utl::info FLW 982 "$prefix: [llength $stage_registers] registers and [dict size $compare] compare cells move to ([expr {$target_x / $micron}], [expr {$target_y / $micron}]) um."

  # The moved registers leave their clock leaves in the middle of the die for a new leaf buffer beside
  # them, of the cell of the nearest leaf and on the branch net that feeds that leaf, so that their
  # clock arrives with that leaf's. Joining an existing leaf near the macro is no choice: those leaves
  # are full (fanout 8) or drive a branch too, and registers on a free leaf 300 um away had a clock
  # slew over the limit in a first trial.
  set old_nets {}
  foreach inst $stage_registers {
    dict set old_nets [[[$inst findITerm CLK] getNet] getName] 1
  }
  # The leaf must clock registers alone (a leaf buffer that also drives a branch lies higher in the
  # tree and clocks about 0.5 ns early), and its branch net must have room for one more buffer under
  # the fanout limit of 8.
  set nearest NULL
  set best 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*clk_trunk* [$inst getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [dict exists $old_nets [$net getName]]} continue
    set registers_only 1
    foreach sink [$net getITerms] {
      if {[$sink getInst] ne $inst && ![is_register [$sink getInst]]} { set registers_only 0 }
    }
    if {!$registers_only || [llength [[input_net $inst] getITerms]] - 1 >= 8} continue
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $target_x) + abs($cy - $target_y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  if {$nearest eq "NULL"} { utl::error FLW 984 "No clock leaf for $prefix." }
  set tag [string map {"\\" "" "\[" "_" "\]" "" "u_" ""} $prefix]
  set leaf [odb::dbInst_create $block [$nearest getMaster] "clkbuf_leaf_eco_$tag"]
  set leaf_net [odb::dbNet_create $block "clknet_leaf_eco_$tag"]
  $leaf_net setSigType CLOCK
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect [input_net $nearest] }
    if {[$iterm isOutputSignal]} { $iterm connect $leaf_net }
  }
  $leaf setLocation $target_x $target_y
  $leaf setPlacementStatus PLACED
  lappend new_leaves $leaf
  foreach inst $stage_registers {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
  utl::info FLW 983 "$prefix: a new leaf [$leaf getName] ([[$nearest getMaster] getName]) clocks its [llength $stage_registers] registers, on the branch of [$nearest getName], [expr {$best / $micron}] um away."

  # a leaf buffer left without sinks is removed with its net
  foreach net_name [dict keys $old_nets] {
    set net [$block findNet $net_name]
    if {[llength [$net getITerms]] > 1} continue
    set buffer [[driver $net] getInst]
    utl::info FLW 977 "[$buffer getName] has no sinks left and is removed."
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 985 "[llength $moved] cells move, $reconnected compare inputs take their register's own net, [llength $new_leaves] clock leaf buffers are added and $removed removed."

# A few rounds of averaging spread each compare cell between the cells that it connects among the moved
# cells and the read data registers. Cells elsewhere are left out of the average: the BIST controller's
# clear and enable nets reach all ten collars, and with them in it a first trial pulled the fail bit's
# next-state gate of GRID7 back to within 120 um of its old place beside the controller, 1.4 mm from its
# register.
set moved_names {}
foreach inst $moved { dict set moved_names [$inst getName] 1 }
set local_names $moved_names
foreach inst $all_read_registers { dict set local_names [$inst getName] 1 }
for {set round 0} {$round < 20} {incr round} {
  foreach inst $moved {
    if {[is_register $inst]} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![dict exists $local_names [$other_inst getName]]} continue
        lassign [centre $other_inst] cx cy
        incr x $cx
        incr y $cy
        incr count
      }
    }
    if {$count} { $inst setLocation [expr {$x / $count}] [expr {$y / $count}] }
  }
}

foreach inst $new_leaves { dict set moved_names [$inst getName] 1 }
lock_others $moved_names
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

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_move_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_move_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_0_move.odb
write_def $::env(RESULTS_DIR)/6_0_move.def
