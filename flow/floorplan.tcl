# Floorplan stage: 1_synth.v in, 2_floorplan.odb and reports/floorplan out

source [file join [file dirname [info script]] setup.tcl]
moc_read_netlist $moc_build/1_synth.v
set reports $moc_build/reports/floorplan
file mkdir $reports
set start_time [clock seconds]

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {microns} {expr {round($microns * $::dbu)}}
proc um {units} {expr {$units / double($::dbu)}}
proc snap_down {units step} {expr {($units / $step) * $step}}
proc snap_up {units step} {expr {(($units + $step - 1) / $step) * $step}}
proc geometry {args} {dict get $::geometry {*}$args}

# outline: an L, the north-east quarter left out
set height_step [dbu [geometry outline height_step_um]]
set height [expr {round([geometry outline height_um] * $dbu / $height_step) * $height_step}]
set width [expr {[geometry outline width_per_height] * $height}]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
set margin [dbu [geometry outline core_margin_um]]
set die_points [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height]
set core_points [list $margin $margin [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$half_height - $margin}] \
  [expr {$half_width - $margin}] [expr {$half_height - $margin}] \
  [expr {$half_width - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [lmap point $die_points {um $point}] \
  -core_area [lmap point $core_points {um $point}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$width - $margin}]
set core_top [expr {$height - $margin}]
set core_middle [expr {$half_height - $margin}]
set core_inner [expr {$half_width - $margin}]

# tracks
source $platform/openRoad/make_tracks.tcl

# Routing blockages fill the notch on every layer until the abstract is written. Each
# stands one spacing off our edges, so the clip pins on the edge never touch it.
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set gap [$layer getSpacing]
  set obstruction [create_obstruction -layer [$layer getName] -region [lmap point \
    [list [expr {$half_width + $gap}] [expr {$half_height + $gap}] $width $height] {um $point}]]
  odb::dbStringProperty_create $obstruction moc_blockage notch
}

# macros
lassign [lmap step [geometry grids macro_origin_um] {dbu $step}] macro_step_x macro_step_y
proc macros_of {master} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  lmap name [lsort -dictionary $names] {$::block findInst $name}
}
proc macro_size {master} {
  set cell [$::db findMaster $master]
  list [$cell getWidth] [$cell getHeight]
}
proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# staging, stacked from the north edge
set master [geometry macros staging master]
lassign [macro_size $master] macro_width macro_height
set x [snap_up [expr {$core_left + [dbu [geometry macros staging west_um]]}] $macro_step_x]
set y $core_top
foreach inst [macros_of $master] {
  set y [snap_down [expr {$y - $macro_height}] $macro_step_y]
  place_macro_at $inst $x $y [geometry macros staging orientation]
}

# remap bank row, four mirrored pairs
set master [geometry macros remap master]
lassign [macro_size $master] macro_width macro_height
set pairs [geometry macros remap pairs]
set bank_width [snap_up $macro_width $macro_step_x]
set row_west [snap_up [expr {round([geometry macros remap west_fraction] * $width)}] $macro_step_x]
set row_east [expr {$half_width - [dbu [geometry macros remap corner_gap_um]]}]
set pair_pitch [snap_down [expr {($row_east - $row_west) / $pairs}] $macro_step_x]
set y [snap_up [expr {$half_height + [dbu [geometry macros remap north_of_middle_um]]}] $macro_step_y]
set index 0
foreach inst [macros_of $master] {
  set pair_west [expr {$row_west + ($index / 2) * $pair_pitch}]
  if {$index % 2 == 0} {
    place_macro_at $inst $pair_west $y [lindex [geometry macros remap orientations] 0]
  } else {
    place_macro_at $inst [expr {$pair_west + $pair_pitch - $bank_width}] $y [lindex [geometry macros remap orientations] 1]
  }
  incr index
}

