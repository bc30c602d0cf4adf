# Each clock's trunk at double width and spacing, from its port down the single-load buffers to the first
# net that fans out, for every clock of the layout constraints. Given after the repair, which can stop on
# rules given earlier.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width *2 -spacing *2
}

set trunk_nets 0
foreach clock [all_clocks] {
  set ports [get_ports -quiet [get_property $clock sources]]
  if {[llength $ports] != 1} {
    utl::error FLW 1050 "Clock [get_name $clock] has [llength $ports] source ports, not one."
  }
  set bterm [$block findBTerm [get_name $ports]]
  set net [$bterm getNet]
  while 1 {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    utl::info FLW 1051 "Clock [get_name $clock]: trunk net [$net getName] with [llength $loads] loads."
    if {[llength $loads] != 1} break
    set cell [lindex $loads 0]
    if {![[$cell getMaster] isCore] || [[$cell getMaster] isSequential]} break
    set output [lindex [lmap iterm [$cell getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} break
    set net [$output getNet]
  }
}
utl::info FLW 1052 "$trunk_nets trunk nets of [llength [all_clocks]] clocks carry the rule clock_trunk."
