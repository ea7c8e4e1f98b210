# ECO stage on the routed database: 6_drt.odb in, 6_eco.odb (6_eco_placed.odb before its route) and reports/eco out.
# The finish stage (fill, DEF, GDS, netlists) follows it.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] trunk.tcl]
source [file join [file dirname [info script]] eco_swaps.tcl]
moc_read_db [expr {[info exists ::env(MOC_ECO_DATABASE)] ? $::env(MOC_ECO_DATABASE) : "$moc_build/6_drt.odb"}]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set reports $moc_build/reports/eco
file mkdir $reports
set start_time [clock seconds]
set block [ord::get_db_block]

# Parasitics of the routed database come from a session of its own:
# extract_parasitics drops the router's patches from the database that it
# runs on, and this stage writes its database back.
if {[info exists ::env(MOC_ECO_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(MOC_ECO_EXTRACT)
  exit
}
# Repairs on the routed database, in a session of its own that writes it
# back: router vias next to a pin's own V1 cut, and trunk nets that a route
# took off M6 and M7 (flow/cut_repair.tcl).
if {[info exists ::env(MOC_ECO_REPAIR)]} {
  source [file join [file dirname [info script]] cut_repair.tcl]
  if {![info exists ::env(MOC_CUT_CHECK)]} {
    write_db $moc_build/6_eco.odb
  }
  exit
}
# The detailed route of the patched database also runs in a session of its
# own, so that a route stopped by DRT-1231 can start again from the same
# database with more nets taken up.
if {[info exists ::env(MOC_ECO_ROUTE)]} {
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M6-M7
  set stream [open $::env(MOC_ECO_UNROUTE)]
  set names [split [string trim [read $stream]] \n]
  close $stream
  foreach name $names {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $names] nets without wires before the route"

  # trunk wiring before and after, shape by shape
  proc trunk_shapes {nets} {
    set shapes [dict create]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net $nets {
      set list {}
      if {[$net getWire] ne "NULL"} {
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
          while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
            lappend list [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
      dict set shapes [$net getName] [lsort $list]
    }
    return $shapes
  }
  set trunk [lmap net [$block getNets] {expr {[moc_is_trunk $net] ? $net : [continue]}}]
  set trunk_before [trunk_shapes $trunk]

  detailed_route -output_drc $::env(MOC_ECO_DRC) -output_maze $reports/maze.log \
    -droute_end_iter 64 -verbose 1

  set trunk_after [trunk_shapes $trunk]
  set rewired [lmap net $trunk {
    expr {[dict get $trunk_before [$net getName]] eq [dict get $trunk_after [$net getName]] ? [continue] : [$net getName]}
  }]
  puts "eco: [llength $rewired] of [llength $trunk] trunk nets rewired by the route: $rewired"
  write_db $::env(MOC_ECO_ROUTE)
  exit
}

# A detailed route of a database in a session of its own, written to another.
# DRT-1231 names a pin without access point, often on a net that was not
# touched: its wires are taken up too and the route starts again. Returns the
# route's line on the trunk nets that it rewired.
proc route_session {database out drc label} {
  set unroute $::reports/unroute_$label.txt
  set unrouted {}
  for {set attempt 1} {1} {incr attempt} {
    set stream [open $unroute w]
    puts $stream [join $unrouted \n]
    close $stream
    set ::env(MOC_ECO_ROUTE) $out
    set ::env(MOC_ECO_UNROUTE) $unroute
    set ::env(MOC_ECO_DATABASE) $database
    set ::env(MOC_ECO_DRC) $drc
    set log $::reports/${label}_$attempt.log
    set failed [catch {exec openroad -no_init -no_splash -threads $::moc_threads -exit [info script] < /dev/null > $log 2>@1}]
    unset ::env(MOC_ECO_ROUTE) ::env(MOC_ECO_UNROUTE) ::env(MOC_ECO_DATABASE) ::env(MOC_ECO_DRC)
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+)} $text]
    if {![llength $pins] || $attempt == 4} {
      error "eco: detailed route failed, see $log"
    }
    set block [ord::get_db_block]
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend unrouted [[$iterm getNet] getName]
      }
    }
    puts "eco: $label $attempt stopped on DRT-1231, nets taken up: [lsort -unique $unrouted]"
  }
  if {![regexp {eco: (\d+) of \d+ trunk nets rewired[^\n]*} $text line]} {
    error "eco: no line on the rewired trunk nets in $log"
  }
  return $line
}
# router violations in a report of the router: one "violation type" entry each
proc router_violations {drc} {
  if {![file exists $drc]} {
    error "eco: no router report $drc"
  }
  set stream [open $drc]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

proc read_extraction {database spef} {
  set ::env(MOC_ECO_EXTRACT) $spef
  set ::env(MOC_ECO_DATABASE) $database
  exec openroad -no_init -no_splash -threads $::moc_threads -exit [info script] > $spef.log 2>@1
  unset ::env(MOC_ECO_EXTRACT) ::env(MOC_ECO_DATABASE)
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}
read_extraction $moc_build/6_drt.odb $reports/before.spef
proc timing_summary {label} {
  set lines [lmap line [moc_corner_slacks "eco: $label"] {string cat "$label " $line}]
  set violations "$label slew violations [sta::max_slew_violation_count] capacitance violations [sta::max_capacitance_violation_count]"
  puts "eco: $violations"
  lappend lines $violations
  return $lines
}
set summary [timing_summary before]

# Flavour swaps first: they keep the footprint and the pins, so the routed
# metal stays as it is. Hold misses that they leave get buffers below.
# The swaps and the synthesis list they keep to are in flow/eco_swaps.tcl.

# cells with a flavour, and those in SLVT, counted once and kept up by
# swap_flavour
set flavoured_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set parts [flavour_of [[$inst getMaster] getName]]
  if {[llength $parts]} {
    incr flavoured_cells
    incr slvt_cells [expr {[lindex $parts 1] eq "SL"}]
  }
}
set swaps_setup 0
set swaps_hold 0

