# Spare cells for a metal-only change, placed and fixed in the floorplan (Architecture, 16; DR-29, DR-31)

# A group: its gates, two scan flops and one tie cell, all LVT, named spare_<group>_<cell>_<n> and spare_<group>_tielo.
set spare_flavour _ASAP7_75t_L
set spare_kinds {
  sdfh SDFHx1 2  xnor2 XNOR2xp5 2  ao22 AO22x1 2  aoi22 AOI22xp5 2  buf BUFx2 2
  nand2 NAND2xp5 4  nor2 NOR2xp33 4  inv INVx1 4
}
set spare_rows_per_group 4

# Every spare is stacked in the rows of its group with one free site after it;
# a cell of a padded class (flops, four-input cells, from the Liberty as
# flow/padding.tcl reads it) also keeps its own padding site each side.
source [file join [file dirname [info script]] padding.tcl]
set spare_padded [moc_liberty_classes]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_members [list [list tielo [$db findMaster TIELOx1$spare_flavour] 0]]
foreach {kind cell count} $spare_kinds {
  set master [$db findMaster $cell$spare_flavour]
  if {$master eq "NULL"} {
    error "spares: no master $cell$spare_flavour"
  }
  for {set n 0} {$n < $count} {incr n} {
    lappend spare_members [list $kind $master $n]
  }
}
set spare_row_widths [lrepeat $spare_rows_per_group $site_width]
set spare_layout {}
foreach member [lsort -integer -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $spare_members] {
  set master [lindex $member 1]
  set pad [expr {[dict exists $spare_padded [$master getName]] ? $site_width : 0}]
  set row [lsearch -exact -integer $spare_row_widths [tcl::mathfunc::min {*}$spare_row_widths]]
  lappend spare_layout [list {*}$member [expr {[lindex $spare_row_widths $row] + $pad}] $row]
  lset spare_row_widths $row [expr {[lindex $spare_row_widths $row] + [$master getWidth] + 2 * $pad + $site_width}]
}
set spare_width [tcl::mathfunc::max {*}$spare_row_widths]
set spare_height [expr {$spare_rows_per_group * $row_height}]

# Where a group may stand: on rows (the standard-cell area of the L, the macros
# and their halos cut out by the tap step), with the pin access rows kept clear,
# the rows within spare_keep_out of a halo or of the core edge, where the
# macros' and the ports' pins are reached, and off the channels' blocked middles.
set spare_keep_out [dbu 2.0]
set spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set spare_blocked {}
foreach blockage [$block getBlockages] {
  set property [odb::dbStringProperty_find $blockage moc_blockage]
  if {$property ne "NULL" && [$property getValue] eq "ring_channel"} {
    set box [$blockage getBBox]
    lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $spare_blocked] != [geometry macros ring pairs]} {
  error "spares: [llength $spare_blocked] ring channel blockages found, [geometry macros ring pairs] expected"
}
set spare_taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc spare_row_at {y x1 x2} {
  if {![dict exists $::spare_rows $y]} {
    return ""
  }
  foreach row [dict get $::spare_rows $y] {
    lassign $row low high orient
    if {$low <= $x1 && $high >= $x2} {
      return $orient
    }
  }
  return ""
}
proc spare_fits {x y} {
  set x2 [expr {$x + $::spare_width}]
  set y2 [expr {$y + $::spare_height}]
  set keep $::spare_keep_out
  set keep_rows [expr {(($keep + $::row_height - 1) / $::row_height) * $::row_height}]
  for {set row_y [expr {$y - $keep_rows}]} {$row_y < $y2 + $keep_rows} {incr row_y $::row_height} {
    if {[spare_row_at $row_y [expr {$x - $keep}] [expr {$x2 + $keep}]] eq ""} {
      return 0
    }
  }
  foreach box $::spare_blocked {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
      return 0
    }
  }
  for {set row_y $y} {$row_y < $y2} {incr row_y $::row_height} {
    if {![dict exists $::spare_taken $row_y]} continue
    foreach cell [dict get $::spare_taken $row_y] {
      lassign $cell cx1 cx2
      if {$x - $::site_width < $cx2 && $x2 + $::site_width > $cx1} {
        return 0
      }
    }
  }
  return 1
}
# the free origin nearest a group centre, within reach; "" if none
proc spare_origin {centre_x centre_y reach} {
  set x_step [expr {2 * $::site_width}]
  set offsets {}
  for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $::row_height} {
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $x_step} {
      if {hypot($dx, $dy) <= $reach} {
        lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
      }
    }
  }
  foreach offset [lsort -real -index 0 $offsets] {
    lassign $offset distance dx dy
    set y [expr {$::core_bottom + (($centre_y + $dy - $::spare_height / 2 - $::core_bottom) / $::row_height) * $::row_height}]
    set x [expr {$::core_left + (($centre_x + $dx - $::spare_width / 2 - $::core_left) / $::site_width) * $::site_width}]
    if {[spare_fits $x $y]} {
      return [list $x $y]
    }
  }
  return ""
}

