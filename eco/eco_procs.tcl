# the pins and places of every net, to find the nets that the ECO touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entries {}
    foreach iterm [$net getITerms] {
      lappend entries "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

proc is_register {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# legalization moves only the cells that the ECO moved, added or resized
proc lock_others {moved_names} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $moved_names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
}
proc unlock_others {original_status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} continue
    set name [$inst getName]
    if {[dict exists $original_status $name]} {
      $inst setPlacementStatus [dict get $original_status $name]
    } else {
      $inst setPlacementStatus PLACED
    }
  }
}