# setup: cells on failing paths one flavour faster, while the SLVT share
# stays within its limit
# Swaps go on to 10 ps of setup slack: sign-off's extraction and timer read a
# few ps apart from the flow's (-0.1 ps left at 0 in the rebuild of 7b2ca7c),
# and release 1.2 keeps sign-off's setup at or above release 1.1's +7.6 ps,
# which a 5 ps target gave there.
set setup_margin 10
for {set pass 1} {$pass <= 8} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin]
  if {![llength $paths]} break
  # the paths' pins are read before any swap, which leaves the paths stale
  set outputs {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend outputs [get_full_name $pin]
      }
    }
  }
  set changed 0
  foreach name [lsort -unique $outputs] {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      incr changed [faster_cell $pin]
    }
  }
  incr swaps_setup $changed
  puts "eco: setup pass $pass, [llength $paths] failing endpoints, $changed cells one flavour faster"
  if {!$changed} break
}

# Hold: the cell that drives a failing endpoint, or one up to three cells
# before it, the launching flop included, one flavour slower where setup
# through it keeps 30 ps. Short hold paths often hold only RVT gates, so the
# flop's slower clock-to-output is the one delay left to add. The timer's
# path points crashed on hold paths here, so the netlist is walked instead.
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}
proc slower_driver {pin depth} {
  set driver [driver_of $pin]
  if {$driver eq ""} {
    return 0
  }
  set inst [swappable_cell $driver 1]
  if {$inst eq "NULL"} {
    return 0
  }
  set parts [flavour_of [[$inst getMaster] getName]]
  set setup [get_property $driver slack_max]
  # a slower flop also needs more setup time at its own inputs
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      set input_setup [get_property $input slack_max]
      if {$input_setup ne "INF" && $input_setup < $setup} {
        set setup $input_setup
      }
    }
  }
  if {[llength $parts] && [lindex $parts 1] ne "R" && $setup ne "INF" && $setup >= 30} {
    set slower [lindex $::flavours [expr {[lsearch $::flavours [lindex $parts 1]] + 1}]]
    if {[swap_flavour $inst $slower]} {
      return 1
    }
  }
  if {$depth == 0 || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    return 0
  }
  # on along the input with the least hold slack, the failing path's
  set worst ""
  set worst_slack INF
  foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
    set slack [get_property $input slack_min]
    if {$slack ne "INF" && ($worst_slack eq "INF" || $slack < $worst_slack)} {
      set worst $input
      set worst_slack $slack
    }
  }
  if {$worst eq ""} {
    return 0
  }
  return [slower_driver $worst [expr {$depth - 1}]]
}
# Drivers of slew misses one flavour faster, which keeps their footprint and
# their wires. On release 1.2's builds one OR input of the ring's record
# register was left at 321.1 ps against 320 after the route, 100 um from its
# BUFx12f_R driver, and repair_design in the round below did not take it
# under the limit.
for {set pass 1} {$pass <= 2} {incr pass} {
  with_output_to_variable slew_report {report_check_types -max_slew -violators}
  set changed 0
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $slew_report] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [driver_of $pin]
    if {$driver ne ""} {
      incr changed [faster_cell $driver]
    }
  }
  incr swaps_setup $changed
  puts "eco: slew pass $pass, [sta::max_slew_violation_count] slew misses, $changed drivers one flavour faster"
  if {!$changed} break
}