# ring banks, two mirrored pairs flush south and east
set master [geometry macros ring master]
lassign [macro_size $master] macro_width macro_height
set pairs [geometry macros ring pairs]
set bank_width [snap_up $macro_width $macro_step_x]
set channel [snap_up [dbu [geometry macros ring channel_um]] $macro_step_x]
set pair_width [expr {2 * $bank_width + $channel}]
set row_west [snap_down [expr {$core_right - $pairs * $pair_width}] $macro_step_x]
set y [snap_up $core_bottom $macro_step_y]
set channels {}
set index 0
foreach inst [macros_of $master] {
  set pair_west [expr {$row_west + ($index / 2) * $pair_width}]
  if {$index % 2 == 0} {
    place_macro_at $inst $pair_west $y [lindex [geometry macros ring orientations] 0]
    lappend channels [list [expr {$pair_west + $bank_width}] $y \
      [expr {$pair_west + $bank_width + $channel}] [expr {$y + $macro_height}]]
  } else {
    place_macro_at $inst [expr {$pair_west + $bank_width + $channel}] $y [lindex [geometry macros ring orientations] 1]
  }
  incr index
}
set ring_west $row_west
set ring_top [expr {$y + $macro_height}]

# Soft blockages keep global placement out of each ring channel but for a strip beside
# each bank's pins, so the pack and ring logic stays above the banks (DR-11). A
# density-capped blockage would do for global placement, but the detailed placer takes
# it as a hard one and then rejects every cell in it.
set channel_open [dbu [geometry macros ring channel_open_um]]
foreach box $channels {
  lassign $box x1 y1 x2 y2
  set blockage [create_blockage -soft -region [lmap point \
    [list [expr {$x1 + $channel_open}] $y1 [expr {$x2 - $channel_open}] $y2] {um $point}]]
  odb::dbStringProperty_create $blockage moc_blockage ring_channel
}

# taps and row ends
set halo [geometry macro_halo_um]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# spare cells, on the rows left by the taps and before the grid connects supplies
source [file join [file dirname [info script]] spares.tcl]

