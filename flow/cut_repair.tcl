# V1 cut repair, sourced by the ECO stage in a session of its own: the routed block in, rerouted nets, V1 blockages
# (moc_blockage = cut_repair) and reports/drt/cut_repair.txt out; the reroute reads 6_cut_repair.odb and writes 6_cut_repaired.odb

# The kit's deck wants 23 nm corner to corner between two V1 cuts with an M2
# end-cap (V1.S.2), and the technology LEF gives the router 18 nm. A router
# via diagonally next to a cut of a cell's own pin can break it.
set cut_reach_nm 23

# the wire of a net as its opcodes and data, to find the nets that the
# reroute changed
proc cut_wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}

# Reroute in a session of its own: a second detailed_route in one session
# does not see new blockages. Trunk nets go in a round of their own, as in
# the trunk rounds of the detailed route stage: every other net is held as a
# special net without guides, and M2 to M5 are blocked outside 0.3 um of the
# trunk nets' pins.
if {[info exists ::env(MOC_CUT_REPAIR)]} {
  source [file join [file dirname [info script]] setup.tcl]
  source [file join [file dirname [info script]] backend.tcl]
  source [file join [file dirname [info script]] trunk.tcl]
  moc_read_db $::env(MOC_CUT_REPAIR)
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M6-M7
  set trunk [lmap name $::env(MOC_CUT_REPAIR_TRUNK) {$block findNet $name}]
  set others {}
  set blockages {}
  if {[llength $trunk]} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $trunk} continue
      lappend others $net
    }
    set other_guides [moc_hold_nets $block $others]
    # M2 to M5 blocked outside 0.3 um of the pins. At 0.8 um (07e8e21,
    # bfba19d) the round joined a trunk buffer's output and a tile buffer's
    # input 1.2 um above it by a 1.46 um M3 wire through both windows
    # (clock_trunk_3_6_output, release 1.1 builds), off M6/M7 beyond the 1 um
    # the rule allows; pins beside a supply strap get their wider window in
    # the detailed route stage's fourth trunk round.
    # The windows are cut apart where two would touch, as in the stage's
    # fourth trunk round (moc_trunk_windows).
    set blockages [moc_block_lower_layers $block [moc_trunk_windows $block [list [list $trunk 0.3]]]]
  }
  # the trunk round keeps the access points of the round before, as the
  # trunk rounds of the stage do
  detailed_route {*}[expr {[llength $trunk] ? "-no_pin_access" : ""}] -output_drc $::env(MOC_CUT_REPAIR_DRC) \
    -droute_end_iter 64 -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  # the other nets' wires, which the router drops from special nets, from the database read
  if {[llength $others]} {
    moc_release_nets $block $others $::env(MOC_CUT_REPAIR) $other_guides
  }
  write_db $::env(MOC_CUT_REPAIR_OUT)
  exit
}

set cut_block [ord::get_db_block]
set cut_tech [ord::get_db_tech]
set cut_v1 [$cut_tech findLayer V1]
set cut_reach [expr {round($cut_reach_nm * [$cut_block getDbUnitsPerMicron] / 1000.0)}]
set cut_bin 1000

