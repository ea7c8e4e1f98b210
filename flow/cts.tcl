# Clock tree stage: 3_place.odb in, 4_cts.odb and reports/cts out

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] scan.tcl]
moc_read_db $moc_build/3_place.odb
read_sdc constraints/flow.sdc
set reports $moc_build/reports/cts
file mkdir $reports
set start_time [clock seconds]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock cells: SLVT, for the shortest insertion delay
set leaf_buffer BUFx12f_ASAP7_75t_SL
set leaf_gate ICGx8DC_ASAP7_75t_SL
set trunk_buffer BUFx16f_ASAP7_75t_SL
set repeater_buffer BUFx12f_ASAP7_75t_SL

# A leaf cluster holds at most 24 sinks and 12 fF of clock pin load within
# 32 um of half perimeter: clusters of 32 sinks and 16 fF gave clock-pin
# slews up to 67.8 ps at TT against 60 once routed (routed run of 9fc415d).
# A tile buffer drives at most 8 leaf drivers and macro clock pins (25 fF
# each) within 40 fF.
set leaf_sinks 24
set leaf_load 12.0
set leaf_span 32.0
set trunk_fanout 8
set trunk_load 40.0
set trunk_tile 20.0
set trunk_segment 70.0

# trunk wires are estimated on M6 and M7, where the router will put them
set_wire_rc -clock -layers {M6 M7}
set_routing_layers -clock M6-M7 -signal M2-M7

# sinks of the synthesized clock net: flops and macro clock pins are free,
# flops behind each clock gate are gated
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set classes [moc_liberty_classes]
proc sink_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set inst [$iterm getInst]
  set lib_pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
  set load [expr {$lib_pin eq "" ? 0.0 : [get_property $lib_pin capacitance]}]
  list $x $y $load $iterm
}
set free_sinks {}
set macro_sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [get_pins [$iterm getName /]]
  if {[$master isBlock]} {
    lappend macro_sinks [sink_of $iterm]
  } elseif {[get_property $pin is_register_clock]} {
    lappend free_sinks [sink_of $iterm]
  } elseif {[dict exists $classes [$master getName]] && [dict get $classes [$master getName]] eq "clock_gate"} {
    lappend gates $inst
  } else {
    error "cts: [$iterm getName /] on the clock net is neither a register, a macro nor a clock gate"
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no output"
}

# The gated list: each gate with the sinks on its output. A macro clock gate
# (Architecture, 13) drives its macro's clock pin and nothing else.
set gated_sinks [dict create]
set macro_gates [dict create]
foreach gate $gates {
  set output [output_of $gate]
  set sinks {}
  set macro_pins 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macro_pins
    } elseif {![get_property [get_pins [$iterm getName /]] is_register_clock]} {
      error "cts: [$iterm getName /] behind clock gate [$gate getName] is not a register or macro clock pin"
    }
    lappend sinks [sink_of $iterm]
  }
  if {$macro_pins && ($macro_pins != 1 || [llength $sinks] != 1)} {
    error "cts: clock gate [$gate getName] drives a macro clock pin and [expr {[llength $sinks] - 1}] other sinks"
  }
  if {$macro_pins} {
    dict set macro_gates $gate 1
  }
  dict set gated_sinks $gate $sinks
}

# clusters: split along the longer side, in proportion to the number of
# clusters each half needs, until every cluster fits its count, its pin load
# and its span (half perimeter)
proc clusters {points count_limit load_limit span_limit} {
  set count [llength $points]
  set load 0.0
  foreach point $points {
    set load [expr {$load + [lindex $point 2]}]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {max(($count + $count_limit - 1) / $count_limit, int(ceil($load / $load_limit)))}]
  if {$parts <= 1 && $width + $height > $span_limit * $::dbu} {
    set parts 2
  }
  if {$parts <= 1 || $count == 1} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set split [expr {max(1, min($count - 1, round($count * double($parts / 2) / $parts)))}]
  concat [clusters [lrange $sorted 0 [expr {$split - 1}]] $count_limit $load_limit $span_limit] \
    [clusters [lrange $sorted $split end] $count_limit $load_limit $span_limit]
}
proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
proc place_at {inst location} {
  lassign $location x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
# the clock input: the one on the port's clock net, else a buffer's only input
proc clock_input_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq $::clock_net} {
      return $iterm
    }
    lappend inputs $iterm
  }
  if {[llength $inputs] != 1} {
    error "cts: no clock input found on [$inst getName]"
  }
  return [lindex $inputs 0]
}

