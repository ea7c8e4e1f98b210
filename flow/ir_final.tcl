# Static drop of the final layout with the requirements' macro powers (Requirements, 6)
#
# Sign-off adds its macro powers to the macros' Liberty power, and the kit's
# fakeram and fakeregfile views give about 3 to 6 mW each on the workload, so
# its drop is that of 85 mW of macros where the requirements assume 10.8 mW.
# This run takes every standard cell's power from sign-off's own power run
# (power/instances.tsv) and gives each macro the requirements' figure, with
# sign-off's feed points. MOC_IR_MACROS=workload keeps the macros' Liberty
# power instead. MOC_IR_SCALE multiplies every load; twice the load must
# fail, which is the check's bad input (release 1.3's grid holds even the
# workload macro powers, 1.23% and 1.74% on build S1's ECO database).

source [file join [file dirname [info script]] setup.tcl]

read_db $moc_build/6_final.odb
moc_set_grid_resistance
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set reports $moc_build/reports/final
file mkdir $reports
proc ir {key} {dict get $::geometry ir $key}
set dbu [$block getDbUnitsPerMicron]
set macro_source [expr {[info exists ::env(MOC_IR_MACROS)] ? $::env(MOC_IR_MACROS) : "requirements"}]
set load_scale [expr {[info exists ::env(MOC_IR_SCALE)] ? double($::env(MOC_IR_SCALE)) : 1.0}]
set stem [expr {$load_scale == 1.0 ? $macro_source : "${macro_source}_x[format %g $load_scale]"}]
if {$macro_source ni {requirements workload}} {
  error "ir_final: MOC_IR_MACROS must be requirements or workload, not $macro_source"
}

# instance powers
set table build/signoff/moc/power/instances.tsv
if {![file exists $table]} {
  error "ir_final: $table is missing; run the sign-off power check first"
}
set channel [open $table]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "ir_final: unexpected header in $table: $header"
}
set watts [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "ir_final: unparsed line in $table: $line"
  }
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $channel

set cell_power 0.0
set macro_power 0.0
set missing {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists [ir macro_power_mw] $master] && $macro_source eq "requirements"} {
    set power [expr {[dict get [ir macro_power_mw] $master] * 1e-3}]
    set macro_power [expr {$macro_power + $power}]
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    if {[[$inst getMaster] isBlock]} {
      set macro_power [expr {$macro_power + $power}]
    } else {
      set cell_power [expr {$cell_power + $power}]
    }
  } elseif {[[$inst getMaster] isBlock] || [llength [$inst getITerms]] > 2} {
    lappend missing $name
    continue
  } else {
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$power * $load_scale}]
}
if {[llength $missing]} {
  error "ir_final: [llength $missing] instances have no power in $table, e.g. [lrange $missing 0 4]"
}

# feeds of the floorplan stage, as sign-off's sources
set supply [ir supply_v]
set report [open $reports/ir_$stem.txt w]
puts $report "Static drop of 6_final.odb, corner [ir corner], supply $supply V, macros at the $macro_source powers"
puts $report [format "Loads: %.1f mW of standard cells, %.1f mW of macros, each load times %g" [expr {$cell_power * 1e3}] [expr {$macro_power * 1e3}] $load_scale]
puts $report ""
puts $report [format "%-5s %12s %10s %8s" rail "worst (mV)" "worst (%)" limit]
set failed {}
foreach net {VDD VSS} {
  set feeds [moc_read_feed_points $net]
  if {![llength $feeds]} {
    error "ir_final: no feed point for $net"
  }
  moc_feed_pins $net $feeds
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -voltage_file $reports/ir_${stem}_$net.csv
  set worst -1.0
  set channel [open $reports/ir_${stem}_$net.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $channel
  if {$worst < 0} {
    error "ir_final: no node voltage in $reports/ir_${stem}_$net.csv"
  }
  set percent [expr {100.0 * $worst / $supply}]
  set limit [expr {100.0 * [ir limit_fraction]}]
  puts $report [format "%-5s %12.2f %10.2f %7.1f%%" $net [expr {1000 * $worst}] $percent $limit]
  if {$percent > $limit} {
    lappend failed $net
  }
}
puts $report [expr {[llength $failed] ? "IR FAIL: $failed" : "IR PASS"}]
close $report
puts [exec cat $reports/ir_$stem.txt]
if {[llength $failed]} {
  error "static drop over [expr {100.0 * [ir limit_fraction]}]% of the supply on $failed"
}