# The grid: as many columns and rows of about spare_pitch as fill the core
# box, a centre at the middle of each cell of the grid, moved at most a third
# of the pitch to a free origin. A centre with none (on a macro, a blocked
# channel middle, a pin channel or the notch) is tried again last, up to half
# the pitch away, and gets a group there only where no group stands within
# half the pitch: the hole beside it, not a second group beside a neighbour.
set spare_pitch [dbu 25.0]
set columns [expr {max(1, round(double($core_right - $core_left) / $spare_pitch))}]
set lines [expr {max(1, round(double($core_top - $core_bottom) / $spare_pitch))}]
set pitch_x [expr {($core_right - $core_left) / $columns}]
set pitch_y [expr {($core_top - $core_bottom) / $lines}]
set spare_reach [expr {min($pitch_x, $pitch_y) / 3}]
set spare_centres {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend spare_centres [list grid [expr {$core_left + $column * $pitch_x + $pitch_x / 2}] \
      [expr {$core_bottom + $line * $pitch_y + $pitch_y / 2}]]
  }
}

# One more group at mid-height in each open strip beside a ring bank's pins
# (DR-31): between the bank's halo and the channel's blocked middle.
foreach box $spare_blocked {
  lassign $box bx1 by1 bx2 by2
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [geometry macros ring master]} continue
    set bank [$inst getBBox]
    if {[$bank yMax] < $by1 || [$bank yMin] > $by2} continue
    if {[$bank xMax] <= $bx1 && [$bank xMax] > $bx1 - [dbu [geometry macros ring channel_open_um]] - $site_width} {
      lappend spare_centres [list strip [expr {([$bank xMax] + $bx1) / 2}] [expr {([$bank yMin] + [$bank yMax]) / 2}]]
    } elseif {[$bank xMin] >= $bx2 && [$bank xMin] < $bx2 + [dbu [geometry macros ring channel_open_um]] + $site_width} {
      lappend spare_centres [list strip [expr {([$bank xMin] + $bx2) / 2}] [expr {([$bank yMin] + [$bank yMax]) / 2}]]
    }
  }
}

# place, connect and fix each group
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
  error "spares: clk or scan_en has no net"
}
set spare_report {}
set spare_group 0
set spare_dropped 0
set spare_placed {}
set spare_holes {}
while {[llength $spare_centres]} {
  set spare_centres [lassign $spare_centres centre]
  lassign $centre kind centre_x centre_y
  set reach [dict get [list grid $spare_reach hole [expr {min($pitch_x, $pitch_y) / 2}] \
    strip [dbu [geometry macros ring channel_open_um]]] $kind]
  set origin [spare_origin $centre_x $centre_y $reach]
  if {$origin ne "" && $kind eq "hole"} {
    lassign $origin x0 y0
    foreach placed $spare_placed {
      if {hypot([lindex $placed 0] - $x0, [lindex $placed 1] - $y0) < min($pitch_x, $pitch_y) / 2} {
        set origin ""
        break
      }
    }
  }
  if {$origin eq ""} {
    if {$kind eq "strip"} {
      error "spares: no free place in the open strip at ([um $centre_x], [um $centre_y]) um"
    }
    if {$kind eq "grid"} {
      lappend spare_holes [list hole $centre_x $centre_y]
    } else {
      incr spare_dropped
    }
    if {![llength $spare_centres]} {
      set spare_centres $spare_holes
      set spare_holes {}
    }
    continue
  }
  lassign $origin x0 y0
  lappend spare_placed $origin
  set prefix [format spare_%02d $spare_group]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  foreach member $spare_layout {
    lassign $member cell master n offset row
    set name [expr {$cell eq "tielo" ? "${prefix}_tielo" : "${prefix}_${cell}_$n"}]
    set inst [odb::dbInst_create $block $master $name]
    set y [expr {$y0 + $row * $row_height}]
    set x [expr {$x0 + $offset}]
    $inst setOrient [spare_row_at $y $x [expr {$x + [$master getWidth]}]]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend spare_taken $y [list $x [expr {$x + [$master getWidth]}]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {$cell eq "tielo"} {
        $iterm connect $tie_net
      } elseif {$cell eq "sdfh"} {
        switch $pin {
          CLK {$iterm connect $clock_net}
          SE {$iterm connect $scan_enable_net}
          D {$iterm connect $tie_net}
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
  }
  lappend spare_report [list $prefix $kind [um $centre_x] [um $centre_y] [um [expr {$x0 + $spare_width / 2}]] \
    [um [expr {$y0 + $spare_height / 2}]]]
  incr spare_group
  if {![llength $spare_centres]} {
    set spare_centres $spare_holes
    set spare_holes {}
  }
}

set stream [open $reports/spares.rpt w]
puts $stream "spare groups: $spare_group ([llength [lsearch -all -index 1 $spare_report strip]] in the open strips,\
  [llength [lsearch -all -index 1 $spare_report hole]] in holes of the grid),\
  [llength $spare_layout] cells a group with its tie, [expr {$spare_group * [llength $spare_layout]}] cells;\
  grid $columns x $lines at [format %.2f [um $pitch_x]] x [format %.2f [um $pitch_y]] um, $spare_dropped grid centres without a free place;\
  group [format %.3f [um $spare_width]] x [format %.3f [um $spare_height]] um"
puts $stream [format "%-9s %-5s %9s %9s %9s %9s" group kind centre_x centre_y group_x group_y]
foreach line $spare_report {
  puts $stream [format "%-9s %-5s %9.2f %9.2f %9.2f %9.2f" {*}$line]
}
close $stream
puts "spares: $spare_group groups, $spare_dropped grid centres without a free place"
