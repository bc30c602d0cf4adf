# The grade's clock roots: release 1.3's root buffer at the clk pin, and one local branch buffer for each
# macro beside its clock pins. The branch drives the wrapper's read gate; the macro's own clock pins
# (A_CLK, A_BIST_CLK) are set aside while the tree is built, so that the tree builder does not balance
# them against the registers, and flow/grade_cts.tcl joins them to the branch once the tree is built:
# on the ungated branch ahead of the read gate, one gate and the gated subtree ahead of the read data
# registers (specification: Bauxite-LTM 135 MHz speed grade plan, section Clock tree).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc centre_of {box} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
lassign [centre_of $clock_pin] pin_x pin_y
set root_y [expr {[$core yMax] / double($micron) - 6.0}]
set root [insert_buffer -net clk -buffer_cell sg13g2_buf_16 -location [list $pin_x $root_y] \
  -buffer_name clk_root -net_name clk_trunk]
set_dont_touch $root
utl::info FLW 1010 "Root buffer [get_full_name $root] at ($pin_x, $root_y) um."

set set_aside 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
  regsub -all {\\?\[(\d+)\\?\]} $wrapper {_\1} label
  set gate [get_pins -quiet "$wrapper.u_read_gate.u_cell/CLK"]
  if {![llength $gate]} { utl::error FLW 1011 "No read gate beside [$inst getName]." }
  set gate_net [[$block findInst "$wrapper.u_read_gate.u_cell"] findITerm CLK]
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [[$gate_net getNet] getName]} {
      utl::error FLW 1012 "[$inst getName]/$pin is not on the net of its read gate's clock pin."
    }
  }
  lassign [centre_of [[$inst findITerm A_CLK] getBBox]] x y
  set y [expr {[$inst getOrient] eq "MX" ? $y + 8.0 : $y - 8.0}]
  set branch [insert_buffer -load_pins [list $gate] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
    -buffer_name "${label}_clock_branch" -net_name "${label}_clock_branch"]
  set_dont_touch $branch
  foreach pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin] disconnect
    incr set_aside
  }
  utl::info FLW 1013 "Clock branch of [$inst getName] at ($x, $y) um drives its read gate; A_CLK and A_BIST_CLK set aside."
}
utl::info FLW 1014 "$set_aside macro clock pins set aside while the tree is built."