# Buffers that still drive a slew miss after the flavour swaps, one size up
# in the same flavour. Build A of c87d198 left two record-head select nets
# (BUFx12f_L into 128 pins and 52 to 60 fF of wire, 320 to 330 ps at the far
# pins) and a repair wire buffer (HB1xp67_R into 77 um of wire, 389 ps) over
# the 320 ps limit, which no flavour swap mends and the repair round below,
# on estimated parasitics, did not see. A select buffer stays the one level
# of its net (DR-30). A resized cell is left unlocked in the round below, so
# that legalization finds it a site, and its nets are routed again.
set buffer_sizes {BUFx2 BUFx4f BUFx3 BUFx4f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx10 BUFx8 BUFx10
  BUFx10 BUFx12f BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24 HB1xp67 BUFx4f HB2xp67 BUFx4f HB3xp67 BUFx4f HB4xp67 BUFx4f}
set resized [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  with_output_to_variable slew_report {report_check_types -max_slew -violators}
  set changed 0
  set this_pass {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $slew_report] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [driver_of $pin]
    if {$driver eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    # one size a pass, however many of its pins miss
    if {[$inst getName] in $this_pass} continue
    lappend this_pass [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clock_* [$inst getName]] || [string match spare_* [$inst getName]] ||
        ![regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} $master -> size flavour] || ![dict exists $buffer_sizes $size]} continue
    set bigger [[ord::get_db] findMaster [dict get $buffer_sizes $size]_ASAP7_75t_$flavour]
    if {$bigger eq "NULL"} continue
    if {![dict exists $resized [$inst getName]]} {
      dict set resized [$inst getName] $master
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $bigger
    $inst setDoNotTouch $kept
    incr changed
  }
  puts "eco: buffer size pass $pass, [sta::max_slew_violation_count] slew misses, $changed buffers one size up"
  if {!$changed} break
}
dict for {name master} $resized {
  puts "eco: resized [regsub -all {\\} $name {}] from $master to [[[$block findInst $name] getMaster] getName]"
}

# Hold target at FF: 6 ps that the cluster's flat timing reads worse than
# the block alone (the asap7 notes of signoff's closing help give 4 to 6 ps),
# and 3 ps for the reroute of the nets that hold buffers split. Swaps go
# first; buffers take only what they leave under the target.
set hold_target 9
for {set pass 1} {$pass <= 5} {incr pass} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target]
  if {![llength $paths]} break
  set endpoints [lmap path $paths {get_full_name [get_property $path endpoint]}]
  set changed 0
  foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {$pin ne ""} {
      incr changed [slower_driver $pin 3]
    }
  }
  incr swaps_hold $changed
  puts "eco: hold pass $pass, [llength $paths] failing endpoints, $changed cells one flavour slower"
  if {!$changed} break
}

