# ECO stage on the routed database: 6_drt.odb in, 6_eco.odb and reports/eco out.
# The finish stage (fill, DEF, GDS, netlists) follows it.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
moc_read_db [expr {[info exists ::env(MOC_ECO_DATABASE)] ? $::env(MOC_ECO_DATABASE) : "$moc_build/6_drt.odb"}]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set reports $moc_build/reports/eco
file mkdir $reports
set start_time [clock seconds]
set block [ord::get_db_block]

# cells that may not be used: the synthesis list
set config [open flow/orfs/config.mk]
# a line that ends in a backslash continues on the next
if {![regexp -line {^\s*(?:override\s+)?(?:export\s+)?DONT_USE_CELLS\s*=\s*(.*)$} [regsub -all {\\\n} [read $config] " "] -> dont_use]} {
  error "eco: no DONT_USE_CELLS in flow/orfs/config.mk"
}
close $config

# Parasitics of the routed database come from a session of its own:
# extract_parasitics drops the router's patches from the database that it
# runs on, and this stage writes its database back.
if {[info exists ::env(MOC_ECO_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(MOC_ECO_EXTRACT)
  exit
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

# Only swaps between the three flavours of a cell are made here: they keep
# the footprint and the pins, so the routed metal stays as it is. Buffers
# inserted on the routed database and routed through the incremental
# global route broke the detailed router (8,655 "pin not visited" errors
# and a connectivity stop on the first routed database), so timing that
# needs buffers goes back to the global-route stage.
set flavours {SL L R}
proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}
proc swap_flavour {inst flavour} {
  lassign [flavour_of [[$inst getMaster] getName]] stem old
  # the synthesis list bars the scan flops (SDF*), which the scan stage
  # swaps in itself; a scan flop may still change flavour
  foreach pattern $::dont_use {
    if {[string match $pattern $stem$flavour] && ![string match SDF* $stem]} {
      return 0
    }
  }
  set master [[ord::get_db] findMaster $stem$flavour]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  incr ::slvt_cells [expr {($flavour eq "SL") - ($old eq "SL")}]
  return 1
}

# the core cell behind a pin that a flavour swap may change: no tree cell,
# clock gate or latch, and a flop only where asked (a launching flop, for hold)
proc swappable_cell {pin {flops 0}} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return NULL
  }
  # by the timer's object: a name with brackets is escaped in the database
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    return NULL
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clock_* $name] || [regexp {^(ICG|DHL|DLL)} $master]} {
    return NULL
  }
  if {!$flops && [regexp {^(SDF|DFF)} $master]} {
    return NULL
  }
  return $inst
}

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
proc faster_cell {pin} {
  set inst [swappable_cell $pin]
  if {$inst eq "NULL"} {
    return 0
  }
  set parts [flavour_of [[$inst getMaster] getName]]
  if {![llength $parts] || [lindex $parts 1] eq "SL"} {
    return 0
  }
  if {[lindex $parts 1] eq "L" && double($::slvt_cells) / $::flavoured_cells >= 0.245} {
    return 0
  }
  swap_flavour $inst [lindex $::flavours [expr {[lsearch $::flavours [lindex $parts 1]] - 1}]]
}
for {set pass 1} {$pass <= 5} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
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
for {set pass 1} {$pass <= 5} {incr pass} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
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

write_db $moc_build/6_eco.odb

# timing after the round, on a fresh extraction of the written database
read_extraction $moc_build/6_eco.odb $reports/after.spef
set summary [concat $summary [timing_summary after]]
set stream [open $reports/timing.txt w]
puts $stream [join $summary "\n"]
puts $stream "cells one flavour faster $swaps_setup, one flavour slower $swaps_hold"
close $stream
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/hold.rpt
puts "eco: [expr {[clock seconds] - $start_time}] s"