# pin cuts on V1 of each master, in the master's frame
set cut_masters [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "V1"} {
            dict lappend cut_masters [$master getName] [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
}

# one point of a master's frame in the block, by the instance's orientation
proc cut_place {orient ox oy x y} {
  switch $orient {
    R0 {list [expr {$ox + $x}] [expr {$oy + $y}]}
    R90 {list [expr {$ox - $y}] [expr {$oy + $x}]}
    R180 {list [expr {$ox - $x}] [expr {$oy - $y}]}
    R270 {list [expr {$ox + $y}] [expr {$oy - $x}]}
    MY {list [expr {$ox - $x}] [expr {$oy + $y}]}
    MYR90 {list [expr {$ox - $y}] [expr {$oy - $x}]}
    MX {list [expr {$ox + $x}] [expr {$oy - $y}]}
    MXR90 {list [expr {$ox + $y}] [expr {$oy + $x}]}
  }
}

# Router vias whose V1 cut lies within the reach of a pin's own cut, corner
# to corner (no overlap of the two cuts' projections on either axis). Pin
# cuts are binned by location; each hit is a list of net, instance, master,
# pin, distance in dbu, the via's cut and the pin's cut.
proc cut_hits {block} {
  global cut_masters cut_reach cut_bin
  set bins [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $cut_masters $master] || ![$inst isPlaced]} continue
    set orient [$inst getOrient]
    lassign [$inst getOrigin] ox oy
    foreach cut [dict get $cut_masters $master] {
      lassign $cut pin x1 y1 x2 y2
      lassign [cut_place $orient $ox $oy $x1 $y1] ax ay
      lassign [cut_place $orient $ox $oy $x2 $y2] bx by
      set box [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
      lassign $box x1 y1 x2 y2
      for {set i [expr {($x1 - $cut_reach) / $cut_bin}]} {$i <= ($x2 + $cut_reach) / $cut_bin} {incr i} {
        for {set j [expr {($y1 - $cut_reach) / $cut_bin}]} {$j <= ($y2 + $cut_reach) / $cut_bin} {incr j} {
          dict lappend bins $i,$j [list [$inst getName] $master $pin {*}$box]
        }
      }
    }
  }
  set via_cuts [dict create]
  set hits {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set points [dict create]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        dict set points [$decoder getJunctionId] [list $x $y]
        continue
      }
      if {$opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        lassign [dict get $points [$decoder getJunctionValue]] x y
        continue
      }
      if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        continue
      }
      dict set points [$decoder getJunctionId] [list $x $y]
      set name [$via getName]
      if {![dict exists $via_cuts $name]} {
        dict set via_cuts $name [lmap box [$via getBoxes] {
          expr {[[$box getTechLayer] getName] eq "V1" ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : [continue]}
        }]
      }
      foreach cut [dict get $via_cuts $name] {
        lassign $cut vx1 vy1 vx2 vy2
        set vx1 [expr {$x + $vx1}]
        set vy1 [expr {$y + $vy1}]
        set vx2 [expr {$x + $vx2}]
        set vy2 [expr {$y + $vy2}]
        set key [expr {$vx1 / $cut_bin}],[expr {$vy1 / $cut_bin}]
        if {![dict exists $bins $key]} continue
        foreach pin_cut [dict get $bins $key] {
          lassign $pin_cut inst master pin px1 py1 px2 py2
          set dx [expr {max($px1 - $vx2, $vx1 - $px2)}]
          set dy [expr {max($py1 - $vy2, $vy1 - $py2)}]
          if {$dx > 0 && $dy > 0 && $dx * $dx + $dy * $dy < $cut_reach * $cut_reach} {
            lappend hits [list [$net getName] $inst $master $pin [expr {hypot($dx, $dy)}] \
              [list $vx1 $vy1 $vx2 $vy2] [list $px1 $py1 $px2 $py2]]
          }
        }
      }
    }
  }
  return [lsort -unique $hits]
}

# hits as report lines, in um
proc cut_lines {block label hits} {
  set dbu [$block getDbUnitsPerMicron]
  set um {apply {{dbu box} {join [lmap v $box {format %.3f [expr {$v / double($dbu)}]}] " "}}}
  lmap hit $hits {
    lassign $hit net inst master pin distance via pin_cut
    format "%s net %s inst %s master %s pin %s: via cut (%s), pin cut (%s), %.1f nm apart" $label $net $inst $master $pin \
      [{*}$um $dbu $via] [{*}$um $dbu $pin_cut] [expr {$distance * 1000.0 / $dbu}]
  }
}

# Trunk nets with a wire off M6 and M7 outside 1 um of their own pins, as
# the clock-trunk rule reads them. The detailed route of the other nets can
# still move a trunk wire (clock_tile_63_output took a 1.1 um M3 segment in
# the rebuild of 7b2ca7c); such a net is rerouted in the trunk round too.
proc cut_off_layer_trunk {block} {
  set trunk [lmap net [$block getNets] {
    expr {[$net isSpecial] || [$net getWire] eq "NULL" || ![moc_is_trunk $net] ? [continue] : $net}
  }]
  lmap net [moc_off_layer_nets $block $trunk] {$net getName}
}

set cut_start [clock seconds]
set cut_before [cut_hits $cut_block]
set cut_trunk_off [cut_off_layer_trunk $cut_block]
set cut_nets [lsort -unique [concat [lmap hit $cut_before {lindex $hit 0}] $cut_trunk_off]]
# the check alone, on the database after the ECO's last route: it reroutes
# nothing, and the stage stops on what it finds
set cut_check_only [info exists ::env(MOC_CUT_CHECK)]
if {$cut_check_only} {
  set cut_nets {}
}
set cut_report [cut_lines $cut_block before $cut_before]
lappend cut_report "trunk nets off M6/M7 before: [llength $cut_trunk_off] ([join $cut_trunk_off {, }])"
puts "cut repair: [llength $cut_before] vias before, [llength $cut_trunk_off] trunk nets off M6/M7, on [llength $cut_nets] nets, [expr {[clock seconds] - $cut_start}] s"

