# port budgets count from the registers' mean arrival once the tree is built
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# clk trunk at double width and spacing, from the port down the single-load buffers to the
# first net that fans out. The rule is given after the repair, which can stop on rules given earlier.
create_ndr -name clock_trunk -width *2 -spacing *2
set net [[[ord::get_db_block] findBTerm clk] getNet]
while 1 {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  utl::info FLW 963 "Trunk net [$net getName] with [llength $loads] loads."
  if {[llength $loads] != 1} break
  set cell [lindex $loads 0]
  if {![[$cell getMaster] isCore] || [[$cell getMaster] isSequential]} break
  set output [lindex [lmap iterm [$cell getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  if {$output eq "" || [$output getNet] eq "NULL"} break
  set net [$output getNet]
}

report_clock_skew -setup
report_clock_skew -hold
