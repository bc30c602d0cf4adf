# on a placed stage (STAGE): unconstrained endpoints, unmatched constraints, illegal macros, open supplies
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
set failures {}

# the constraints are read with the object queries watched, so that a name that matches nothing is caught
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ::watched_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::watched_QUERY {*}$args]
    if {![llength $found] && "-of_objects" ni $args && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename ::watched_$query $query
}
if {[llength $::unmatched]} { lappend failures "constraints that match nothing:\n[join $::unmatched \n]" }

# endpoints that no constraint reaches
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[regexp {\S} $unconstrained]} { lappend failures "unconstrained endpoints:\n$unconstrained" }

# every macro fixed inside the core, on the manufacturing grid and clear of the others
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "[$inst getName] is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "[$inst getName] is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
}

# supplies: every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "$net: $message" }
}

if {[llength $failures]} {
  puts [join $failures "\n"]
  utl::error FLW 950 "[llength $failures] faults in $::env(STAGE)."
}
utl::info FLW 951 "No unconstrained endpoint, unmatched constraint, illegal macro or open supply."