# Drive the points' pins from a cell at their centre, fed from the port's
# clock net for now; return the cell's input as a point of the next level.
# The net is not named as its driver: a SPEF reader takes NAME:NUMBER, the
# name of an inner node, for a pin of the instance NAME.
proc drive {inst points {clear 0}} {
  set net [odb::dbNet_create $::block [$inst getName]_output]
  foreach point $points {
    set iterm [lindex $point 3]
    $iterm disconnect
    $iterm connect $net
  }
  set input [clock_input_of $inst]
  set output [output_of $inst]
  $output disconnect
  $output connect $net
  $input disconnect
  $input connect $::clock_net
  lassign [into_l [centre $points]] x y
  if {$clear} {
    lassign [clear_of_macros [list $x $y]] x y
  }
  place_at $inst [list $x $y]
  set lib_pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$input getMTerm] getName]] 0]
  list $x $y [get_property $lib_pin capacitance] $input
}

# a location in the notch moves to the nearer of its two edges
proc into_l {location} {
  lassign $location x y
  set die [$::block getDieArea]
  set inner_x [expr {[$die dx] / 2 - 2 * $::dbu}]
  set inner_y [expr {[$die dy] / 2 - 2 * $::dbu}]
  if {$x > $inner_x && $y > $inner_y} {
    if {$x - $inner_x < $y - $inner_y} {
      set x $inner_x
    } else {
      set y $inner_y
    }
  }
  list $x $y
}
proc new_cell {master name} {
  odb::dbInst_create $::block [$::db findMaster $master] $name
}