set cut_rerouted 0
set cut_after $cut_before
if {[llength $cut_nets]} {
  # the pin's cut bloated by the reach, blocked on V1 up to the hand-off
  foreach hit $cut_before {
    lassign [lindex $hit 6] x1 y1 x2 y2
    set obstruction [odb::dbObstruction_create $cut_block $cut_v1 [expr {$x1 - $cut_reach}] [expr {$y1 - $cut_reach}] \
      [expr {$x2 + $cut_reach}] [expr {$y2 + $cut_reach}]]
    odb::dbStringProperty_create $obstruction moc_blockage cut_repair
  }
  foreach name $cut_nets {
    odb::dbWire_destroy [[$cut_block findNet $name] getWire]
  }
  set cut_scratch $moc_build/6_cut_repair.odb
  set cut_routed $moc_build/6_cut_repaired.odb
  write_db $cut_scratch
  # signal nets first, then trunk nets, each round in a session of its own
  set cut_trunk [lmap name $cut_nets {expr {[moc_is_trunk [$cut_block findNet $name]] ? $name : [continue]}}]
  set cut_signal [lmap name $cut_nets {expr {$name in $cut_trunk ? [continue] : $name}}]
  set cut_rounds {}
  if {[llength $cut_signal]} {
    lappend cut_rounds signal {}
  }
  if {[llength $cut_trunk]} {
    lappend cut_rounds trunk $cut_trunk
  }
  set ::env(MOC_CUT_REPAIR) $cut_scratch
  foreach {round trunk} $cut_rounds {
    set ::env(MOC_CUT_REPAIR_TRUNK) $trunk
    set ::env(MOC_CUT_REPAIR_OUT) $cut_routed
    set ::env(MOC_CUT_REPAIR_DRC) $reports/cut_repair_${round}_drc.rpt
    exec openroad -no_init -no_splash -threads [ord::thread_count] -exit [file join [file dirname [info script]] cut_repair.tcl] \
      > $reports/cut_repair_$round.log 2>@1
    set ::env(MOC_CUT_REPAIR) $cut_routed
  }
  unset ::env(MOC_CUT_REPAIR) ::env(MOC_CUT_REPAIR_TRUNK) ::env(MOC_CUT_REPAIR_OUT) ::env(MOC_CUT_REPAIR_DRC)
  set cut_rerouted [llength $cut_nets]
}

if {[llength $cut_nets]} {
  # the rerouted wires, and any other wire that the route changed, back into this session
  set cut_db [odb::dbDatabase_create]
  odb::read_db $cut_db $cut_routed
  set cut_rerouted_block [[$cut_db getChip] getBlock]
  set cut_changed {}
  foreach net [$cut_block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set source [$cut_rerouted_block findNet [$net getName]]
    if {[cut_wire_data $net] ne [cut_wire_data $source]} {
      moc_copy_wire $net [$source getWire]
      lappend cut_changed [$net getName]
      if {[cut_wire_data $net] ne [cut_wire_data $source]} {
        error "cut repair: the wire of [$net getName] differs from the rerouted one after the copy"
      }
    }
  }
  odb::dbDatabase_destroy $cut_db
  set cut_after [cut_hits $cut_block]
  set cut_trunk_left [cut_off_layer_trunk $cut_block]
  lappend cut_report {*}[cut_lines $cut_block after $cut_after] "after: [llength $cut_after] vias, [llength $cut_trunk_left] trunk nets off M6/M7"
  lappend cut_report "wires taken from the reroute: [llength $cut_changed] ([join $cut_changed {, }])"
  foreach {round trunk} $cut_rounds {
    set stream [open $reports/cut_repair_${round}_drc.rpt]
    lappend cut_report "router violations after the $round round: [regexp -all -line {^\s*violation type:} [read $stream]]"
    close $stream
  }
  # the trunk rule on the rerouted database; a failure is reported, not fatal here
  catch {exec openroad -python -no_init -no_splash scripts/check_rules.py --rule clock_trunk $cut_routed} rule
  lappend cut_report "trunk nets rerouted: [llength $cut_trunk]; [lindex [split $rule \n] 0]"
}
if {![info exists cut_trunk_left]} {
  set cut_trunk_left $cut_trunk_off
}
set cut_line "cut repair: [llength $cut_before] vias next to a pin's own V1 cut and [llength $cut_trunk_off] trunk nets off M6/M7, $cut_rerouted nets rerouted, [llength $cut_after] vias and [llength $cut_trunk_left] trunk nets left"
puts $cut_line
set stream [open $reports/[expr {$cut_check_only ? "cut_check.txt" : "cut_repair.txt"}] w]
puts $stream [join [list $cut_line {*}$cut_report] \n]
close $stream
