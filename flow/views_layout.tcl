read_db $::env(VIEWS_LAYOUT)

# devices of each subcircuit of the kit's cell CDL
foreach cdl $::env(VIEWS_CDL) {
  set channel [open $cdl]
  set subcircuit ""
  while {[gets $channel line] >= 0} {
    if {[regexp -nocase {^\.subckt\s+(\S+)} $line -> subcircuit]} {
      set devices($subcircuit) 0
    } elseif {[regexp -nocase {^\.ends} $line]} {
      set subcircuit ""
    } elseif {$subcircuit ne "" && [regexp -nocase {^[cdlmqrx]} $line]} {
      incr devices($subcircuit)
    }
  }
  close $channel
}

# The LVS netlist leaves out only the cells that hold no device (fill), so it holds every device of the
# GDS. The timing netlist also leaves out every cell without a signal pin (fill and decap), which the SPEF
# cannot name, and keeps the antenna diodes, whose pins the SPEF names on their nets.
set no_devices {}
set no_signal_pins {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[$master getType] eq "BLOCK"} continue
    if {![info exists devices($name)]} {
      puts "FAIL: cell $name has no subcircuit in $::env(VIEWS_CDL)"
      exit 1
    }
    if {$devices($name) == 0} {
      lappend no_devices $name
    }
    set signal_pins 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend no_signal_pins $name
    }
  }
}
puts "left out of both netlists: [lsort $no_devices]"
puts "left out of the timing netlist: [lsort $no_signal_pins]"
write_verilog -include_pwr_gnd -remove_cells $no_devices $::env(VIEWS_DIR)/bauxite_ltm.pg.v
write_verilog -remove_cells $no_signal_pins $::env(VIEWS_DIR)/bauxite_ltm.v

# abstract: the die is closed on every layer that the block uses, so only the pins are open to the chip
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/bauxite_ltm.lef