# reserved M7 tracks
set m7 [$tech findLayer M7]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set period [geometry reserved_m7 period_tracks]
set phase [geometry reserved_m7 phase_tracks]
set reserved_m7 {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % $period == $phase} {
    lappend reserved_m7 $x
  }
  incr index
}
foreach x $reserved_m7 {
  set west [expr {$x - $m7_half_width}]
  set east [expr {$x + $m7_half_width}]
  set boxes {}
  if {$west < $half_width} {
    lappend boxes [list $west 0 [expr {min($east, $half_width)}] $height]
  }
  if {$east > $half_width} {
    lappend boxes [list [expr {max($west, $half_width)}] 0 $east $half_height]
  }
  foreach box $boxes {
    set obstruction [create_obstruction -layer M7 -region [lmap point $box {um $point}]]
    odb::dbStringProperty_create $obstruction moc_blockage reserved_m7
  }
}

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# pins, on tracks clear of their layer's straps
set pin_length [dbu [geometry pins length_um]]
proc ports_named {pattern} {
  set names [lmap bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] && ![string match "$pattern\\\[*\\\]" $name]} continue
    set name
  }]
  lsort -dictionary $names
}
proc free_tracks {layer_name edge low high} {
  set layer [$::tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$::block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set keep_out [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set reach [expr {2 * $::margin}]
  set straps {}
  foreach net {VDD VSS} {
    foreach box [supply_boxes $net $layer_name] {
      lassign $box x1 y1 x2 y2
      set near [switch $edge {
        west {expr {$x1 < $reach}}
        south {expr {$y1 < $reach}}
        clip {expr {$y2 > $::half_height - $reach}}
      }]
      if {$near} {
        lappend straps [expr {$horizontal ? [list $y1 $y2] : [list $x1 $x2]}]
      }
    }
  }
  lmap track $tracks {
    if {$track < $low || $track > $high} continue
    set blocked 0
    foreach strap $straps {
      if {$track + $keep_out > [lindex $strap 0] && $track - $keep_out < [lindex $strap 1]} {
        set blocked 1
        break
      }
    }
    if {$blocked} continue
    set track
  }
}
proc put_pin {name layer_name edge track} {
  set width [[$::tech findLayer $layer_name] getWidth]
  set length $::pin_length
  switch $edge {
    west {set location [list [expr {$length / 2}] $track]; set size [list $length $width]}
    south {set location [list $track [expr {$length / 2}]]; set size [list $width $length]}
    clip {set location [list $track [expr {$::half_height - $length / 2}]]; set size [list $width $length]}
  }
  place_pin -pin_name $name -layer $layer_name -location [lmap value $location {um $value}] \
    -pin_size [lmap value $size {um $value}]
  lappend ::pin_edges($edge,$layer_name) $name
}
proc spread_pins {names layers edge low high descending} {
  foreach layer $layers {
    set tracks($layer) [lsort -integer [expr {$descending ? "-decreasing" : "-increasing"}] [free_tracks $layer $edge $low $high]]
    set cursor($layer) 0
  }
  set count [llength $names]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {$descending ? $high - ($index + 0.5) * ($high - $low) / $count : $low + ($index + 0.5) * ($high - $low) / $count}]
    set nearest [lsearch -exact -integer $tracks($layer) [lindex [lsort -real -index 0 [lmap track $tracks($layer) {list [expr {abs($track - $target)}] $track}]] 0 1]]
    set choice [expr {max($nearest, $cursor($layer))}]
    if {$choice >= [llength $tracks($layer)]} {
      error "edge $edge: no free $layer track left for $name"
    }
    put_pin $name $layer $edge [lindex $tracks($layer) $choice]
    set cursor($layer) [expr {$choice + 2}]
    incr index
  }
}
proc pack_pins {names layer edge start step descending} {
  set tracks [free_tracks $layer $edge [expr {$descending ? 0 : $start}] [expr {$descending ? $start : $::width}]]
  set tracks [lsort -integer [expr {$descending ? "-decreasing" : "-increasing"}] $tracks]
  set cursor 0
  foreach name $names {
    if {$cursor >= [llength $tracks]} {
      error "edge $edge: no free $layer track left for $name"
    }
    put_pin $name $layer $edge [lindex $tracks $cursor]
    incr cursor $step
  }
  lindex $tracks [expr {$cursor - $step}]
}

# west edge, north to south
set names [concat {*}[lmap port [geometry pins west order] {ports_named $port}]]
spread_pins $names [geometry pins west layers] west [expr {$pin_length}] [expr {$height - $pin_length}] 1

# clip edge, west to east: triangles packed, records spread over the ring banks
set order_channel [open [file join [file dirname [info script]] [geometry pins clip order_file]]]
set clip_groups {}
foreach line [split [read $order_channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^\[(\w+)\]$} $line -> group]} continue
  dict lappend clip_groups $group $line
}
close $order_channel
set clip_ports [ports_named clip_*]
set listed [concat {*}[dict values $clip_groups]]
if {[lsort $clip_ports] ne [lsort $listed]} {
  error "pin order file and clip_* ports differ"
}
set layer [geometry pins clip layer]
set last_triangle_pin [pack_pins [dict get $clip_groups triangles] $layer clip \
  [expr {$half_width + [dbu [geometry pins clip corner_gap_um]]}] [geometry pins clip triangle_pitch_tracks] 0]
set ring_under_edge [lmap inst [macros_of [geometry macros ring master]] {
  if {[[$inst getBBox] xMin] < $half_width} continue
  set inst
}]
set record_low [expr {max($last_triangle_pin + [dbu [geometry pins clip corner_gap_um]], [[[lindex $ring_under_edge 0] getBBox] xMin])}]
set record_high [expr {min($core_right, [[[lindex $ring_under_edge end] getBBox] xMax])}]
spread_pins [dict get $clip_groups records] [list $layer] clip $record_low $record_high 0

