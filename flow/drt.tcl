# Detailed route stage: 5_grt.odb in, 6_drt.odb, 6_drt.def, 6_drt.spef and reports/drt out

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] trunk.tcl]
set reports $moc_build/reports/drt
file mkdir $reports
set start_time [clock seconds]

# The router's result depends on its thread count, so it is pinned to eight
# whatever the session was given.
set_thread_count 8

# Reach of the open windows around the trunk's pins: 0.3 um in rounds 1 to 3.
# At 0.3 um, the input of a tile buffer 36 nm from an M5 supply strap
# (clock_tile_137, build of eeee0fe) had no way up within its window, and
# clock_trunk_3_19_output stayed on M4 and M5 after all three rounds, with a
# spacing marker against the strap. 0.8 um at every pin (07e8e21) let nets
# run on M4 and M5 through other nets' windows: 51 nets were off M6/M7 after
# round 1 and 45 after round 2, against 11 and 1 at 0.3 um. Round 4 routes
# the nets still off M6/M7 with 0.8 um (within the 1 um that the clock-trunk
# rule allows for pin access) around their own pins alone. Two such nets
# whose widened windows come within trunk_group_gap um of each other could
# run through each other's windows, so round 4 routes its nets in groups, in
# order of name, no two such nets in one group, one pass for each group.
# Round 4 opens the windows of the nets it routes alone, cut apart where
# two would touch (moc_trunk_windows), and holds every other trunk net as
# fixed shapes: in build S1 of a9f9f59 a chain of windows over five clock
# gates in six rows let rounds 1 to 4 join two gates of one net by 1.6 um of
# M3, and clock_root_output left M6 for 0.55 um of M4 under a tree buffer's
# stack, through that buffer's open window.
set trunk_reach 0.3
set trunk_reach_last 0.8
set trunk_group_gap 2.0

