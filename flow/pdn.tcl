# Power grid of the floorplan stage (Architecture, section 9)

proc grid_value {args} {dict get $::geometry power {*}$args}

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 and M6 straps, M8 straps over the M6 ones, M9 straps
# as the block's pins. The M5 offset puts two pairs of straps in each gap
# between the remap banks: with one pair, the rails' far ends there were
# 5 um from a strap and dropped 2.6% at the requirements' powers (routed
# run of 9fc415d). M9 straps every 5.4 um halve the drop along the pins to
# the feeds.
define_pdn_grid -name core -voltage_domains CORE -pins M9
foreach layer [dict get $geometry power rails layers] {
  add_pdn_stripe -grid core -layer $layer -width [grid_value rails width_um] \
    -pitch [grid_value rails pitch_um] -offset 0 -followpins
}
foreach layer {M5 M6 M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width [grid_value $layer width_um] \
    -spacing [grid_value $layer spacing_um] -pitch [grid_value $layer pitch_um] \
    -offset [grid_value $layer offset_um]
}
# One more VSS M5 strap, half a pitch west of the first pair: the die's west edge
# is the farthest point from the VSS bumps, and its flops drew their current 4.4 um
# along the rails to a strap. The M6 straps now reach it, and M6-M8 stacks join them
# to the west M9 pin above it. Own drop check (ir_final.tcl) on a copy of build B3
# of release 1.1 with this strap added by odb: 1.93% VSS without, 1.78% with.
add_pdn_stripe -grid core -layer M5 -width [grid_value M5 width_um] -nets VSS \
  -pitch [grid_value M5 pitch_um] -number_of_straps 1 \
  -offset [expr {[grid_value M5 offset_um] - [grid_value M5 pitch_um] / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $geometry power M8_M9_cut_pitch_um]

# macros: their own M5 straps across the M4 pins, joined to the core's M6 straps
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 [grid_value macro_halo_um]]
add_pdn_stripe -grid macros -layer M5 -width [grid_value macro_M5 width_um] \
  -spacing [grid_value macro_M5 spacing_um] -pitch [grid_value macro_M5 pitch_um] \
  -offset [grid_value macro_M5 offset_um]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# M6 to M8: V6-M7-V7 stacks where each M9 strap crosses an M8 strap of its net. The
# M7 shapes are single tracks two apart, never a reserved track, so no long M7 strap
# takes routing, and the cuts on one track keep the pitch that V6 spacing needs.
proc supply_boxes {net layer} {
  set boxes {}
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# the lower metal of a via shape, a tech via or a generated via array
proc via_bottom_layer {box} {
  set via [$box getTechVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$box getBlockVia]
  }
  [$via getBottomLayer] getName
}

set m7 [$tech findLayer M7]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set period [geometry reserved_m7 period_tracks]
set phase [geometry reserved_m7 phase_tracks]
set stack_tracks {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {($index - $phase) % $period % 2 == 1} {
    lappend stack_tracks $x
  }
  incr index
}
set via_67 [$tech findVia VIA67]
set via_78 [$tech findVia VIA78]
set cut_size [[$tech findLayer V6] getWidth]
set cut_enclosure 0
foreach box [$via_78 getBoxes] {
  if {[$box getTechLayer] eq $m7} {
    set cut_enclosure [expr {([$box getDY] - $cut_size) / 2}]
  }
}
set cut_pitch [dbu [dict get $geometry power stack_cut_pitch_um]]
set stack_tracks_per_crossing [dict get $geometry power stack_tracks]
# The remap banks and the staging pair draw 14 to 17 times the cells' current per area:
# crossings over them, or within a strap pitch of them, take more stack tracks.
set macro_stack_tracks [dict get $geometry power macro_stack_tracks]
set macro_stack_reach [dbu [grid_value M6 pitch_um]]
set stack_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list [dict get $geometry macros remap master] [dict get $geometry macros staging master]]} {
    set box [$inst getBBox]
    lappend stack_macros [list [expr {[$box xMin] - $macro_stack_reach}] [expr {[$box yMin] - $macro_stack_reach}] \
      [expr {[$box xMax] + $macro_stack_reach}] [expr {[$box yMax] + $macro_stack_reach}]]
  }
}
set macro_stack_count 0
set stack_sites {}
set stack_count 0
foreach net {VDD VSS} {
  set wire [lindex [[$block findNet $net] getSWires] 0]
  set m8_boxes [supply_boxes $net M8]
  set m9_boxes [supply_boxes $net M9]
  foreach m6_box [supply_boxes $net M6] {
    lassign $m6_box m6_left bottom m6_right top
    set cuts [expr {($top - $bottom - 2 * $cut_enclosure - $cut_size) / $cut_pitch + 1}]
    set first_cut [expr {($bottom + $top - ($cuts - 1) * $cut_pitch) / 2}]
    foreach m8_box $m8_boxes {
      lassign $m8_box m8_left m8_bottom m8_right m8_top
      if {$m8_bottom > $bottom || $m8_top < $top || $m8_right <= $m6_left || $m8_left >= $m6_right} continue
      set left [expr {max($m6_left, $m8_left)}]
      set right [expr {min($m6_right, $m8_right)}]
      foreach m9_box $m9_boxes {
        lassign $m9_box m9_left m9_bottom m9_right m9_top
        if {$m9_right <= $left || $m9_left >= $right || $m9_top < $top || $m9_bottom > $bottom} continue
        set centre [expr {($m9_left + $m9_right) / 2}]
        set candidates [lmap x $stack_tracks {
          if {$x - $m7_half_width < max($m9_left, $left) || $x + $m7_half_width > min($m9_right, $right)} continue
          list [expr {abs($x - $centre)}] $x
        }]
        set tracks_here $stack_tracks_per_crossing
        set centre_y [expr {($bottom + $top) / 2}]
        foreach macro $stack_macros {
          lassign $macro mx1 my1 mx2 my2
          if {$centre >= $mx1 && $centre <= $mx2 && $centre_y >= $my1 && $centre_y <= $my2} {
            set tracks_here $macro_stack_tracks
          }
        }
        if {$tracks_here > $stack_tracks_per_crossing} {
          incr macro_stack_count
        }
        foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$tracks_here - 1}]] {
          set x [lindex $candidate 1]
          odb::dbSBox_create $wire $m7 [expr {$x - $m7_half_width}] $bottom [expr {$x + $m7_half_width}] $top STRIPE
          for {set cut 0} {$cut < $cuts} {incr cut} {
            set y [expr {$first_cut + $cut * $cut_pitch}]
            odb::dbSBox_create $wire $via_67 $x $y STRIPE
            odb::dbSBox_create $wire $via_78 $x $y STRIPE
          }
          incr stack_count
          lappend stack_sites [list $x [expr {($bottom + $top) / 2}]]
        }
      }
    }
  }
}
puts "M6-M8 stacks: $stack_count, $stack_tracks_per_crossing tracks at each crossing of an M9 pin, $macro_stack_tracks at the $macro_stack_count crossings over and beside the remap and staging macros"