# Trunk, tile and root buffers keep 6 um clear of the rows that end at a
# macro. Such a row end is fed from one side only, and two tile buffers there
# beside remap bank 5 took the VDD drop to 2.47% (routed run of 76ee65a).
# Leaf drivers stay with their sinks.
set clock_clearance [expr {round(6.0 * $dbu)}]
set macro_halo [expr {round([dict get $geometry macro_halo_um] * $dbu)}]
set macro_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_keepouts [list [expr {[$box xMin] - $macro_halo - $clock_clearance}] [expr {[$box yMin] - $macro_halo}] \
    [expr {[$box xMax] + $macro_halo + $clock_clearance}] [expr {[$box yMax] + $macro_halo}]]
}
proc in_keepout {x y} {
  foreach box $::macro_keepouts {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $box
    }
  }
  return {}
}
proc clear_of_macros {location} {
  lassign $location x y
  set core [$::block getCoreArea]
  for {set step 0} {$step < 8} {incr step} {
    set box [in_keepout $x $y]
    if {$box eq ""} {
      return [list $x $y]
    }
    lassign $box x1 y1 x2 y2
    set best {}
    foreach candidate [list [list $x1 $y] [list $x2 $y] [list $x $y1] [list $x $y2]] {
      lassign $candidate cx cy
      if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
      if {[into_l $candidate] ne $candidate} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
    if {$best eq ""} {
      return [list $x $y]
    }
    lassign $best distance x y
  }
  list $x $y
}

# Port registers of the export and clip interfaces: the endpoints of paths
# from their inputs and the startpoints of paths to their outputs. They get
# leaves of their own, whose arrival is brought near the mean arrival that
# the port budgets count from once the tree is built.
set port_registers [dict create]
foreach {side ports} [list endpoint [get_ports -filter "direction == input" {exp_* clip_*}] \
    startpoint [get_ports -filter "direction == output" {exp_* clip_*}]] {
  set direction [expr {$side eq "endpoint" ? "-from" : "-to"}]
  foreach path [find_timing_paths $direction $ports -path_delay max -group_path_count 100000 -endpoint_path_count 64] {
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} continue
    dict set port_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
}
proc split_ports {points} {
  set ports {}
  set others {}
  foreach point $points {
    if {[dict exists $::port_registers [[lindex $point 3] getInst]]} {
      lappend ports $point
    } else {
      lappend others $point
    }
  }
  list $ports $others
}
proc leaf_clusters {points} {
  set found {}
  foreach part [split_ports $points] kind {port other} {
    if {![llength $part]} continue
    foreach cluster [clusters $part $::leaf_sinks $::leaf_load $::leaf_span] {
      lappend found $kind $cluster
    }
  }
  return $found
}

# free leaves: one buffer a cluster
set leaves {}
set port_leaves {}
set index 0
foreach {kind cluster} [leaf_clusters $free_sinks] {
  set leaf [new_cell $leaf_buffer clock_leaf_$index]
  lappend leaves [drive $leaf $cluster]
  if {$kind eq "port"} {
    lappend port_leaves $leaf
  }
  incr index
}
set free_leaves $index

# Every macro clock pin is behind its own clock gate (Architecture, 13), which
# takes the place of a leaf driver on the tile buffers.
if {[llength $macro_sinks]} {
  error "cts: [llength $macro_sinks] macro clock pins on the port's clock net, not behind a clock gate"
}

# A macro clock gate stands just outside its macro's halo, level with the
# clock pin, on the pin's side.
proc beside_macro_pin {point} {
  lassign $point x y load iterm
  set box [[$iterm getInst] getBBox]
  set gap [expr {$::macro_halo + round(0.5 * $::dbu)}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $gap}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  list $x $y
}

# Gated leaves: the gate is cloned once a cluster and each copy drives its
# cluster directly, so gated and free flops sit at the same depth (DR-12).
set gated_leaves 0
set macro_leaves 0
dict for {gate sinks} $gated_sinks {
  $gate swapMaster [$db findMaster $leaf_gate]
  if {[dict exists $macro_gates $gate]} {
    set location [beside_macro_pin [lindex $sinks 0]]
    place_at $gate $location
    set input [clock_input_of $gate]
    set lib_pin [lindex [get_lib_pins -quiet */$leaf_gate/[[$input getMTerm] getName]] 0]
    lappend leaves [list {*}$location [get_property $lib_pin capacitance] $input]
    incr macro_leaves
    continue
  }
  set gated_net [[output_of $gate] getNet]
  set index 0
  foreach {kind cluster} [leaf_clusters $sinks] {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [new_cell $leaf_gate [$gate getName]_clone_$index]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
    }
    lappend leaves [drive $copy $cluster]
    if {$kind eq "port"} {
      lappend port_leaves $copy
    }
    incr index
    incr gated_leaves
  }
  if {[llength [$gated_net getITerms]] == 0} {
    odb::dbNet_destroy $gated_net
  }
}
puts "cts: $free_leaves free and $gated_leaves gated leaves from [llength $free_sinks] free sinks and [expr {[llength $gates] - $macro_leaves}] clock gates; $macro_leaves macro clock gates on the tile buffers"
puts "cts: [dict size $port_registers] port registers on [llength $port_leaves] leaves of their own"