# The detailed router leaves its guides where a lower layer is cheaper, so
# the trunk is routed first and alone, in sessions of its own, with M2 to
# M5 blocked everywhere but within trunk_reach um of the trunk's pins
# (Requirements, 5). The other nets are set aside meanwhile as special nets
# without guides, and the access points of the global route stage are used
# as they are. In one session, the second route then found the restored
# guides unconnected (DRT-0218).
if {[info exists ::env(MOC_TRUNK_PASS)]} {
  # pass 4 is the first group of round 4, 4_2 its second, and so on
  set pass $::env(MOC_TRUNK_PASS)
  lassign [split $pass _] round group
  if {$group eq ""} {
    set group 1
  }
  moc_read_db $::env(MOC_TRUNK_IN)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_routing_layers -signal M2-M7 -clock M6-M7
  set trunk {}
  set others {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[moc_is_trunk $net]} {
      lappend trunk $net
    } else {
      lappend others $net
    }
  }

  set guides [moc_save_guides $others]
  foreach net $others {
    $net setSpecial
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }

  # Round 1: the whole trunk. Round 2: the nets that still left M6 and M7
  # after it, with their neighbours' wires taken up and their neighbours'
  # pins closed. A driver and a load a row or two apart had been joined by a
  # short M3 or M5 wire through the windows of other tree cells' pins
  # (routed run of 9fc415d). A neighbour is a trunk net with a window that
  # meets an offender's. Round 3: the neighbours, with every window open.
  # Round 4: the nets still off M6/M7, their own windows widened, in the
  # groups that its first pass writes to trunk_groups.txt.
  set reroute_file $reports/trunk_reroute.txt
  switch $round {
    1 {
      set route $trunk
      set open $trunk
    }
    2 {
      set offenders [moc_off_layer_nets $block $trunk]
      set offender_windows [moc_pin_windows $block $offenders 0.3]
      set neighbours {}
      foreach net $trunk {
        if {$net in $offenders} continue
        set near 0
        foreach window [moc_pin_windows $block [list $net] 0.3] {
          lassign $window x1 y1 x2 y2
          foreach other $offender_windows {
            lassign $other ox1 oy1 ox2 oy2
            if {$x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2} {
              set near 1
              break
            }
          }
          if {$near} break
        }
        if {$near} {
          lappend neighbours $net
        }
      }
      puts "drt: [llength $offenders] trunk nets off M6/M7 after round 1: [lmap net $offenders {$net getName}]"
      puts "drt: [llength $neighbours] neighbours: [lmap net $neighbours {$net getName}]"
      set stream [open $reroute_file w]
      puts $stream [join [lmap net $neighbours {$net getName}] \n]
      close $stream
      set route $offenders
      set open [lmap net $trunk {expr {$net in $neighbours ? [continue] : $net}}]
      # the neighbours wait for round 3 as special nets without wires or guides
      set neighbour_guides [moc_save_guides $neighbours]
      foreach net $neighbours {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $net setSpecial
        foreach guide [$net getGuides] {
          odb::dbGuide_destroy $guide
        }
      }
      lappend others {*}$neighbours
      lappend guides {*}$neighbour_guides
    }
    3 {
      set stream [open $reroute_file]
      set route [lmap name [split [string trim [read $stream]] \n] {
        expr {$name eq "" ? [continue] : [$block findNet $name]}
      }]
      close $stream
      set open $trunk
    }
    4 {
      set group_file $reports/trunk_groups.txt
      if {$group == 1} {
        set offenders [moc_off_layer_nets $block $trunk]
        puts "drt: [llength $offenders] trunk nets off M6/M7 after round 3: [lmap net $offenders {$net getName}]"
        set groups [moc_window_groups [lmap net $offenders {
          list [$net getName] [moc_pin_windows $block [list $net] $::trunk_reach_last]
        }] [expr {round($::trunk_group_gap * $dbu)}]]
        puts "drt: [llength $groups] groups in round 4, one pass each: [join $groups {; }]"
        set stream [open $group_file w]
        puts $stream [join $groups \n]
        close $stream
      }
      set stream [open $group_file]
      set route [lmap name [lindex [split [string trim [read $stream]] \n] [expr {$group - 1}]] {$block findNet $name}]
      close $stream
      set open $trunk
    }
  }
  if {$round == 1 || [llength $route]} {
    foreach net $route {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if {$round == 4} {
      # the other trunk nets held as fixed shapes, their pins closed; the
      # routed nets' own windows alone open, cut apart where they would touch
      set held [lmap net $trunk {expr {$net in $route ? [continue] : $net}}]
      set held_guides [moc_hold_nets $block $held]
      set windows [moc_trunk_windows $block [list [list $route $::trunk_reach_last]]]
    } else {
      set windows [moc_pin_windows $block $open $::trunk_reach]
    }
    set blockages [moc_block_lower_layers $block $windows]
    puts "drt: trunk round $pass over [llength $route] nets, [llength $blockages] blockages"
    detailed_route -no_pin_access -output_drc $reports/trunk_drc_$pass.rpt -droute_end_iter 64 -verbose 1
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
    if {$round == 4} {
      moc_release_nets $block $held $::env(MOC_TRUNK_IN) $held_guides
    }
  }
  puts "drt: [llength [moc_off_layer_nets $block $trunk]] trunk nets off M6/M7 after round $pass"
  foreach net $trunk {
    $net clearSpecial
  }
  foreach net $others {
    $net clearSpecial
  }
  moc_restore_guides $guides
  write_db $moc_build/6_trunk_$pass.odb
  exit
}
# each pass in a session of its own: a second detailed_route in one
# session routed the first round's nets again, its blockages unseen. Round
# 4 takes a pass for each line of trunk_groups.txt, which its first pass writes.
set passes {1 2 3 4}
set ::env(MOC_TRUNK_IN) $moc_build/5_grt.odb
for {set i 0} {$i < [llength $passes]} {incr i} {
  set pass [lindex $passes $i]
  set ::env(MOC_TRUNK_PASS) $pass
  exec openroad -no_init -no_splash -threads 8 -exit [info script] > $reports/trunk_$pass.log 2>@1
  set ::env(MOC_TRUNK_IN) $moc_build/6_trunk_$pass.odb
  if {$pass eq "4"} {
    set stream [open $reports/trunk_groups.txt]
    set groups [split [string trim [read $stream]] \n]
    close $stream
    for {set group 2} {$group <= [llength $groups]} {incr group} {
      lappend passes 4_$group
    }
  }
}
file copy -force $::env(MOC_TRUNK_IN) $moc_build/6_trunk.odb
unset ::env(MOC_TRUNK_PASS) ::env(MOC_TRUNK_IN)
# the trunk alone, held to the clock-trunk rule; a failure is reported, not fatal here
catch {exec openroad -python -no_init -no_splash scripts/check_rules.py --rule clock_trunk $moc_build/6_trunk.odb} rule
set stream [open $reports/trunk_rule.txt w]
puts $stream $rule
close $stream
moc_read_db $moc_build/6_trunk.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7

# every other net around the routed trunk
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log \
  -droute_end_iter 64 -verbose 1

write_db $moc_build/6_drt.odb
write_def $moc_build/6_drt.def

# router violations left: one "violation type" entry each in the report
set violations 0
if {[file exists $reports/drc.rpt]} {
  set stream [open $reports/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}

# ASAP7's technology LEF has no antenna rules, so the check has nothing to
# measure; it runs to show that.
check_antennas -report_file $reports/antenna.rpt

# clock wiring by layer in the routed database: trunk nets must stay on M6
# and M7, vias and pin access aside
set layers {M1 M2 M3 M4 M5 M6 M7}
set stream [open $reports/clock_layers.csv w]
puts $stream "net,kind,[join $layers ,]"
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set lengths [dict create]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
      }
    }
  }
  set kind [expr {[moc_is_trunk $net] ? "trunk" : "leaf"}]
  set row [lmap layer $layers {expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}}]
  puts $stream "[$net getName],$kind,[join $row ,]"
}
close $stream

# timing on extracted parasitics, one SPEF read for each corner
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $moc_build/6_drt.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $moc_build/6_drt.spef
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/hold.rpt
set stream [open $reports/timing.txt w]
puts $stream "router violations $violations"
puts $stream [join [moc_corner_slacks drt] "\n"]
close $stream
puts "drt: router violations $violations"
puts "drt: [expr {[clock seconds] - $start_time}] s"
# the stage stops on router violations; trunk nets that the route took off
# M6 and M7 go to the ECO stage's repair, which stops the build on any left
if {$violations} {
  error "drt: $violations router violations left, see $reports/drc.rpt"
}
