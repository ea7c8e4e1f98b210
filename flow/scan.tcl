# Scan insertion: flop swap at the floorplan, chain stitching by location after global placement

source [file join [file dirname [info script]] padding.tcl]

set ::moc_scan_chains 16

# copy pin connections
proc moc_copy_connections {from to} {
  foreach iterm [$from getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set target [$to findITerm $pin]
    if {$target eq "NULL"} {
      error "moc_copy_connections: [[$to getMaster] getName] has no pin $pin"
    }
    $target connect $net
  }
}

# scan twin: DFFHQNxN to SDFHxN, DFFLQNxN to SDFLxN
proc moc_scan_twin {master} {
  if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> edge tail]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster SDF${edge}${tail}]
  if {$twin eq "NULL"} {
    return NULL
  }
  foreach pin {CLK D QN SE SI} {
    if {[$twin findMTerm $pin] eq "NULL"} {
      return NULL
    }
  }
  return $twin
}

# net of a port
proc moc_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "moc_scan: port $name missing or unconnected"
  }
  return [$bterm getNet]
}

# remove idle tie cells; the spares' ties stay
proc moc_remove_idle_ties {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set idle 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set idle 0
      }
    }
    if {$idle} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# flop swap and test enables, at the end of the floorplan
proc moc_scan_swap {} {
  set block [ord::get_db_block]
  set classes [moc_liberty_classes]
  set scan_en [moc_port_net scan_en]

  # sort the sequential cells
  set plain {}
  set missing {}
  set gates {}
  set scan 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $classes $name]} {
      continue
    }
    switch [dict get $classes $name] {
      clock_gate {
        lappend gates $inst
      }
      sequential {
        if {[$master findMTerm SI] ne "NULL"} {
          incr scan
        } elseif {[moc_scan_twin $master] ne "NULL"} {
          lappend plain $inst
        } else {
          lappend missing "[$inst getName] ($name)"
        }
      }
    }
  }
  if {[llength $missing] > 0} {
    error "moc_scan_swap: [llength $missing] sequential cells have no scan twin,\
      for example [lrange $missing 0 4]"
  }

  # swap under the same name
  foreach inst $plain {
    set name [$inst getName]
    set twin [moc_scan_twin [$inst getMaster]]
    set module [$inst getModule]
    $inst rename "${name}__plain"
    set swapped [odb::dbInst_create $block $twin $name 0 $module]
    if {$swapped eq "NULL"} {
      error "moc_scan_swap: cannot create $name"
    }
    moc_copy_connections $inst $swapped
    if {[$inst isPlaced]} {
      $swapped setOrient [$inst getOrient]
      $swapped setLocation {*}[$inst getLocation]
      $swapped setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    [$swapped findITerm SE] connect $scan_en
  }

  # clock-gate test enables
  foreach inst $gates {
    set test [$inst findITerm SE]
    if {$test eq "NULL"} {
      error "moc_scan_swap: clock gate [$inst getName] has no SE pin"
    }
    $test disconnect
    $test connect $scan_en
  }

  set ties [moc_remove_idle_ties]
  puts "moc_scan_swap: [llength $plain] flops swapped, $scan already scan,\
    [llength $gates] clock-gate test enables on scan_en, $ties idle tie cells removed"
  return [llength $plain]
}

# scan flops
proc moc_scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# net on a flop's QN; a spare flop's QN is open until its chain gets a net
proc moc_scan_out_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"]
  }
  return [$iterm getNet]
}

# instance centre
proc moc_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# net fed from an input port
proc moc_from_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return 1
        }
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# A chain must not end on the first stage behind an input port (the reset
# entry register), which sign-off's crossing check would fail, nor on a flop
# that already drives a port.
proc moc_may_end_chain {inst} {
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [moc_from_port $data]} {
    return 0
  }
  set out [[$inst findITerm QN] getNet]
  if {$out ne "NULL" && [llength [$out getBTerms]] > 0} {
    return 0
  }
  if {[string match -nocase *sync* [$inst getName]]} {
    return 0
  }
  return 1
}

