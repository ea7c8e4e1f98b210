# ECO edit: release 1.3's ECO-stage database and the cones of eco/cones.tcl in; the edited, placed
# database (MOC_ECO_EDITED), the new chain report and reports/eco out. eco/route.tcl routes it.

source flow/setup.tcl
source flow/backend.tcl
source flow/padding.tcl
source flow/scan.tcl
source flow/trunk.tcl
moc_read_db $::env(MOC_ECO_START)
set eco_build $::env(MOC_ECO_BUILD)
set reports $eco_build/reports/eco
file mkdir $reports
source $reports/cones.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report {}

# global routing of the changed nets, incremental, with the release ECO's settings (flow/eco.tcl)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

# Every placed cell of the start is locked: legalization moves only new cells.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# Nets of the cones: a leaf is the net of its register's pin in the start;
# every other net of the cones is new, named after the patched netlist's net.
set net_map [dict create]
foreach leaf $eco_leaves {
  lassign $leaf name inst pin
  dict set net_map $name [[[$block findInst $inst] findITerm $pin] getNet]
}
set new_nets {}
proc eco_net {name} {
  if {[dict exists $::net_map $name]} {
    return [dict get $::net_map $name]
  }
  set new_name [regsub {^(.*/)?} $name {\1eco14_}]
  if {[$::block findNet $new_name] ne "NULL"} {
    error "eco edit: net $new_name is already in the start"
  }
  set net [odb::dbNet_create $::block $new_name]
  dict set ::net_map $name $net
  lappend ::new_nets $net
  return $net
}

