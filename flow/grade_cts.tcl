# After the tree: each macro's clock pins join its branch ahead of the read gate, and the tree's rule on
# them is checked. Registers still under the aim get their capture clock delayed on their own clock
# pins. The release's repair and trunk rule follow (flow/cts_repair.tcl), and the reports give each
# macro's lead, each offset and each gated branch's arrival, which make grade-tree-check reads.
source $::env(FLOW_SCRIPTS)/grade_tree.tcl
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
  set gate [$block findInst "$wrapper.u_read_gate.u_cell"]
  if {$gate eq "NULL"} { utl::error FLW 1015 "No read gate beside [$inst getName]." }
  set branch [[$gate findITerm CLK] getNet]
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { utl::error FLW 1016 "[$inst getName]/$pin was not set aside." }
    $iterm connect $branch
    incr joined
  }
  utl::info FLW 1017 "[$inst getName]: A_CLK and A_BIST_CLK join [$branch getName], the clock of its read gate."
}
utl::info FLW 1018 "$joined macro clock pins joined."
grade_check_macro_pins

# capture offsets, timed as the repair below times: the layout constraints on the built tree
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
grade_branch_report $::env(REPORTS_DIR)/4_grade_branches_before.tsv
# aim +0.30 ns after the tree, keep +0.15 ns on the paths out, at most 0.45 ns an offset
grade_capture_offsets 0.30 0.15 0.45 sg13g2_buf_2 $::env(REPORTS_DIR)/4_grade_offsets.tsv

source $::env(FLOW_SCRIPTS)/cts_repair.tcl

grade_macro_leads $::env(REPORTS_DIR)/4_grade_macro_leads.tsv
grade_branch_report $::env(REPORTS_DIR)/4_grade_branches.tsv
