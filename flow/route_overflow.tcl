# A fresh global route of a finished layout, with the flow's layer settings, for its overflow and the
# gcells where it lies. The router skips nets that have wires, so every signal wire is taken off in this
# session first; nothing is written back to the layout.
read_db $::env(OVERFLOW_LAYOUT)
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
source [file dirname [file normalize [info script]]]/route_layers.tcl
pin_access
global_route -congestion_report_file $::env(OVERFLOW_REPORT) -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
