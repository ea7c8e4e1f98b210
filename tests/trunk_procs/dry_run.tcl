# A stage's trunk round session (MOC_DRY_SCRIPT: flow/drt.tcl with MOC_TRUNK_PASS,
# or flow/cut_repair.tcl with MOC_CUT_REPAIR) run with detailed_route left out:
# it prints the obstructions and the clock nets without wires that the route would see
rename detailed_route {}
proc detailed_route {args} {
  set block [ord::get_db_block]
  set layers [dict create]
  foreach obstruction [$block getObstructions] {
    dict incr layers [[[$obstruction getBBox] getTechLayer] getName]
  }
  set unrouted [lmap net [$block getNets] {
    expr {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] eq "NULL" ? [$net getName] : [continue]}
  }]
  puts "dry run: detailed_route $args"
  puts "dry run: obstructions $layers"
  puts "dry run: clock nets without wires: [lsort $unrouted]"
}
# the session keeps to four threads whatever the stage asks
rename set_thread_count moc_set_thread_count
proc set_thread_count {count} {
  moc_set_thread_count [expr {min($count, 4)}]
}
source $::env(MOC_DRY_SCRIPT)