# Feed landings. Half the drop at the worst nodes of release 1.2's grid (and of the
# floorplan's stand-in with the staging pair moved) was taken on M8 and M9 within 10 um
# of a feed, as a rail's current converged on the one M9 strap under its bump. An M9 bar
# at the kit's 2 um width limit now runs through each feed point across the next straps
# of its net on both sides, and the other net's straps stop 1 um clear of it; their
# M8-M9 cuts inside that gap go with them.
set m9 [$tech findLayer M9]
set landing_height [dbu [dict get $geometry power landing height_um]]
set landing_clearance [dbu [dict get $geometry power landing clearance_um]]
set landings 0
set cut_straps 0
foreach net {VDD VSS} {
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set landing_reach [dbu [expr {[dict get $geometry power landing straps_each_side $net] * [grid_value M9 pitch_um] + [grid_value M9 width_um]}]]
  if {[dict get $geometry power landing straps_each_side $net] == 0} continue
  foreach feed [moc_feed_points $net] {
    lassign $feed feed_x feed_y
    set bottom [expr {$feed_y - $landing_height / 2}]
    set top [expr {$feed_y + $landing_height / 2}]
    set left {}
    set right {}
    foreach box [supply_boxes $net M9] {
      lassign $box x1 y1 x2 y2
      if {$y1 <= $bottom && $y2 >= $top && abs(($x1 + $x2) / 2 - $feed_x) <= $landing_reach} {
        set left [expr {$left eq "" ? $x1 : min($left, $x1)}]
        set right [expr {$right eq "" ? $x2 : max($right, $x2)}]
      }
    }
    odb::dbSBox_create [lindex [[$block findNet $net] getSWires] 0] $m9 $left $bottom $right $top STRIPE
    incr landings

    # the other net's straps, as wires and as pins, stop short of the bar
    set gap [list [expr {$left - $landing_clearance}] [expr {$bottom - $landing_clearance}] \
      [expr {$right + $landing_clearance}] [expr {$top + $landing_clearance}]]
    lassign $gap gap_left gap_bottom gap_right gap_top
    foreach wire [[$block findNet $other] getSWires] {
      foreach box [$wire getWires] {
        if {[$box xMax] <= $gap_left || [$box xMin] >= $gap_right || [$box yMax] <= $gap_bottom || [$box yMin] >= $gap_top} continue
        if {[$box isVia]} {
          if {[via_bottom_layer $box] eq "M8"} {
            odb::dbSBox_destroy $box
          }
          continue
        }
        if {[[$box getTechLayer] getName] ne "M9"} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        odb::dbSBox_destroy $box
        if {$y1 < $gap_bottom} {odb::dbSBox_create $wire $m9 $x1 $y1 $x2 $gap_bottom STRIPE}
        if {$y2 > $gap_top} {odb::dbSBox_create $wire $m9 $x1 $gap_top $x2 $y2 STRIPE}
        incr cut_straps
      }
    }
    foreach pin [[$block findBTerm $other] getBPins] {
      set pieces {}
      set touched 0
      foreach box [$pin getBoxes] {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$x2 <= $gap_left || $x1 >= $gap_right || $y2 <= $gap_bottom || $y1 >= $gap_top} {
          lappend pieces [list $x1 $y1 $x2 $y2]
          continue
        }
        set touched 1
        if {$y1 < $gap_bottom} {lappend pieces [list $x1 $y1 $x2 $gap_bottom]}
        if {$y2 > $gap_top} {lappend pieces [list $x1 $gap_top $x2 $y2]}
      }
      if {!$touched} continue
      set port [$pin getBTerm]
      odb::dbBPin_destroy $pin
      foreach piece $pieces {
        set new_pin [odb::dbBPin_create $port]
        odb::dbBox_create $new_pin $m9 {*}$piece
        $new_pin setPlacementStatus FIRM
      }
    }
  }
}
puts "Feed landings: $landings M9 bars, $cut_straps straps of the other net cut"