# south edge, east to west from the ring banks
set names [concat {*}[lmap port [geometry pins south order] {ports_named $port}]]
pack_pins $names [geometry pins south layer] south \
  [expr {$ring_west - [dbu [geometry pins south ring_gap_um]]}] [geometry pins south pitch_tracks] 1

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]]} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# scan flops
if {[file exists flow/scan.tcl]} {
  source flow/scan.tcl
  moc_scan_swap
}

# Checks: a connected grid, and nothing of ours in the notch or on a reserved M7 track.
# The grid analysis checks the placement of macros and taps, once it has dropped the
# unplaced cells.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}
set m7_pattern [[$block findTrackGrid $m7] getGridPatternX 0]
lassign $m7_pattern m7_origin m7_count m7_step
set reserved_step [expr {$period * $m7_step}]
set reserved_origin [expr {$m7_origin + $phase * $m7_step}]
set on_reserved 0
set in_notch 0
set via_m7 {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMax] > $half_width && [$box yMax] > $half_height} {
        incr in_notch
      }
      set m7_boxes {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {![dict exists $via_m7 [$via getName]]} {
          dict set via_m7 [$via getName] [lmap shape [$via getBoxes] {
            if {[$shape getTechLayer] ne $m7} continue
            list [$shape xMin] [$shape xMax]
          }]
        }
        lassign [$box getViaXY] via_x
        foreach shape [dict get $via_m7 [$via getName]] {
          lappend m7_boxes [list [expr {$via_x + [lindex $shape 0]}] [expr {$via_x + [lindex $shape 1]}]]
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend m7_boxes [list [$box xMin] [$box xMax]]
      }
      foreach shape $m7_boxes {
        lassign $shape x1 x2
        set nearest [expr {round((($x1 + $x2) / 2.0 - $reserved_origin) / $reserved_step)}]
        foreach index [list [expr {$nearest - 1}] $nearest [expr {$nearest + 1}]] {
          set track [expr {$reserved_origin + $index * $reserved_step}]
          if {$x1 < $track + $m7_half_width && $x2 > $track - $m7_half_width} {
            incr on_reserved
          }
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] > $half_width && [$box yMax] > $half_height} {
        incr in_notch
      }
    }
  }
}
if {$on_reserved || $in_notch} {
  error "supply shapes on reserved M7 tracks: $on_reserved; shapes or pins in the notch: $in_notch"
}

write_db $moc_build/2_floorplan.odb
write_def $moc_build/2_floorplan.def

# reports
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {(($core_right - $core_left) * double($core_top - $core_bottom) \
  - ($core_right - $core_inner) * double($core_top - $core_middle)) / $dbu / $dbu}]