# Scan chains in leaf order. Each chain keeps the placement stage's order,
# but takes the flops of one leaf together, in the order its leaves first
# appear: a shift path between two leaves has their skew to cover, and such
# paths took 3,316 of the tree's 5,175 hold buffers (routed run of 76ee65a).
proc leaf_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}
proc load_buffers {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    $iterm getInst
  }
}
set stream [open $moc_build/reports/place/scan_chains.csv]
set placed_chains [dict create]
foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
  lassign [split $line ,] chain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cts: scan flop $name of the placement's chain report is not in the database"
  }
  dict lappend placed_chains $chain $inst
}
close $stream
set chain_report [open $reports/scan_chains.csv w]
puts $chain_report "chain,position,instance,master"
set transitions_before 0
set transitions_after 0
dict for {chain flops} $placed_chains {
  set groups [dict create]
  set previous ""
  foreach inst $flops {
    set leaf [leaf_of $inst]
    dict lappend groups $leaf $inst
    if {$previous ne "" && $leaf ne $previous} {
      incr transitions_before
    }
    set previous $leaf
  }
  set order [concat {*}[dict values $groups]]
  set position [expr {[llength $order] - 1}]
  while {$position >= 0 && ![moc_may_end_chain [lindex $order $position]]} {
    incr position -1
  }
  if {$position < 0} {
    error "cts: chain $chain has no flop that may end it"
  }
  set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]

  # the nets at both ends stay: the scan input's on the new first flop, the
  # scan output's driver on the new last flop's output
  set entry [[[lindex $flops 0] findITerm SI] getNet]
  set exit_bterm [$block findBTerm "scan_out\[$chain\]"]
  set exit_point $exit_bterm
  set net [$exit_bterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set exit_point [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$exit_point getNet]
  }
  set old_nets {}
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  [[lindex $order 0] findITerm SI] connect $entry
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    if {[leaf_of $inst] ne [leaf_of $previous]} {
      incr transitions_after
    }
    set previous $inst
  }
  set last_net [[$previous findITerm QN] getNet]
  $exit_point disconnect
  $exit_point connect $last_net

  # buffers left driving nothing on the old scan nets
  set pending $old_nets
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [$net getName] eq [$entry getName]} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      lappend pending [$input getNet]
      odb::dbInst_destroy [$driver getInst]
    }
  }

  set position 0
  foreach inst $order {
    puts $chain_report "$chain,$position,[$inst getName],[[$inst getMaster] getName]"
    incr position
  }
}
close $chain_report
puts "cts: scan chains in leaf order, $transitions_before shift paths between leaves before, $transitions_after after"

# Trunk: an H-tree over each of the L's three quadrants. A node at the centre
# of its region drives the nodes of its four subregions, down to tiles of at
# most trunk_tile um, where one buffer drives up to eight leaf drivers. Every
# branch of a level gets the same number of repeaters, so that no wire runs
# longer than trunk_segment um and every path has the same depth.
proc repeat_to {point from count level} {
  lassign $from x0 y0
  lassign $point x1 y1
  for {set step $count} {$step >= 1} {incr step -1} {
    set repeater [new_cell $::repeater_buffer clock_repeater_${level}_[incr ::repeater_index]]
    set point [drive $repeater [list $point]]
    set location [clear_of_macros [list [expr {round($x0 + ($x1 - $x0) * $step / ($count + 1.0))}] \
      [expr {round($y0 + ($y1 - $y0) * $step / ($count + 1.0))}]]]
    place_at $repeater $location
    set point [lreplace $point 0 1 {*}$location]
  }
  return $point
}
proc repeaters_for {length} {
  expr {max(0, int(ceil($length / ($::trunk_segment * $::dbu))) - 1)}
}
proc clamp {point region} {
  lassign $point x y
  lassign $region x1 y1 x2 y2
  list [expr {min(max($x, $x1), $x2 - 1)}] [expr {min(max($y, $y1), $y2 - 1)}]
}
proc subtree {region points depth level} {
  if {![llength $points]} {
    return {}
  }
  lassign $region x1 y1 x2 y2
  if {$depth == 0} {
    set inputs {}
    foreach group [clusters $points $::trunk_fanout $::trunk_load $::trunk_tile] {
      lappend inputs [drive [new_cell $::trunk_buffer clock_tile_[incr ::tile_index]] $group 1]
    }
    return $inputs
  }
  set xm [expr {($x1 + $x2) / 2}]
  set ym [expr {($y1 + $y2) / 2}]
  set count [repeaters_for [expr {($x2 - $x1) / 4 + ($y2 - $y1) / 4}]]
  set children {}
  foreach part [list [list $x1 $y1 $xm $ym] [list $xm $y1 $x2 $ym] [list $x1 $ym $xm $y2] [list $xm $ym $x2 $y2]] {
    lassign $part px1 py1 px2 py2
    set inside {}
    foreach point $points {
      lassign [clamp $point $region] x y
      if {$x >= $px1 && $x < $px2 && $y >= $py1 && $y < $py2} {
        lappend inside $point
      }
    }
    foreach child [subtree $part $inside [expr {$depth - 1}] [expr {$level + 1}]] {
      lappend children [repeat_to $child [list $xm $ym] [expr {$depth > 1 ? $count : 0}] [expr {$level + 1}]]
    }
  }
  set node [new_cell $::trunk_buffer clock_trunk_${level}_[incr ::node_index($level)]]
  set input [drive $node $children]
  set location [clear_of_macros [list $xm $ym]]
  place_at $node $location
  return [list [lreplace $input 0 1 {*}$location]]
}
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
# The root stands at the L's centroid, about (5W/12, 5H/12). A root at the
# inner corner (W/2, H/2), at equal distance from the three quadrants'
# centres, gave more skew (56.6 against 51.3 ps at SS) and 20 ps more
# insertion on the development tree, from the longer port net
# (runs/cts-3c439e4.rst).
set root_location [list [expr {round(5.0 / 12 * $width)}] [expr {round(5.0 / 12 * $height)}]]
set quadrants [list [list 0 0 [expr {$width / 2}] [expr {$height / 2}]] \
  [list 0 [expr {$height / 2}] [expr {$width / 2}] $height] \
  [list [expr {$width / 2}] 0 $width [expr {$height / 2}]]]
