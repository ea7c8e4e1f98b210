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
        foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$stack_tracks_per_crossing - 1}]] {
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
puts "M6-M8 stacks: $stack_count, $stack_tracks_per_crossing tracks at each crossing of an M9 pin"
