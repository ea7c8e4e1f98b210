# Clearance of the clock tree's trunk, tile and root buffers from the rows
# that end at a macro, shared by the clock-tree and global-route stages.
#
# Such a row end is fed from one side only: two tile buffers there beside
# remap bank 5 took the VDD drop to 2.47% (routed run of 76ee65a). The tree
# stage places these buffers 6 um clear of each macro's halo in x, but
# legalization could move one back: on the rebuild of 0c2a12d an
# H-tree buffer stood 0.2 um from the staging macro's halo and gave the worst
# VSS drop, 1.94% against the 2% limit (make ir-spec). moc_keep_tree_clear
# therefore holds the rule after every legalization that may move them; it
# also finds the buffers that the tree's own placement could not clear, such
# as a tile buffer in the 9.5 um channel between two remap banks, whose
# keep-outs overlap. Leaf drivers stay with their sinks and are not held.

proc moc_set_macro_keepouts {clearance_um} {
  set halo [expr {round([dict get $::geometry macro_halo_um] * $::dbu)}]
  set clearance [expr {round($clearance_um * $::dbu)}]
  set ::macro_keepouts {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::macro_keepouts [list [expr {[$box xMin] - $halo - $clearance}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo + $clearance}] [expr {[$box yMax] + $halo}]]
  }
  return [llength $::macro_keepouts]
}

# the keep-out box that holds a point strictly inside, or {}
proc in_keepout {x y} {
  foreach box $::macro_keepouts {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $box
    }
  }
  return {}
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

# the nearest keep-out edge for a point inside one, within the core and the L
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

proc moc_is_tree_buffer {inst} {
  regexp {^clock_(root$|trunk_|tile_|repeater_)} [$inst getName]
}
proc moc_centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc moc_tree_offenders {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![moc_is_tree_buffer $inst]} continue
    if {[in_keepout {*}[moc_centre_of $inst]] ne ""} {
      lappend found $inst
    }
  }
  return $found
}

# The legal spot nearest the location (in x plus y) for the master: on a row
# of its height, on the site grid, its centre outside every keep-out and
# inside the L, off fixed and locked cells and hard blockages (boxes). Rows
# are taken in order of their distance, until none can give a nearer spot.
proc moc_clear_site {master location occupied} {
  lassign $location x y
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [expr {round(40.0 * $::dbu)}]
  set near {}
  foreach taken $occupied {
    lassign $taken ox1 oy1 ox2 oy2
    if {$ox2 > $x - $reach && $ox1 < $x + $reach && $oy2 > $y - $reach && $oy1 < $y + $reach} {
      lappend near $taken
    }
  }
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box dy] != $height} continue
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dy > $reach} continue
    lappend rows [list $dy $row]
  }
  set best {}
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry dy row
    if {$best ne "" && $dy >= [lindex $best 3]} break
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set ideal [expr {round(double($x - $width / 2 - $origin) / $site)}]
    for {set offset 0} {$offset * $site <= $reach} {incr offset} {
      if {$best ne "" && $dy + $offset * $site - $site >= [lindex $best 3]} break
      set found 0
      foreach sign {1 -1} {
        set x0 [expr {$origin + ($ideal + $sign * $offset) * $site}]
        set x1 [expr {$x0 + $width}]
        if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
        set cx [expr {($x0 + $x1) / 2}]
        if {[in_keepout $cx $cy] ne "" || [into_l [list $cx $cy]] ne [list $cx $cy]} continue
        set free 1
        foreach taken $near {
          lassign $taken ox1 oy1 ox2 oy2
          if {$x0 < $ox2 && $x1 > $ox1 && [$box yMin] < $oy2 && [$box yMax] > $oy1} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set distance [expr {abs($cx - $x) + $dy}]
        if {$best eq "" || $distance < [lindex $best 3]} {
          set best [list $x0 [$box yMin] [$row getOrient] $distance]
        }
        set found 1
      }
      if {$found} break
    }
  }
  return $best
}

# Move each trunk, tile and root buffer that legalization left in a keep-out
# to the nearest clear site, hold it there while the cells around it are
# legalized again, and fail if one is still in a keep-out. The lines of the
# report go to the stream.
proc moc_keep_tree_clear {stage stream} {
  set offenders [moc_tree_offenders]
  puts $stream "$stage: [llength $offenders] trunk, tile or root buffers in a keep-out after legalization"
  if {![llength $offenders]} {
    return 0
  }
  set occupied {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set held {}
  foreach inst $offenders {
    set before [moc_centre_of $inst]
    set spot [moc_clear_site [$inst getMaster] $before $occupied]
    if {$spot eq ""} {
      error "$stage: no clear site within 40 um of [$inst getName] at [lmap v $before {expr {$v / double($::dbu)}}]"
    }
    lassign $spot x0 y0 orient distance
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend held $inst
    lassign $before bx by
    lassign [moc_centre_of $inst] ax ay
    puts $stream [format "  %s from (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] \
      [expr {$bx / double($::dbu)}] [expr {$by / double($::dbu)}] [expr {$ax / double($::dbu)}] [expr {$ay / double($::dbu)}]]
  }
  moc_apply_padding
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set left [moc_tree_offenders]
  puts $stream "$stage: [llength $held] moved and held during legalization, [llength $left] left in a keep-out"
  if {[llength $left]} {
    error "$stage: [join [lmap inst $left {$inst getName}] {, }] still in a keep-out of the macros' row ends"
  }
  return [llength $held]
}

# Hold the trunk, tile and root buffers where they are through the later
# legalizations of a stage; returns those set LOCKED, to be set PLACED again.
proc moc_lock_tree_buffers {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[moc_is_tree_buffer $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