set die_area [expr {0.75 * $width * double($height) / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set target_area [expr {2 * ($cell_area + $macro_area)}]
set margin_um [um $margin]
set target_height [expr {(6 * $margin_um + sqrt(36 * $margin_um ** 2 - 6 * (4 * $margin_um ** 2 - $target_area))) / 3}]
set channel [open $reports/outline.rpt w]
puts $channel "Outline: an L in a [um $width] x [um $height] um box, north-east quarter left to the clip unit"
puts $channel [format "%-36s %10s" item value]
foreach {item value} [list \
  "width W (um)" [um $width] "height H (um)" [um $height] "core margin (um)" [um $margin] \
  "die area of the L (um2)" [format %.1f $die_area] "core area of the L (um2)" [format %.1f $core_area] \
  "macro area (um2)" [format %.1f $macro_area] "standard-cell area (um2)" [format %.1f $cell_area] \
  "utilization" [format %.3f $utilization] \
  "core area at 50% utilization (um2)" [format %.1f $target_area] \
  "height H at 50% utilization (um)" [format %.2f $target_height] \
  "rows" [llength [$block getRows]]] {
  puts $channel [format "%-36s %10s" $item $value]
}
close $channel

set m4_tracks {}
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}
set channel [open $reports/macros.rpt w]
puts $channel [format "%-8s %-36s %-20s %9s %9s %-6s %-5s %-13s %s" group instance master x y orient pins \
  "on site grid" "pins on M4 tracks"]
dict for {group spec} [geometry macros] {
  foreach inst [macros_of [dict get $spec master]] {
    set box [$inst getBBox]
    set on_grid [expr {([$box xMin] - $core_left) % [dbu [lindex [geometry grids site_um] 0]] == 0 \
      && ([$box yMin] - $core_bottom) % [dbu [lindex [geometry grids site_um] 1]] == 0 ? "yes" : "no"}]
    set on_track 0
    set signal_pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      incr signal_pins
      incr on_track [dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    }
    puts $channel [format "%-8s %-36s %-20s %9.3f %9.3f %-6s %-5s %-13s %s" $group [$inst getName] \
      [dict get $spec master] [um [$box xMin]] [um [$box yMin]] [$inst getOrient] \
      [expr {[$inst getOrient] eq "MY" ? "east" : "west"}] $on_grid "$on_track of $signal_pins"]
  }
}
close $channel

set channel [open $reports/pins.rpt w]
puts $channel [format "%-6s %-6s %6s" edge layer pins]
foreach key [lsort [array names pin_edges]] {
  lassign [split $key ,] edge layer
  puts $channel [format "%-6s %-6s %6d" $edge $layer [llength $pin_edges($key)]]
}
puts $channel "clip edge order: [llength [dict get $clip_groups triangles]] triangle pins from x = [um [expr {$half_width + [dbu [geometry pins clip corner_gap_um]]}]], [llength [dict get $clip_groups records]] record pins over x = [um $record_low] .. [um $record_high] um"
close $channel

set channel [open $reports/grid.rpt w]
puts $channel [format "%-8s %9s %11s %9s %10s %s" layer "width um" "spacing um" "pitch um" "offset um" use]
puts $channel [format "%-8s %9s %11s %9s %10s %s" M1/M2 [grid_value rails width_um] - [grid_value rails pitch_um] 0 "rails, following the rows"]
foreach {layer use} {M5 "core straps" M6 "core straps" M8 "over the M6 straps" M9 "block supply pins" macro_M5 "over the macros' M4 pins"} {
  puts $channel [format "%-8s %9s %11s %9s %10s %s" $layer [grid_value $layer width_um] [grid_value $layer spacing_um] \
    [grid_value $layer pitch_um] [grid_value $layer offset_um] $use]
}
puts $channel "M6-M8 stacks: $stack_count, each one M7 track piece with V6 and V7 cuts at [dict get $geometry power stack_cut_pitch_um] um"
puts $channel "M8-M9 cut pitch: [dict get $geometry power M8_M9_cut_pitch_um] um"
puts $channel "reserved M7 tracks: [llength $reserved_m7], every $period from track $phase, pitch [um $reserved_step] um, as routing blockages with property moc_blockage = reserved_m7"
puts $channel "notch: routing blockages on every layer with property moc_blockage = notch"
puts $channel "check_power_grid: VDD and VSS connected; supply shapes on reserved M7 tracks: $on_reserved; shapes or pins in the notch: $in_notch"
close $channel

# pictures
set detail [lindex [lsort -real -index 0 [lmap site $stack_sites {
  lassign $site x y
  list [expr {hypot($x - $width / 4, $y - $height / 4)}] $x $y
}]] 0]
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] floorplan_image.py] $moc_build/2_floorplan.def \
  $reports/floorplan.png $reports/grid_detail.png [um [lindex $detail 1]] [um [lindex $detail 2]] 2>@1

# grid-only static drop (DR-13)
exec openroad -no_init -threads $moc_threads -exit [file join [file dirname [info script]] ir_floorplan.tcl] \
  >& $reports/ir.log
puts "floorplan: [expr {[clock seconds] - $start_time}] s"
foreach name {outline macros pins grid ir} {
  puts [exec cat $reports/$name.rpt]
}