# serpentine order over bands
proc moc_serpentine {flops band upward} {
  if {[llength $flops] == 0} {
    return {}
  }
  set rows [dict create]
  foreach flop $flops {
    set index [expr {int([lindex $flop 2] / $band)}]
    dict lappend rows $index $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Chains by location: vertical strips of equal flop count, one a chain, in
# the order of the ports along the south edge. A chain runs north through the
# west half of its strip and back south through the east half, so both ends
# lie near the ports.
proc moc_scan_stitch {report} {
  set block [ord::get_db_block]
  set chains $::moc_scan_chains
  set flops {}
  foreach inst [moc_scan_flops] {
    lappend flops [list $inst {*}[moc_centre $inst]]
  }
  set total [llength $flops]
  if {$total < 2 * $chains} {
    error "moc_scan_stitch: only $total scan flops"
  }
  foreach flop $flops {
    set si [[lindex $flop 0] findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "moc_scan_stitch: [[lindex $flop 0] getName] already has SI connected"
    }
  }

  # chain order along the south edge
  set ports {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend ports [list $chain [$box xMin]]
  }
  set port_order {}
  foreach port [lsort -integer -index 1 $ports] {
    lappend port_order [lindex $port 0]
  }

  # strips of equal count
  set flops [lsort -integer -index 1 $flops]
  set base [expr {$total / $chains}]
  set extra [expr {$total % $chains}]
  set start 0
  set site_height [[lindex [$block getRows] 0] getSite]
  set band_floor [$site_height getHeight]
  set stream [open $report w]
  puts $stream "chain,position,instance,master"
  set lengths {}
  for {set strip 0} {$strip < $chains} {incr strip} {
    set chain [lindex $port_order $strip]
    set count [expr {$base + ($strip < $extra ? 1 : 0)}]
    set members [lrange $flops $start [expr {$start + $count - 1}]]
    incr start $count

    # strip halves and band height
    set half [expr {$count / 2}]
    set west [lrange $members 0 [expr {$half - 1}]]
    set east [lrange $members $half end]
    set x_min [lindex $members 0 1]
    set x_max [lindex $members end 1]
    set y_values [lsort -integer [lmap flop $members {lindex $flop 2}]]
    set area [expr {max(1.0, double($x_max - $x_min)) * max(1.0, double([lindex $y_values end] - [lindex $y_values 0]))}]
    set band [expr {max($band_floor, int(sqrt(2.0 * $area / $count)))}]
    set order [concat [moc_serpentine $west $band 1] [moc_serpentine $east $band 0]]

    # legal chain end
    set last [expr {[llength $order] - 1}]
    set position $last
    while {$position >= 0 && ![moc_may_end_chain [lindex $order $position 0]]} {
      incr position -1
    }
    if {$position < 0} {
      error "moc_scan_stitch: chain $chain has no flop that may end it"
    }
    if {$position != $last} {
      set tail [lindex $order $position]
      set order [linsert [lreplace $order $position $position] end $tail]
    }

    # scan_in, flops, scan_out
    set first [lindex $order 0 0]
    [$first findITerm SI] connect [moc_port_net "scan_in\[$chain\]"]
    set previous $first
    foreach flop [lrange $order 1 end] {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect [moc_scan_out_net $previous]
      set previous $inst
    }
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_bterm getNet]
    $out_bterm disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    $out_bterm connect [moc_scan_out_net $previous]

    set position 0
    foreach flop $order {
      set inst [lindex $flop 0]
      puts $stream "$chain,$position,[$inst getName],[[$inst getMaster] getName]"
      incr position
    }
    lappend lengths [llength $order]
  }
  close $stream
  set ties [moc_remove_idle_ties]
  puts "moc_scan_stitch: $total flops in $chains chains of [tcl::mathfunc::min {*}$lengths]\
    to [tcl::mathfunc::max {*}$lengths], $ties idle tie cells removed, order in $report"
  return $lengths
}

# split by location
proc moc_split_by_location {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [moc_split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [moc_split_by_location [lrange $sorted $half end] $size]
}

# The scan enables get a buffer tree by location, because a plain repair
# strings them along a chain of buffers (2.8 ns for 15,000 flops).
set ::moc_scan_enable_levels {
  {32 BUFx4f_ASAP7_75t_L}
  {8 BUFx8_ASAP7_75t_L}
  {8 BUFx12f_ASAP7_75t_L}
  {8 BUFx16f_ASAP7_75t_L}
}
proc moc_scan_enable_tree {} {
  set block [ord::get_db_block]
  set root [moc_port_net scan_en]

  # sinks behind placement's buffers
  set sinks {}
  set repeaters {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend repeaters $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks [list $iterm {*}[moc_centre $inst]]
      }
    }
  }
  foreach inst $repeaters {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $root
    }
    odb::dbNet_destroy $net
  }
  set level 0
  set buffers 0
  foreach spec $::moc_scan_enable_levels {
    lassign $spec size cell
    if {[llength $sinks] <= $size && $level > 0} {
      break
    }
    set master [[ord::get_db] findMaster $cell]
    set drivers {}
    set index 0
    foreach group [moc_split_by_location $sinks $size] {
      set name "scan_enable_${level}_$index"
      set net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set x 0
      set y 0
      foreach sink $group {
        lassign $sink iterm sink_x sink_y
        $iterm disconnect
        $iterm connect $net
        incr x $sink_x
        incr y $sink_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend drivers [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set sinks $drivers
    incr level
  }
  puts "moc_scan_enable_tree: [llength $repeaters] buffers removed, $buffers placed in $level levels,\
    [llength $sinks] on the port"
  return $level
}
