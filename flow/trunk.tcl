# Clock trunk nets, their route guides and pin windows, shared by the route and ECO stages

# Trunk nets: every clock net that drives a buffer or a clock gate, whatever
# register or macro clock pins it drives besides (Requirements, 5)
proc moc_is_trunk {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    if {![get_property [get_pins [$iterm getName /]] is_register_clock]} {
      return 1
    }
  }
  return 0
}

# The route guides of the nets, to be put back by moc_restore_guides after
# a route that drops or replaces them
proc moc_save_guides {nets} {
  set saved {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
  }
  return $saved
}
proc moc_restore_guides {saved} {
  foreach entry $saved {
    lassign $entry net layer via_layer x1 y1 x2 y2 congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

# pin boxes of the nets, widened by a reach in um, in dbu
proc moc_pin_windows {block nets reach_um} {
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set windows {}
  foreach net $nets {
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  return $windows
}

# M2 to M5 blocked over the die less the windows, in horizontal bands cut
# at every window edge; the obstructions made
proc moc_block_lower_layers {block windows} {
  set tech [$block getTech]
  set die [$block getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    lappend edges [expr {max([$die yMin], min([$die yMax], $y1))}] [expr {max([$die yMin], min([$die yMax], $y2))}]
  }
  set edges [lsort -integer -unique $edges]
  set cover {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set y1 [lindex $edges $i]
    set y2 [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach window $windows {
      if {[lindex $window 1] <= $y1 && [lindex $window 3] >= $y2} {
        lappend spans [list [lindex $window 0] [lindex $window 2]]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend cover [list $x $y1 $x1 $y2]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < [$die xMax]} {
      lappend cover [list $x $y1 [$die xMax] $y2]
    }
  }
  set blockages {}
  foreach layer {M2 M3 M4 M5} {
    foreach box $cover {
      lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
    }
  }
  return $blockages
}

# the nets of a list with a wire off M6 and M7 outside 1 um of their own
# pins, as the clock-trunk rule reads them
proc moc_off_layer_nets {block nets} {
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $nets {
    if {[$net getWire] eq "NULL"} continue
    set windows [moc_pin_windows $block [list $net] 1.0]
    set off 0
    $paths begin [$net getWire]
    while {!$off && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] in {M6 M7}} continue
        set inside 0
        foreach window $windows {
          lassign $window x1 y1 x2 y2
          if {$x1 <= [$shape xMin] && $y1 <= [$shape yMin] && [$shape xMax] <= $x2 && [$shape yMax] <= $y2} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          set off 1
          break
        }
      }
    }
    if {$off} {
      lappend found $net
    }
  }
  return $found
}

# Nets as {name windows} pairs put in groups, in order of name: each net
# joins the first group in which no net has a window less than gap (dbu)
# from one of its own in x and in y, or else a group of its own. The groups
# as lists of names.
proc moc_window_groups {items gap} {
  set groups {}
  foreach item [lsort -index 0 $items] {
    lassign $item name windows
    set placed 0
    for {set g 0} {$g < [llength $groups] && !$placed} {incr g} {
      set near 0
      foreach member [lindex $groups $g] {
        foreach window $windows {
          lassign $window x1 y1 x2 y2
          foreach other [lindex $member 1] {
            lassign $other ox1 oy1 ox2 oy2
            if {max($ox1 - $x2, $x1 - $ox2) < $gap && max($oy1 - $y2, $y1 - $oy2) < $gap} {
              set near 1
              break
            }
          }
          if {$near} break
        }
        if {$near} break
      }
      if {!$near} {
        lset groups $g [concat [lindex $groups $g] [list $item]]
        set placed 1
      }
    }
    if {!$placed} {
      lappend groups [list $item]
    }
  }
  return [lmap group $groups {lmap member $group {lindex $member 0}}]
}
