# The grade's tree on its own: the macro clock pins' rule and each macro's lead, from the tree stage's
# database. With GRADE_TREE_SPOIL set, one macro's A_CLK is first moved behind its read gate, and the
# rule must then fail.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_SCRIPTS)/grade_tree.tcl

if {[info exists ::env(GRADE_TREE_SPOIL)]} {
  set block [ord::get_db_block]
  set macro [$block findInst "u_grid_bank\\\[3\\\].u_macro"]
  set gate [$block findInst "u_grid_bank\\\[3\\\].u_read_gate.u_cell"]
  if {$macro eq "NULL" || $gate eq "NULL"} { utl::error FLW 1030 "No macro or read gate of u_grid_bank\[3\]." }
  set pin [$macro findITerm A_CLK]
  $pin disconnect
  $pin connect [[$gate findITerm GCLK] getNet]
  utl::info FLW 1031 "u_grid_bank\[3\].u_macro/A_CLK moved behind its read gate."
  if {![catch {grade_check_macro_pins} message]} {
    utl::error FLW 1032 "The spoiled tree passed the macro clock pin rule."
  }
  utl::info FLW 1033 "The spoiled tree fails as expected: $message"
  exit 0
}

grade_check_macro_pins
estimate_parasitics -placement
grade_macro_leads $::env(REPORTS_DIR)/4_grade_macro_leads.tsv
