# scan chains stitched by location: chains 0 to 6 on clk, chain 7 on apb_pclk
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# a rough placement first, so that neighbours can be found
global_placement -density $::env(PLACE_DENSITY)

proc flops_of_clock {clock} {
  set names {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend names $inst }
  }
  return $names
}

# a synchronizer's first stage is followed at once by its second, so that it feeds nothing else
# and no chain ends on it
proc chain_units {flops} {
  set second_stage {}
  foreach flop $flops {
    if {![string match *sync_stage1* [$flop getName]]} continue
    set next ""
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} { utl::error FLW 940 "[$flop getName] drives no second stage." }
    dict set second_stage $flop $next
  }
  set followers [dict values $second_stage]
  set units {}
  foreach flop $flops {
    if {$flop in $followers} continue
    if {[dict exists $second_stage $flop]} {
      lappend units [list $flop [dict get $second_stage $flop]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

proc unit_x {unit} { lindex [[lindex $unit 0] getLocation] 0 }
proc unit_y {unit} { lindex [[lindex $unit 0] getLocation] 1 }

# columns 40 um wide, walked down and up in turn, so that a chain starts and ends on the north side
proc snake {units} {
  set column_width [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed [lmap unit $units {
    set column [expr {[unit_x $unit] / $column_width}]
    set y [expr {$column % 2 ? [unit_y $unit] : -[unit_y $unit]}]
    list $column $y $unit
  }]
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# cut a west-to-east order into chains of nearly equal length
proc split_units {units count} {
  set total 0
  foreach unit $units { incr total [llength $unit] }
  set sorted [lsort -command {apply {{a b} { expr {[unit_x $a] - [unit_x $b]} }}} $units]
  set chains {}
  set chain {}
  set done 0
  foreach unit $sorted {
    lappend chain $unit
    incr done [llength $unit]
    if {[llength $chains] < $count - 1 && $done >= $total * ([llength $chains] + 1) / double($count)} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  return $chains
}

# a chain ends on a register whose clock comes straight from the clock port: a gated register can
# be held constant by a mode's case analysis, which leaves its scan output without a timed path
proc end_on_free_clock {units clock_port} {
  set root [[[ord::get_db_block] findBTerm $clock_port] getNet]
  for {set position [expr {[llength $units] - 1}]} {$position >= 0} {incr position -1} {
    set unit [lindex $units $position]
    if {[[[lindex $unit end] findITerm CLK] getNet] eq $root} {
      return [concat [lreplace $units $position $position] [list $unit]]
    }
  }
  utl::error FLW 943 "No register of the chain is clocked straight from $clock_port."
}

proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { utl::error FLW 941 "No port $name." }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# the RTL ties the scan outputs low; the tie and any buffer after it go
proc free_output {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set net [$term getNet]
  $term disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] || [llength $drivers] != 1} break
    set driver [[lindex $drivers 0] getInst]
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set upstream [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc stitch {index units} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  set length 0
  foreach unit $units {
    foreach flop $unit {
      [$flop findITerm SCD] connect $previous
      set q [$flop findITerm Q]
      if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "scan_chain_${index}_[$flop getName]"] }
      set previous [$q getNet]
      incr length
    }
  }
  free_output "scan_out\[$index\]"
  [$block findBTerm "scan_out\[$index\]"] connect $previous
  utl::info FLW 942 "Scan chain $index: $length flops, from ([expr {[unit_x [lindex $units 0]] / 1000}], [expr {[unit_y [lindex $units 0]] / 1000}]) um."
  return $length
}

proc free_clock {unit root} {
  expr {[[[lindex $unit end] findITerm CLK] getNet] eq $root}
}

# a chain with no register on the free-running clock takes the nearest one of a neighbouring chain
# that has another
proc lend_free_units {chains clock_port} {
  set root [[[ord::get_db_block] findBTerm $clock_port] getNet]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set own 0
    set centre 0.0
    foreach unit $chain {
      incr own [free_clock $unit $root]
      set centre [expr {$centre + [unit_x $unit]}]
    }
    if {$own} continue
    set centre [expr {$centre / max(1, [llength $chain])}]
    set best ""
    foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
      if {$neighbour < 0 || $neighbour >= [llength $chains]} continue
      set donor [lindex $chains $neighbour]
      set free [lsearch -all [lmap unit $donor {free_clock $unit $root}] 1]
      if {[llength $free] < 2} continue
      foreach position $free {
        set distance [expr {abs([unit_x [lindex $donor $position]] - $centre)}]
        if {$best eq "" || $distance < [lindex $best 2]} { set best [list $neighbour $position $distance] }
      }
    }
    if {$best eq ""} { utl::error FLW 944 "Chain $index and its neighbours have no register clocked straight from $clock_port to spare." }
    lassign $best neighbour position
    set donor [lindex $chains $neighbour]
    lset chains $index [concat $chain [list [lindex $donor $position]]]
    lset chains $neighbour [lreplace $donor $position $position]
    utl::info FLW 945 "Chain $index takes a register clocked from $clock_port from chain $neighbour."
  }
  return $chains
}

set core_units [chain_units [flops_of_clock clk]]
set bus_units [chain_units [flops_of_clock apb_pclk]]
set index 0
foreach chain [lend_free_units [split_units $core_units 7] clk] {
  stitch $index [end_on_free_clock [snake $chain] clk]
  incr index
}
stitch 7 [end_on_free_clock [snake $bus_units] apb_pclk]

set scan_flops [llength [lmap inst [$block getInsts] { expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
set stitched [llength [lmap inst [$block getInsts] {
  expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] ne "NULL" ? $inst : [continue]}
}]]
if {$stitched != $scan_flops} { utl::error FLW 943 "[expr {$scan_flops - $stitched}] of $scan_flops scan flops are in no chain." }
