set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc centre_of {box} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# root buffer of clk at its pin in the north channel
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
lassign [centre_of $clock_pin] pin_x pin_y
set root_y [expr {[$core yMax] / double($micron) - 6.0}]
set root [insert_buffer -net clk -buffer_cell sg13g2_buf_16 -location [list $pin_x $root_y] \
  -buffer_name clk_root -net_name clk_trunk]
set_dont_touch $root
utl::info FLW 960 "Root buffer [get_full_name $root] at ($pin_x, $root_y) um."

# one local branch for each macro: its two clock pins and the gate of its read-data registers
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
  # plain names for the new buffer and net, since the escaped brackets reach the SPEF as "\_"
  regsub -all {\\?\[(\d+)\\?\]} $wrapper {_\1} label
  set loads {}
  foreach pin {A_CLK A_BIST_CLK} { lappend loads [get_pins "[$inst getName]/$pin"] }
  set gate [get_pins -quiet "$wrapper.u_read_gate.u_cell/CLK"]
  if {![llength $gate]} { utl::error FLW 961 "No read gate beside [$inst getName]." }
  lappend loads $gate

  # just off the macro's pin edge, inside the row of its read-data slices
  lassign [centre_of [[$inst findITerm A_CLK] getBBox]] x y
  set y [expr {[$inst getOrient] eq "MX" ? $y + 8.0 : $y - 8.0}]
  set branch [insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_4 -location [list $x $y] \
    -buffer_name "${label}_clock_branch" -net_name "${label}_clock_branch"]
  set_dont_touch $branch
  utl::info FLW 962 "Clock branch of [$inst getName] at ($x, $y) um."
}
