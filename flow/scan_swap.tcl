set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}
set scan_enable [[$block findBTerm scan_en] getNet]

# the flop and its scan twin differ in pins, so each flop is built anew under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} continue
  set name [$inst getName]
  set location [$inst getLocation]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
utl::info FLW 901 "Swapped $swapped flops for their scan twins."

set left [llength [lmap inst [$block getInsts] {
  expr {[dict exists $scan_twin [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
if {$left} { utl::error FLW 902 "$left flops have no scan twin." }