set depth [expr {max(0, int(ceil(log(($width / 2.0) / ($trunk_tile * $dbu)) / log(2))))}]
set tile_index 0
set repeater_index 0
set farthest 0
foreach quadrant $quadrants {
  lassign $quadrant x1 y1 x2 y2
  set farthest [expr {max($farthest, abs(($x1 + $x2) / 2 - [lindex $root_location 0]) + abs(($y1 + $y2) / 2 - [lindex $root_location 1]))}]
}

# each leaf driver to its quadrant, or to the nearest one from the notch
set members [dict create]
foreach point $leaves {
  set nearest {}
  foreach quadrant $quadrants {
    lassign [clamp $point $quadrant] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $quadrant]
    }
  }
  dict lappend members [lindex $nearest 1] $point
}
set nodes {}
foreach quadrant $quadrants {
  if {![dict exists $members $quadrant]} continue
  foreach node [subtree $quadrant [dict get $members $quadrant] $depth 1] {
    lappend nodes [repeat_to $node $root_location [repeaters_for $farthest] 1]
  }
}
if {$tile_index == 0} {
  error "cts: the trunk reaches no leaf driver"
}
puts "cts: trunk of depth $depth over [llength $nodes] quadrants, $tile_index tile buffers, $repeater_index repeaters"

# root buffer at the L's centroid
set root [new_cell $trunk_buffer clock_root]
drive $root $nodes
place_at $root [clear_of_macros $root_location]
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $root} {
    error "cts: [$iterm getName /] is still on the port's clock net"
  }
}

