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

# a net's wire replaced by a copy of a wire of another block (none if the
# source is NULL)
proc moc_copy_wire {net source} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$source ne "NULL"} {
    [odb::dbWire_create $net] append $source
  }
}

# Nets held as fixed shapes through a route: each becomes a special net
# without guides (they are saved), its wire copied into special wires, since
# the router reads no wire of a special net. moc_release_nets puts back the
# wires from the database the session read, and the guides.
proc moc_hold_nets {block nets} {
  set saved [moc_save_guides $nets]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $nets {
    $net setSpecial
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    if {[$net getWire] eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set via_box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
  }
  return $saved
}
proc moc_release_nets {block nets db_path saved} {
  set db_in [odb::dbDatabase_create]
  odb::read_db $db_in $db_path
  set block_in [[$db_in getChip] getBlock]
  foreach net $nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    moc_copy_wire $net [[$block_in findNet [$net getName]] getWire]
  }
  odb::dbDatabase_destroy $db_in
  moc_restore_guides $saved
}

# Open windows around trunk pins, cut apart where they would touch: {nets
# reach_um} pairs in, windows in dbu out, in the order of the pins' left
# edges. Windows of pins a row or two apart overlap, and a chain of them
# is a corridor on M2 to M5 between two pins of one net: five clock gates
# cloned for one cluster (u_xbus/_26691.._26697 clone 15, build S1 of
# a9f9f59), stacked in six rows, chained their windows over 2.5 um, and the
# trunk rounds joined two gates of clock_tile_29_output, 1.6 um apart, by an
# M3 wire through them, off M6/M7 beyond the rule's 1 um. Each window is
# cut apart from every window that comes within gap_um of it, by a band of
# gap_um (or the whole space between the pins where that is less) midway
# between the two pins, across the axis in which they lie further apart; so
# every wire between such a pin and any other runs on M6 or M7. The
# procedure writes how many pairs it cut and stops if a cut window still
# touches another.
proc moc_trunk_windows {block groups {gap_um 0.018}} {
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($gap_um * $dbu)}]
  set pins {}
  foreach group $groups {
    lassign $group nets reach_um
    set reach [expr {round($reach_um * $dbu)}]
    foreach net $nets {
      foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $reach]
      }
    }
  }
  set pins [lsort -integer -index 0 $pins]
  set windows [lmap pin $pins {
    lassign $pin x1 y1 x2 y2 reach
    list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]
  }]
  set reaches [lmap pin $pins {lindex $pin 4}]
  set max_reach [tcl::mathfunc::max 0 {*}$reaches]
  set n [llength $pins]
  set cut 0
  set overlapping 0
  for {set i 0} {$i < $n} {incr i} {
    lassign [lindex $pins $i] ax1 ay1 ax2 ay2 areach
    for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
      lassign [lindex $pins $j] bx1 by1 bx2 by2 breach
      # pins sorted by their left edge: none further right can come near
      if {$bx1 - $ax2 > $areach + $max_reach + $gap} break
      lassign [lindex $windows $i] wax1 way1 wax2 way2
      lassign [lindex $windows $j] wbx1 wby1 wbx2 wby2
      if {max($wbx1 - $wax2, $wax1 - $wbx2) >= $gap || max($wby1 - $way2, $way1 - $wby2) >= $gap} continue
      set gx [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
      set gy [expr {max($by1 - $ay2, $ay1 - $by2)}]
      if {$gx <= 0 && $gy <= 0} {
        # pin boxes that overlap (two pins of one cell) share what they reach
        incr overlapping
        continue
      }
      # index 1 and 3 for y, 0 and 2 for x; lo and hi are the pins below
      # (left) and above (right)
      if {$gy >= $gx} {
        set low 1
        set high 3
        set space $gy
      } else {
        set low 0
        set high 2
        set space $gx
      }
      if {[lindex $pins $i $low] <= [lindex $pins $j $low]} {
        set lo $i
        set hi $j
      } else {
        set lo $j
        set hi $i
      }
      set edge_lo [lindex $pins $lo $high]
      set edge_hi [lindex $pins $hi $low]
      set band [expr {min($gap, $space)}]
      set band_lo [expr {($edge_lo + $edge_hi - $band) / 2}]
      set band_hi [expr {$band_lo + $band}]
      lset windows $lo $high [expr {min([lindex $windows $lo $high], $band_lo)}]
      lset windows $hi $low [expr {max([lindex $windows $hi $low], $band_hi)}]
      incr cut
    }
  }
  # no two windows of pins apart may touch now
  for {set i 0} {$i < $n} {incr i} {
    lassign [lindex $windows $i] wax1 way1 wax2 way2
    lassign [lindex $pins $i] ax1 ay1 ax2 ay2 areach
    for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
      lassign [lindex $pins $j] bx1 by1 bx2 by2 breach
      if {$bx1 - $ax2 > $areach + $max_reach + $gap} break
      if {max($bx1 - $ax2, $ax1 - $bx2) <= 0 && max($by1 - $ay2, $ay1 - $by2) <= 0} continue
      lassign [lindex $windows $j] wbx1 wby1 wbx2 wby2
      if {max($wbx1 - $wax2, $wax1 - $wbx2) <= 0 && max($wby1 - $way2, $way1 - $wby2) <= 0} {
        error "trunk windows: the windows of pins at ([lrange [lindex $pins $i] 0 3]) and ([lrange [lindex $pins $j] 0 3]) still touch"
      }
    }
  }
  puts "trunk windows: $n pins, $cut pairs of windows cut apart, $overlapping pairs of overlapping pins left joined"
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