# M8 landings: an M8 bar under each feed strap across the next M8 straps of its net
# above and below, joined to the strap by M8-M9 cut arrays along its length on the
# crossings' cut grid; the other net's M8 straps stop 1 um clear of it.
set m8 [$tech findLayer M8]
set m8_half [dbu [expr {[dict get $geometry power landing m8_width_um] / 2}]]
set m8_landings 0
set m8_arrays 0
foreach net {VDD VSS} {
  if {[dict get $geometry power landing m8_straps_each_side $net] == 0} continue
  set m8_reach [dbu [expr {[dict get $geometry power landing m8_straps_each_side $net] * [grid_value M8 pitch_um] + [grid_value M8 width_um]}]]
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set wire [lindex [[$block findNet $net] getSWires] 0]
  foreach feed [moc_feed_points $net] {
    lassign $feed feed_x feed_y
    set left [expr {$feed_x - $m8_half}]
    set right [expr {$feed_x + $m8_half}]
    set bottom {}
    set top {}
    foreach box [supply_boxes $net M8] {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right && abs(($y1 + $y2) / 2 - $feed_y) <= $m8_reach} {
        set bottom [expr {$bottom eq "" ? $y1 : min($bottom, $y1)}]
        set top [expr {$top eq "" ? $y2 : max($top, $y2)}]
      }
    }
    if {$bottom eq ""} continue
    odb::dbSBox_create $wire $m8 $left $bottom $right $top STRIPE
    incr m8_landings

    # the other net's M8 straps, with their cuts to M7 and M9 there, stop short of it
    set gap_left [expr {$left - $landing_clearance}]
    set gap_right [expr {$right + $landing_clearance}]
    set gap_bottom [expr {$bottom - $landing_clearance}]
    set gap_top [expr {$top + $landing_clearance}]
    foreach other_wire [[$block findNet $other] getSWires] {
      foreach box [$other_wire getWires] {
        if {[$box xMax] <= $gap_left || [$box xMin] >= $gap_right || [$box yMax] <= $gap_bottom || [$box yMin] >= $gap_top} continue
        if {[$box isVia]} {
          if {[via_bottom_layer $box] in {M7 M8}} {
            odb::dbSBox_destroy $box
          }
          continue
        }
        if {[[$box getTechLayer] getName] ne "M8"} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        odb::dbSBox_destroy $box
        if {$x1 < $gap_left} {odb::dbSBox_create $other_wire $m8 $x1 $y1 $gap_left $y2 STRIPE}
        if {$x2 > $gap_right} {odb::dbSBox_create $other_wire $m8 $gap_right $y1 $x2 $y2 STRIPE}
      }
    }

    # cut arrays on the grid of the crossings' own arrays, where none stands yet
    set arrays {}
    set template {}
    foreach net_wire [[$block findNet $net] getSWires] {
      foreach box [$net_wire getWires] {
        if {![$box isVia] || [$box xMin] >= $right || [$box xMax] <= $left} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq "" || [[$via getBottomLayer] getName] ne "M8"} continue
        lappend arrays [list [$box yMin] [$box yMax]]
        set template [list $via {*}[$box getViaXY] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$template eq ""} continue
    lassign $template via box_x box_y x1 y1 x2 y2
    set params [$via getViaParams]
    set stride [expr {[$params getNumCutRows] * ([$params getYCutSize] + [$params getYCutSpacing])}]
    set array_height [expr {$y2 - $y1}]
    set spacing [$params getYCutSpacing]
    for {set y [expr {$y1 - (($y1 - $bottom) / $stride) * $stride}]} {$y + $array_height <= $top} {incr y $stride} {
      set clear 1
      foreach array $arrays {
        if {$y < [lindex $array 1] + $spacing && $y + $array_height > [lindex $array 0] - $spacing} {
          set clear 0
        }
      }
      if {!$clear} continue
      odb::dbSBox_create $wire $via $box_x [expr {$box_y + $y - $y1}] STRIPE
      lappend arrays [list $y [expr {$y + $array_height}]]
      incr m8_arrays
    }
  }
}
puts "Feed landings on M8: $m8_landings bars, $m8_arrays cut arrays"
