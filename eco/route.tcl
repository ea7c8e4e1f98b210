# ECO route: the edited database (MOC_ECO_EDITED) in, its nets without wires routed, every trunk net
# held as fixed shapes as release 1.3's cut repair holds them; MOC_ECO_ROUTED and reports/eco/route.txt out

source flow/setup.tcl
source flow/backend.tcl
source flow/trunk.tcl
set eco_build $::env(MOC_ECO_BUILD)
set reports $eco_build/reports/eco

# one detailed route in a session of its own: MOC_ECO_ROUTE_ONE names the
# database, MOC_ECO_UNROUTE nets whose wires are taken up first
if {[info exists ::env(MOC_ECO_ROUTE_ONE)]} {
  moc_read_db $::env(MOC_ECO_ROUTE_ONE)
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M6-M7
  set stream [open $::env(MOC_ECO_UNROUTE)]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $stream
  set trunk [lmap net [$block getNets] {expr {[moc_is_trunk $net] ? $net : [continue]}}]
  set unrouted [lmap net $trunk {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
  if {[llength $unrouted]} {
    error "eco route: trunk nets without wires: $unrouted"
  }
  # Access points of every pin, the new cells' too, before the trunk nets
  # are held: the route then keeps them (-no_pin_access), as the detailed
  # route stage's trunk rounds do. Pins of held nets get none in a route
  # that computes them, and the route then stops on writing them (DRT-0300).
  pin_access
  set saved [moc_hold_nets $block $trunk]
  detailed_route -no_pin_access -output_drc $::env(MOC_ECO_DRC) -output_maze $reports/maze.log -droute_end_iter 64 -verbose 1
  moc_release_nets $block $trunk $::env(MOC_ECO_ROUTE_ONE) $saved
  puts "eco route: [llength $trunk] trunk nets held"
  write_db $::env(MOC_ECO_ROUTED)
  exit
}

# DRT-1231 names a pin without access point, often on a net that was not
# touched: its wires are taken up too and the route starts again (as in
# flow/eco.tcl).
set unroute $reports/unroute_eco.txt
set unrouted {}
for {set attempt 1} {1} {incr attempt} {
  set stream [open $unroute w]
  puts $stream [join $unrouted \n]
  close $stream
  set log $reports/route_$attempt.log
  set failed [catch {exec env MOC_ECO_ROUTE_ONE=$::env(MOC_ECO_EDITED) MOC_ECO_UNROUTE=$unroute MOC_ECO_DRC=$reports/route_drc.rpt \
    openroad -no_init -no_splash -threads $moc_threads -exit [info script] < /dev/null > $log 2>@1}]
  set stream [open $log]
  set text [read $stream]
  close $stream
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+)} $text]
  if {![llength $pins] || $attempt == 4} {
    error "eco route: detailed route failed, see $log"
  }
  set lookup [odb::dbDatabase_create]
  odb::read_db $lookup $::env(MOC_ECO_EDITED)
  set block [[$lookup getChip] getBlock]
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend unrouted [[$iterm getNet] getName]
    }
  }
  odb::dbDatabase_destroy $lookup
  set unrouted [lsort -unique $unrouted]
  puts "eco route: attempt $attempt stopped on DRT-1231, nets taken up: $unrouted"
}
set stream [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set line "eco route: $attempt attempts, [llength $unrouted] more nets taken up, $violations router violations"
puts $line
set stream [open $reports/route.txt w]
puts $stream $line
close $stream
if {$violations} {
  error "eco route: $violations router violations, see $reports/route_drc.rpt"
}