# every net of the tree is a clock net, so global routing keeps the trunk on
# the clock layers and gives the leaf nets the signal layers
set pending [list $clock_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [get_property [get_pins [$iterm getName /]] is_register_clock]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# new clock cells legalized before timing
moc_apply_padding
detailed_placement

# port budgets from the mean clock arrival of the built tree
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks core_clk > $reports/latency_before_repair.rpt

# Port leaves near the mean arrival at SS. A leaf more than 10 ps late moves
# from its tile buffer to the trunk net that feeds the tile, one buffer
# delay earlier; one more than 10 ps early gets a buffer ahead of it.
proc tree_input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no input on the tree"
}
proc port_leaf_arrivals {} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set total 0.0
  dict for {pin corners} $latencies {
    set total [expr {$total + [dict get $corners ss]}]
  }
  set mean [expr {$total / [dict size $latencies]}]
  set offsets {}
  foreach leaf $::port_leaves {
    set sum 0.0
    set count 0
    foreach iterm [[[output_of $leaf] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [$iterm getName /]]
      if {[dict exists $latencies $pin]} {
        set sum [expr {$sum + [dict get $latencies $pin ss]}]
        incr count
      }
    }
    if {$count} {
      lappend offsets $leaf [expr {($sum / $count - $mean) * 1e12}]
    }
  }
  list $mean $offsets
}
proc offset_range {offsets} {
  set values [dict values $offsets]
  format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
set port_tolerance 10.0
lassign [port_leaf_arrivals] mean offsets
set stream [open $reports/port_leaves.txt w]
puts $stream "port leaves before adjustment: [dict size $offsets], offsets from the mean arrival [offset_range $offsets] at SS"
set earlier 0
set later 0
dict for {leaf offset} $offsets {
  set input [tree_input_of $leaf]
  set tile_net [$input getNet]
  if {$offset > $port_tolerance} {
    set tile [[$tile_net getFirstOutput] getInst]
    $input disconnect
    $input connect [[tree_input_of $tile] getNet]
    if {[llength [$tile_net getITerms]] == 1} {
      odb::dbInst_destroy $tile
      odb::dbNet_destroy $tile_net
    }
    incr earlier
  } elseif {$offset < -$port_tolerance} {
    set delay [new_cell $leaf_buffer [$leaf getName]_delay]
    set net [odb::dbNet_create $block [$leaf getName]_delayed]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    foreach iterm [$delay getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tile_net
      }
    }
    [output_of $delay] connect $net
    place_at $delay [list [[$leaf getBBox] xMin] [[$leaf getBBox] yMin]]
    incr later
  }
}
moc_apply_padding
detailed_placement
estimate_parasitics -placement
lassign [port_leaf_arrivals] mean offsets
puts $stream "moved ahead of their tile buffer: $earlier; delayed by a leaf buffer: $later"
puts $stream "port leaves after adjustment: [dict size $offsets], offsets from the mean arrival [offset_range $offsets] at SS"
close $stream
puts "cts: port leaves: $earlier moved ahead, $later delayed; offsets now [offset_range $offsets]"

# cells that repair may not use: the synthesis list
set dont_use [moc_dont_use_cells]
puts "cts: dont-use cells $dont_use"
set_dont_use $dont_use
# the kit's hold buffers (HB*xp67), barred with the other fractional sizes,
# are freed for hold repair: they give more delay per cell than a BUFx2
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]

# Repair at SS and FF together; fakeram inputs need 50 ps of hold at every
# corner. Slews are held 40% under the Liberty limit of 320 ps: a weak gate
# left with 289 ps on a long net took the routed run of 9fc415d 51 ps over
# setup, and routing pushed 23 pins over the limit.
moc_hold_spares 1
repair_design -slew_margin 40
# No pin swaps: the resizer's pin swap reconnects loads of a dont_touch net,
# the record-head select nets, and stops the run (ODB-0372).
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10 -skip_pin_swap
repair_timing -hold -hold_margin 10 -max_passes 10

# legalize with padding
moc_apply_padding
detailed_placement
moc_hold_spares 0
# No optimize_mirroring: two builds of one commit first differed in it
# (13,356 and 13,357 cells mirrored, one flop's orientation apart, every
# figure before it equal). It flips cells on ties in an order taken from a
# table keyed by net addresses, and gave 0.5% of wirelength.
check_placement -verbose -report_file_name $reports/check_placement.json

# reports
estimate_parasitics -placement
report_clock_latency -clocks core_clk > $reports/latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set stream [open $reports/timing.txt w]
puts $stream [join [moc_corner_slacks cts] "\n"]
puts $stream [format "design area %.0f um2, utilization %.1f%%" [expr {[rsz::design_area] * 1e12}] [expr {100 * [rsz::utilization]}]]
close $stream

write_db $moc_build/4_cts.odb
puts "cts: [expr {[clock seconds] - $start_time}] s"