# the cones' gates, named after the patched netlist's gates
set new_cells {}
foreach gate $eco_gates {
  lassign $gate name master pins
  set new_name [regsub {^(.*/)?} $name {\1eco14_}]
  set inst [odb::dbInst_create $block [$db findMaster $master] $new_name]
  if {$inst eq "NULL"} {
    error "eco edit: could not create $new_name ($master)"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend new_cells $inst
}

# the new registers, as the scan flops that the floorplan stage swaps in
set new_regs {}
foreach reg $eco_new_regs {
  lassign $reg name master pins
  set twin [moc_scan_twin [$db findMaster $master]]
  if {$twin eq "NULL"} {
    error "eco edit: no scan twin of $master"
  }
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    if {$pin eq "CLK"} continue
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend new_regs $inst
  lappend new_cells $inst
}

# the changed registers' data pins onto the new cones
set old_nets {}
foreach reg $eco_changed_regs {
  lassign $reg name pin net
  set iterm [[$block findInst $name] findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [eco_net $net]
}
lappend report "eco edit: [llength $eco_gates] gates and [llength $new_regs] registers added, [llength $eco_changed_regs] registers' data pins moved to the new cones, [llength $new_nets] new nets"

# Gates that drive nothing any more, from the old data nets back: removed,
# with their nets; registers, clock cells and macros are never removed.
set removed {}
set stack [lsort -unique $old_nets]
while {[llength $stack]} {
  set net [$block findNet [lindex $stack end]]
  set stack [lrange $stack 0 end-1]
  if {$net eq "NULL"} continue
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads]} continue
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  foreach driver $drivers {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} continue
    # every output of the gate must be unloaded
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $iterm ne $driver} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            set busy 1
          }
        }
      }
    }
    if {$busy} continue
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]}
    }]
    lappend removed [list [$inst getName] [$master getName] {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
    lappend stack {*}$inputs
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
lappend report "eco edit: [llength $removed] gates removed, left without a load: [join [lmap r $removed {lindex $r 0}] { }]"

# A free-running leaf of the core clock for the new registers (Design
# review, DR-25): a leaf net of register clock pins, one of them moc_rx's,
# none at a port, whose drivers up to the clock port are buffers, no clock
# gate, within the tree builder's limits of 24 sinks and 12 fF of pin load in
# 32 um of half perimeter (flow/cts.tcl).
set leaf_sinks 24
set leaf_load 12.0
set leaf_span 32.0
proc leaf_is_free {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
# A register at a port: its data pin is reached from an input port, or its
# output reaches an output port, through buffers and inverters alone; the
# sign-off clock check judges these registers' clock arrivals, so the new
# registers keep off their leaves (Architecture, 15)
proc through_buffers {net direction depth} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
    if {$direction eq "back" && [$iterm isOutputSignal]} {
      set next [[[$iterm getInst] findITerm A] getNet]
    } elseif {$direction eq "forward" && [$iterm isInputSignal]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    } else {
      continue
    }
    if {$next ne "NULL" && [through_buffers $next $direction [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}
proc at_port {inst} {
  set d [$inst findITerm D]
  if {$d ne "NULL" && [$d getNet] ne "NULL" && [through_buffers [$d getNet] back 6]} {
    return 1
  }
  foreach pin {Q QN} {
    set q [$inst findITerm $pin]
    if {$q ne "NULL" && [$q getNet] ne "NULL" && [through_buffers [$q getNet] forward 6]} {
      return 1
    }
  }
  return 0
}
proc pin_cap {iterm} {
  set master [[$iterm getInst] getMaster]
  get_property [lindex [get_lib_pins */[$master getName]/[[$iterm getMTerm] getName]] 0] capacitance
}
# the new registers go beside the start cells that the new cells connect to
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set reg_points {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $start_cells [$other_inst getName]] && [$other_inst isPlaced]} {
        lappend reg_points [cell_centre $other_inst]
      }
    }
  }
}
set target_x [expr {[tcl::mathop::+ {*}[lmap p $reg_points {lindex $p 0}]] / [llength $reg_points]}]
set target_y [expr {[tcl::mathop::+ {*}[lmap p $reg_points {lindex $p 1}]] / [llength $reg_points]}]
set clk_cap [pin_cap [[lindex $new_regs 0] findITerm CLK]]
set best ""
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $sinks]} continue
  set registers_only 1
  set in_rx 0
  set at_port 0
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      set registers_only 0
      break
    }
    if {[string match u_rx/* [$inst getName]]} {
      set in_rx 1
    }
    if {[at_port $inst]} {
      set at_port 1
    }
  }
  if {!$registers_only || !$in_rx} continue
  if {$at_port} {
    lappend candidates "leaf [$net getName]: clocks a register at a port, left out"
    continue
  }
  if {![leaf_is_free $net]} continue
  set count [expr {[llength $sinks] + [llength $new_regs]}]
  set load [expr {[tcl::mathop::+ {*}[lmap iterm $sinks {pin_cap $iterm}]] + [llength $new_regs] * $clk_cap}]
  # the new registers between the leaf's sinks and the cells that they
  # connect to, as far towards those cells as the span allows
  set xs [lmap iterm $sinks {lindex [cell_centre [$iterm getInst]] 0}]
  set ys [lmap iterm $sinks {lindex [cell_centre [$iterm getInst]] 1}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set fits 0
  foreach fraction {0.5 0.375 0.25 0.125 0} {
    set px [expr {round($cx + $fraction * ($target_x - $cx))}]
    set py [expr {round($cy + $fraction * ($target_y - $cy))}]
    set span [expr {([tcl::mathfunc::max $px {*}$xs] - [tcl::mathfunc::min $px {*}$xs] \
      + [tcl::mathfunc::max $py {*}$ys] - [tcl::mathfunc::min $py {*}$ys]) / double($dbu)}]
    if {$count <= $leaf_sinks && $load <= $leaf_load && $span <= $leaf_span} {
      set fits 1
      break
    }
  }
  set distance [expr {hypot($px - $target_x, $py - $target_y) / $dbu}]
  lappend candidates [format "leaf %s: %d sinks with the new registers, %.2f fF, %.1f um half perimeter with them at (%.1f, %.1f), %.1f um from the cells they connect to, %s" \
    [$net getName] $count $load $span [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] $distance [expr {$fits ? "within the limits" : "over a limit"}]]
  if {$fits && ($best eq "" || $distance < [lindex $best 1])} {
    set best [list $net $distance $px $py]
  }
}
puts [join $candidates \n]
if {$best eq ""} {
  error "eco edit: no free-running leaf of moc_rx takes [llength $new_regs] more sinks within the limits"
}
lassign $best leaf distance reg_x reg_y
foreach inst $new_regs {
  [$inst findITerm CLK] connect $leaf
}
lappend report {*}$candidates "eco edit: new registers on [$leaf getName]"

# Positions: the new registers where their leaf was chosen, every other new
# cell at the mean of the cells it connects to, in passes, since some
# connect only to new cells.
set positions [dict create]
foreach inst $new_regs {
  dict set positions [$inst getName] [list $reg_x $reg_y]
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    if {$inst in $new_regs} continue
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $positions [$other_inst getName]]} {
          lappend points [dict get $positions [$other_inst getName]]
        } elseif {[dict exists $start_cells [$other_inst getName]] && [$other_inst isPlaced]} {
          lappend points [cell_centre $other_inst]
        }
      }
    }
    if {[llength $points]} {
      dict set positions [$inst getName] [list [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]))}] \
        [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points]))}]]
    }
  }
}

# Scan: the new registers join the chain of the nearest register of moc_rx
# in its chain report, behind it, where they stand (Architecture, 15).
set chains_in $::env(MOC_ECO_CHAINS)
set stream [open $chains_in]
set header [gets $stream]
set rows {}
while {[gets $stream line] >= 0} {
  if {$line ne ""} {
    lappend rows [split $line ,]
  }
}
close $stream
set chain_last [dict create]
foreach row $rows {
  lassign $row chain position
  if {![dict exists $chain_last $chain] || $position > [dict get $chain_last $chain]} {
    dict set chain_last $chain $position
  }
}
lassign [dict get $positions [[lindex $new_regs 0] getName]] reg_x reg_y
set nearest ""
foreach row $rows {
  lassign $row chain position name
  if {![string match u_rx/* $name] || $position == [dict get $chain_last $chain]} continue
  lassign [cell_centre [$block findInst $name]] x y
  set distance [expr {hypot($x - $reg_x, $y - $reg_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $chain $position $name]
  }
}
lassign $nearest distance chain position before_name
set after_name ""
foreach row $rows {
  if {[lindex $row 0] == $chain && [lindex $row 1] == $position + 1} {
    set after_name [lindex $row 2]
  }
}
set after [$block findInst $after_name]
set after_si [$after findITerm SI]
set si_net [$after_si getNet]
set se_net [[$after findITerm SE] getNet]
$after_si disconnect
foreach inst $new_regs {
  [$inst findITerm SI] connect $si_net
  [$inst findITerm SE] connect $se_net
  set si_net [[$inst findITerm QN] getNet]
}
$after_si connect $si_net
set new_rows {}
foreach row $rows {
  lassign $row row_chain row_position name master
  if {$row_chain == $chain && $row_position > $position} {
    incr row_position [llength $new_regs]
  }
  lappend new_rows [list $row_chain $row_position $name $master]
  if {$row_chain == $chain && $row_position == $position} {
    set k 0
    foreach inst $new_regs {
      lappend new_rows [list $chain [expr {$position + [incr k]}] [$inst getName] [[$inst getMaster] getName]]
    }
  }
}
file mkdir $eco_build/reports/cts
set stream [open $eco_build/reports/cts/scan_chains.csv w]
puts $stream $header
foreach row $new_rows {
  puts $stream [join $row ,]
}
close $stream
lappend report [format "eco edit: new registers in chain %d behind %s (position %d, %.1f um away), before %s; chain length %d" \
  $chain $before_name $position [expr {$distance / $dbu}] $after_name [expr {[dict get $chain_last $chain] + 1 + [llength $new_regs]}]]

# placement: start cells locked, new cells legalized from their positions
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_cells {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
moc_apply_padding
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 3] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose -report_file_name $reports/check_placement.json
global_connect

# start cells must not have moved; the new cells' displacement from their positions
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco edit: [llength $moved] start cells moved: [lrange $moved 0 9]"
}
set displacement 0
foreach inst $new_cells {
  lassign [dict get $positions [$inst getName]] x y
  lassign [cell_centre $inst] cx cy
  set displacement [expr {max($displacement, (abs($cx - $x) + abs($cy - $y)) / double($dbu))}]
}
lappend report [format "eco edit: %d new cells placed, largest move from the start position %.1f um; no start cell moved" [llength $new_cells] $displacement]

# Nets to route: every net on a new cell, the old data nets that lost a
# load, and the scan and clock nets that gained one. Only their wires go.
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict set touched [[$after_si getNet] getName] [$after_si getNet]
set trunk_touched [lmap net [dict values $touched] {expr {[moc_is_trunk $net] ? [$net getName] : [continue]}}]
if {[llength $trunk_touched]} {
  error "eco edit: trunk nets among the nets to route: $trunk_touched"
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_edit.rpt
set stream [open $reports/nets_to_route.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
lappend report "eco edit: [dict size $touched] nets to route ($reports/nets_to_route.txt)"

set stream [open $reports/removed.txt w]
foreach entry $removed {
  puts $stream [join $entry " "]
}
close $stream
set stream [open $reports/added.txt w]
foreach inst $new_cells {
  puts $stream "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $stream
set stream [open $reports/edit.txt w]
puts $stream [join $report \n]
close $stream
puts [join $report \n]
write_db $::env(MOC_ECO_EDITED)
