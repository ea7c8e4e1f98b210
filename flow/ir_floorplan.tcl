# Grid-only static drop at the floorplan stage (Architecture, section 9; DR-13)

source [file join [file dirname [info script]] setup.tcl]
read_db $moc_build/2_floorplan.odb
moc_set_grid_resistance
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set reports $moc_build/reports/floorplan
file mkdir $reports
proc ir {key} {dict get $::geometry ir $key}

# The standard cells are not placed yet, so each stands for its share of release 1.2's
# placed cell power: decap cells one load pitch apart along the rows take the power of
# the cells that stood in their square of the load table. The macros take sign-off's
# figures, the Liberty's on the workload plus the assumed ones of Requirements, 6.
# Powers go straight to the analysis, which reads no library (moc_set_grid_resistance).
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
  }
}

# macros, taps and row ends, alone
check_placement -verbose
set load_master [[ord::get_db] findMaster DECAPx1_ASAP7_75t_L]
set load_pitch [expr {round([ir load_pitch_um] * $dbu)}]
set loads {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  for {set x [expr {[$box xMin] + $load_pitch / 2}]} {$x + [$load_master getWidth] <= [$box xMax]} {incr x $load_pitch} {
    set inst [odb::dbInst_create $block $load_master ir_load_[llength $loads]]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin]
    $inst setPlacementStatus PLACED
    lappend loads $inst
  }
}
global_connect

set table [file join [file dirname [info script]] ir_loads.csv]
set channel [open $table]
set macro_watts [dict create]
set square_watts [dict create]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || $line eq "kind,name,x_um,y_um,watts"} continue
  lassign [split $line ,] kind name x y watts
  switch -- $kind {
    macro {dict set macro_watts $name $watts}
    cells {
      set key [list [expr {int($x * $dbu) / $load_pitch}] [expr {int($y * $dbu) / $load_pitch}]]
      dict set square_watts $key $watts
    }
    default {error "ir_floorplan: unparsed line in $table: $line"}
  }
}
close $channel

set square_loads [dict create]
foreach inst $loads {
  set box [$inst getBBox]
  dict lappend square_loads [list [expr {([$box xMin] + [$box xMax]) / 2 / $load_pitch}] \
    [expr {([$box yMin] + [$box yMax]) / 2 / $load_pitch}]] $inst
}
set load_watts [dict create]
set applied {}
set cell_power 0.0
# A macro that moved onto placed cells pushes them aside: the power of a covered
# square goes evenly to the loads of every square with loads up to three squares
# from it, not to the nearest few rows at the macro's edge.
dict for {key watts} $square_watts {
  if {[dict exists $square_loads $key]} {
    set insts [dict get $square_loads $key]
  } else {
    lassign $key column row
    set insts {}
    for {set reach 3} {![llength $insts]} {incr reach} {
      dict for {other members} $square_loads {
        if {max(abs([lindex $other 0] - $column), abs([lindex $other 1] - $row)) <= $reach} {
          lappend insts {*}$members
        }
      }
    }
  }
  foreach inst $insts {
    set name [$inst getName]
    set before [expr {[dict exists $load_watts $name] ? [dict get $load_watts $name] : 0.0}]
    dict set load_watts $name [expr {$before + $watts / [llength $insts]}]
  }
  set cell_power [expr {$cell_power + $watts}]
}
dict for {name watts} $load_watts {
  psm::set_inst_power [$block findInst $name] [sta::cmd_scene] $watts
  lappend applied "$name\tload\t0\t0\t0\t$watts"
}

set macro_power 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $macro_watts $name]} {
      error "ir_floorplan: macro $name has no power in $table"
    }
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $macro_watts $name]
    lappend applied "$name\tmacro\t0\t0\t0\t[dict get $macro_watts $name]"
    set macro_power [expr {$macro_power + [dict get $macro_watts $name]}]
    dict unset macro_watts $name
  }
}
# with MOC_IR_SPICE set, the loads, layers and macros for scripts/ir_split.py
if {[info exists ::env(MOC_IR_SPICE)]} {
  file mkdir $::env(MOC_IR_SPICE)
  set out [open $::env(MOC_IR_SPICE)/instances.tsv w]
  puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  puts $out [join $applied \n]
  close $out
  set out [open $::env(MOC_IR_SPICE)/ohms.csv w]
  puts $out "layer,ohms"
  foreach layer [$tech getLayers] {
    if {[regexp {^(M|V)[1-9]$} [$layer getName]]} { puts $out "[$layer getName],[$layer getResistance]" }
  }
  close $out
  set out [open $::env(MOC_IR_SPICE)/macros.csv w]
  puts $out "instance,master,x1,y1,x2,y2"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $out [join [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
    }
  }
  close $out
}
if {[dict size $macro_watts]} {
  error "ir_floorplan: $table names macros that the floorplan lacks: [dict keys $macro_watts]"
}

# feeds of moc_feed_points, as sign-off's sources
set supply [ir supply_v]
set report [open $reports/ir.rpt w]
puts $report "Grid-only static drop, corner [ir corner], supply $supply V"
puts $report "Loads: [format %.1f [expr {$cell_power * 1e3}]] mW of standard cells over [llength $loads] points, [format %.1f [expr {$macro_power * 1e3}]] mW of macros"
puts $report ""
puts $report [format "%-5s %7s %12s %10s %8s" rail feeds "worst (mV)" "worst (%)" limit]
set failed {}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set feeds [moc_feed_points $net]
  set source_file $reports/ir_sources_$net.loc
  set channel [open $source_file w]
  foreach feed $feeds {
    lassign $feed x y
    puts $channel [format "%.3f, %.3f, 0.1, %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $channel

  set feed_boxes [moc_feed_pins $net $feeds]
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net \
    -voltage_file $reports/ir_$net.csv -error_file $reports/ir_errors_$net.rpt
  if {[info exists ::env(MOC_IR_SPICE)]} {
    file mkdir $::env(MOC_IR_SPICE)
    catch {write_pg_spice -net $net $::env(MOC_IR_SPICE)/$net.sp}
    set out [open $::env(MOC_IR_SPICE)/feeds_$net.csv w]
    puts $out "x1,y1,x2,y2"
    foreach box $feed_boxes {
      puts $out [join $box ,]
    }
    close $out
  }
  set worst 0.0
  set channel [open $reports/ir_$net.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $channel
  set percent [expr {100.0 * $worst / $supply}]
  set limit [expr {100.0 * [ir limit_fraction]}]
  puts $report [format "%-5s %7d %12.2f %10.2f %7.1f%%" $net [llength $feeds] [expr {1000 * $worst}] $percent $limit]
  if {$percent > $limit} {
    lappend failed $net
  }
}
close $report
puts [exec cat $reports/ir.rpt]
if {[llength $failed]} {
  error "static drop over [expr {100.0 * [ir limit_fraction]}]% of the supply on $failed"
}