# Hold buffers on what the swaps left under the target at FF. repair_timing
# sizes them against both corners on the extracted parasitics and keeps setup.
set hold_misses [llength [find_timing_paths -path_delay min -corner ff -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target]]
puts "eco: $hold_misses endpoints under the hold target of $hold_target ps at FF after the swaps"
# slew and capacitance misses on the routed parasitics are repaired in the
# same round: a repeater of the ring's read path was left at 347 ps against
# 320 at SS by the clean rebuild of release 1.0, and the stage went on
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold_buffers 0
set repair_buffers 0
if {$hold_misses || $electrical || [dict size $resized]} {
  set_dont_use $dont_use
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.20

  # Every placed cell is locked, so that the legalization inside the repair
  # and the one after it move only the new cells.
  set cells [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    # a buffer resized above keeps its old master here, so that its nets are routed again
    if {[dict exists $resized [$inst getName]]} {
      dict set cells [$inst getName] [list [dict get $resized [$inst getName]] {*}[$inst getLocation]]
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set instances_before [llength [$block getInsts]]
  moc_apply_padding
  moc_hold_spares 1
  global_route -start_incremental
  if {$electrical} {
    repair_design -slew_margin 20 -cap_margin 20
    set repair_buffers [expr {[llength [$block getInsts]] - $instances_before}]
    puts "eco: $electrical slew and capacitance misses, $repair_buffers cells added by repair_design"
  }
  if {$hold_misses} {
    repair_timing -hold -hold_margin $hold_target -max_passes 5
  }
  detailed_placement
  moc_hold_spares 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $reports/check_placement.json
  global_connect

  # wires of every net on a new, moved or resized cell are taken up
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    if {![dict exists $cells $name]} {
      incr hold_buffers
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set hold_buffers [expr {$hold_buffers - $repair_buffers}]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $hold_buffers hold buffers, $repair_buffers repair cells, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  write_db $moc_build/6_eco_placed.odb

  set rewired_line [route_session $moc_build/6_eco_placed.odb $moc_build/6_eco.odb $reports/drc.rpt route]
  puts $rewired_line
  set router_violations [router_violations $reports/drc.rpt]
  if {$router_violations} {
    error "eco: $router_violations router violations after the route of the round, see $reports/drc.rpt"
  }
} else {
  write_db $moc_build/6_eco.odb
}

# cut repair and trunk nets off M6/M7, each reroute in a session of its own
set ::env(MOC_ECO_REPAIR) 1
set ::env(MOC_ECO_DATABASE) $moc_build/6_eco.odb
exec openroad -no_init -no_splash -threads $moc_threads -exit [info script] < /dev/null > $reports/repair.log 2>@1
unset ::env(MOC_ECO_REPAIR) ::env(MOC_ECO_DATABASE)
set stream [open $reports/cut_repair.txt]
set repair_line [lindex [split [read $stream] \n] 0]
close $stream
puts "eco: [regsub {^cut repair: } $repair_line {}]"

# The router's own check of the merged result: the repair's rounds held the
# other nets as special wires, against which the router does not check
# every rule (two corner-spacing markers in the clean rebuild of release
# 1.0, one more marker in its own report). A route of the whole database
# changes only what the router finds wrong; the stage stops on any marker
# that it leaves, and on any via or trunk net that the repair's check then
# finds again.
set final_line [route_session $moc_build/6_eco.odb $moc_build/6_eco.odb $reports/drc_final.rpt final]
puts $final_line
set final_violations [router_violations $reports/drc_final.rpt]
set ::env(MOC_ECO_REPAIR) 1
set ::env(MOC_CUT_CHECK) 1
set ::env(MOC_ECO_DATABASE) $moc_build/6_eco.odb
exec openroad -no_init -no_splash -threads $moc_threads -exit [info script] < /dev/null > $reports/cut_check.log 2>@1
unset ::env(MOC_ECO_REPAIR) ::env(MOC_CUT_CHECK) ::env(MOC_ECO_DATABASE)
set stream [open $reports/cut_check.txt]
set check_line [lindex [split [read $stream] \n] 0]
close $stream
if {![regexp {^cut repair: (\d+) vias next to a pin's own V1 cut and (\d+) trunk nets off M6/M7} $check_line -> final_vias final_trunk_off]} {
  error "eco: unread line in $reports/cut_check.txt: $check_line"
}
puts "eco: after the final route: router violations $final_violations, vias next to a pin's own V1 cut $final_vias, trunk nets off M6/M7 $final_trunk_off"

# timing after the round, on a fresh extraction of the written database
read_extraction $moc_build/6_eco.odb $reports/after.spef
set summary [concat $summary [timing_summary after]]
set stream [open $reports/timing.txt w]
puts $stream [join $summary "\n"]
puts $stream "cells one flavour faster $swaps_setup, one flavour slower $swaps_hold"
puts $stream "buffers one size up for slew [dict size $resized]"
puts $stream "hold buffers $hold_buffers, repair cells $repair_buffers"
puts $stream "repair: [regsub {^cut repair: } $repair_line {}]"
if {[info exists rewired_line]} {
  puts $stream "route of the round: [regsub {^eco: } $rewired_line {}]"
}
puts $stream "final route: [regsub {^eco: } $final_line {}]"
puts $stream "after the final route: router violations $final_violations, vias next to a pin's own V1 cut $final_vias, trunk nets off M6/M7 $final_trunk_off"
close $stream
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/hold.rpt

# The three rules on the written database. Its routing blockages stay until
# the finish stage takes them out, so the hand-off form of the check is run
# on the final database.
set rules_failed [catch {exec openroad -python -no_init -no_splash scripts/check_rules.py $moc_build/6_eco.odb 2>@1} rules]
set stream [open $reports/rules.txt w]
puts $stream $rules
close $stream
puts "eco: [expr {[clock seconds] - $start_time}] s"
if {$rules_failed} {
  error "eco: rules fail on 6_eco.odb, see $reports/rules.txt"
}
# what the stage leaves stops the build
set left {}
if {$final_violations} {
  lappend left "$final_violations router violations ($reports/drc_final.rpt)"
}
if {$final_vias || $final_trunk_off} {
  lappend left "$final_vias vias next to a pin's own V1 cut and $final_trunk_off trunk nets off M6/M7 ($reports/cut_check.txt)"
}
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
if {$slews || $caps} {
  lappend left "$slews slew and $caps capacitance violations ($reports/timing.txt)"
}
if {[llength $left]} {
  error "eco: left on 6_eco.odb: [join $left {; }]"
}
