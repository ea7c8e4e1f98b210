# Global route stage: 4_cts.odb in, 5_grt.odb (with its guides) and reports/grt out

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] trunk.tcl]
moc_read_db $moc_build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set reports $moc_build/reports/grt
file mkdir $reports
set start_time [clock seconds]

# Signals on M2 to M7, with M1 for pin access only; M8 and M9 carry power.
# Clock nets above the leaf clusters go on M6 and M7 alone: the router takes
# every clock net that drives no register or macro pin in a first pass of
# its own over the clock layers (Requirements, 5).
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layers {M6 M7}

# Capacity kept back per layer: M2 and M3 carry most of the pin access, and
# the reserved M7 tracks are already routing blockages.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# The trunk is routed alone, and then set aside while the other nets are
# routed: routed with them, it detoured around the ring channels' M6 and
# fell to M4 and M5 (241 um for a 75 um span). Its guides are put back
# after the last route.
set block [ord::get_db_block]
proc route_trunk {} {
  set trunk {}
  set others {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[moc_is_trunk $net]} {
      lappend trunk $net
    } else {
      lappend others $net
    }
  }
  foreach net $others {
    $net setSpecial
  }
  global_route
  set ::trunk_guides [moc_save_guides $trunk]
  foreach net $others {
    $net clearSpecial
  }
  foreach net $trunk {
    $net setSpecial
  }
  set ::trunk_nets $trunk
}
proc restore_trunk {} {
  foreach net $::trunk_nets {
    $net clearSpecial
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  moc_restore_guides $::trunk_guides
}
route_trunk

# Without -allow_congestion the router stops with an error when overflow
# remains. The worst 10% of nets by slack get preference while overflow is
# worked off.
global_route -congestion_report_file $reports/congestion_first.rpt -congestion_iterations 100 \
  -critical_nets_percentage 10

# Setup repair on the first routes' parasitics: what the tree left and what
# the routes add. The design is then routed again from scratch, since the
# router's incremental mode stopped on a corrupt edge count (GRT-0228) here.
# Hold waits for the final routes, where only real misses are repaired: with
# a margin, hold repair legalized the whole design after every few buffers,
# 3,251 endpoints at about six minutes a pass. Slews are held 40% under the
# limit here as at the tree.
set dont_use [moc_dont_use_cells]
puts "grt: dont-use cells $dont_use"
set_dont_use $dont_use
estimate_parasitics -global_routing
moc_hold_spares 1
repair_design -slew_margin 40
# No pin swaps: the resizer's pin swap reconnects loads of a dont_touch net,
# the record-head select nets, and stops the run (ODB-0372).
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10 -skip_pin_swap
moc_apply_padding
detailed_placement
moc_hold_spares 0
check_placement -verbose -report_file_name $reports/check_placement.json

# the route that the detailed router follows, the trunk's from a route of its own
foreach net $trunk_nets {
  $net clearSpecial
}
pin_access
route_trunk
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 \
  -critical_nets_percentage 10 -verbose

# Setup repair again on the routes that the detailed router will follow,
# rerouting only what it changed: the fresh route gave -228 ps where the
# first routes had been repaired to +0.5 ps. Hold misses on these routes are
# repaired without margin.
global_route -start_incremental
estimate_parasitics -global_routing
moc_hold_spares 1
repair_design -slew_margin 40
# Buffer removal is left out here: with it, this repair took the worst
# slack from -115.6 to -331.2 ps, and from -143.5 to -229.9 ps with the
# slew margin.
# No pin swaps: the resizer's pin swap reconnects loads of a dont_touch net,
# the record-head select nets, and stops the run (ODB-0372).
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10 -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 0 -max_passes 5
# the trunk's cells stay where its guides reach them
set locked {}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
moc_apply_padding
detailed_placement
moc_hold_spares 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/check_placement.json
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt -congestion_iterations 100 \
  -critical_nets_percentage 10
restore_trunk
write_guides $moc_build/route.guide

# clock nets by layer: the trunk must stay on M6 and M7
set stream [open $reports/clock_layers.csv w]
puts $stream "net,kind,[join [lmap layer {M1 M2 M3 M4 M5 M6 M7} {set layer}] ,]"
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  set kind [expr {[moc_is_trunk $net] ? "trunk" : "leaf"}]
  puts $stream "[$net getName],$kind,[join [lmap layer {M1 M2 M3 M4 M5 M6 M7} {expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}}] ,]"
}
close $stream

# timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/hold.rpt
set stream [open $reports/timing.txt w]
puts $stream [join [moc_corner_slacks grt] "\n"]
close $stream

write_db $moc_build/5_grt.odb
puts "grt: [expr {[clock seconds] - $start_time}] s"
