# Pins whose slew at SS is within 5% of the 320 ps Liberty limit (MOC_SLEW_FRACTION
# moves the 0.95), with their drivers and distances. MOC_SLEW_DB names the database,
# MOC_SLEW_SPEF its extraction (make routed-report gives the views' SS SPEF);
# without a SPEF the database's global routes give the parasitics. Cell and macro pins are counted apart. Its bad input,
# MOC_SLEW_FRACTION=0.5, must count pins of both kinds (make routed-report).
source flow/setup.tcl
moc_read_db $::env(MOC_SLEW_DB)
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(MOC_SLEW_SPEF)]} {
  set source "extraction $::env(MOC_SLEW_SPEF)"
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(MOC_SLEW_SPEF)
  }
} else {
  set source "global routes"
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -global_routing
}

# The design limit is the near-limit threshold; the timer checks each pin
# against the lower of it and the pin's Liberty limit.
set limit 320.0
set fraction [expr {[info exists ::env(MOC_SLEW_FRACTION)] ? $::env(MOC_SLEW_FRACTION) : 0.95}]
set threshold [expr {$fraction * $limit}]
set_max_transition $threshold [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes ss -digits 1
set report [sta::redirect_string_end]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# A pin by its timing name: the instance part carries escaped brackets in the
# database, the macro pin's own name does not.
proc db_pin {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return [$::block findBTerm $name]
  }
  set inst [$::block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    error "slew_near_limit: no instance for $name"
  }
  $inst findITerm [string range $name [expr {$slash + 1}] end]
}
proc centre {object} {
  set box [expr {[string match *dbITerm* $object] ? [[$object getInst] getBBox] : [$object getBBox]}]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set rows {}
set counts [dict create cell 0 macro 0]
foreach {line name slew} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+ \((?:VIOLATED|MET)\)$} $report] {
  set pin [db_pin $name]
  set driver ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    set driver [lindex [[$pin getNet] getBTerms] 0]
    set driver_name [$driver getName]
    set master port
  } else {
    set driver_name "[string map {\\[ [ \\] ]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
    set master [[[$driver getInst] getMaster] getName]
  }
  set kind [expr {[string match *dbITerm* $pin] && [[[$pin getInst] getMaster] isBlock] ? "macro" : "cell"}]
  dict incr counts $kind
  lassign [centre $pin] x y
  lassign [centre $driver] dx dy
  lappend rows [list $slew $name $kind $driver_name $master [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
}
set rows [lsort -real -decreasing -index 0 $rows]
# The macros' Liberty sets no slew limit that the timer applies at their
# inputs, so their pins are counted apart.
puts "slew near limit: [dict get $counts cell] cell pins and [dict get $counts macro] macro pins at or above [format %.1f $threshold] ps at SS ([format %.0f [expr {100 * $fraction}]]% of $limit ps), parasitics from $source, database $::env(MOC_SLEW_DB)"
puts "slew_ps,pin,load,driver,driver_cell,driver_distance_um,x_um,y_um"
foreach row $rows {
  lassign $row slew name kind driver master distance x y
  puts [format "%.1f,%s,%s,%s,%s,%.1f,%.1f,%.1f" $slew $name $kind $driver $master $distance $x $y]
}
