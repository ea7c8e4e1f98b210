# Trunk pins whose open windows chain (the cause of the clock-trunk misses of
# build S1 of a9f9f59), and trunk pins near the feed landings.
# Usage: MOC_BUILD=build [MOC_DB=db] openroad -no_init -no_splash -exit scripts/trunk_windows.tcl
# (the database defaults to the build's 6_drt.odb)
# For each reach the trunk rounds use (0.3 um; 0.8 um in round 4), the trunk
# pins' windows as the rounds opened them before release 1.3's fix
# (moc_pin_windows) and as they open them now (moc_trunk_windows) are joined
# where they touch. A pair of pins of one net in one chain of windows is
# counted; it is exposed when the pins lie more than the clock-trunk rule's
# 1 um apart, so that a wire between them through the chain breaks the rule.
# With the cut windows no pair may be left: the script ends "TRUNK WINDOWS
# FAIL" if one is (MOC_TRUNK_WINDOWS_UNCUT=1, its bad input, must fail). A landing is an M8 bar of the landing width or an M9 bar
# of the landing height (Specification, power grid); a trunk pin within
# near_um of one is counted.
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow trunk.tcl]
if {![info exists ::env(MOC_DB)]} {
  set ::env(MOC_DB) $moc_build/6_drt.odb
}
moc_read_db $::env(MOC_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set near_um 3.0
set rule_um 1.0
set trunk {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[moc_is_trunk $net]} {
    lappend trunk $net
  }
}
# pins in the order moc_pin_windows lists them, with their net
set pins {}
foreach net $trunk {
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc find {i} {
  while {$::parent($i) != $i} {
    set ::parent($i) $::parent($::parent($i))
    set i $::parent($i)
  }
  return $i
}
# pairs of one net's pins in one chain of touching windows: {all exposed}
proc chained_pairs {windows} {
  global pins parent rule_um dbu
  set n [llength $windows]
  for {set i 0} {$i < $n} {incr i} {
    set parent($i) $i
  }
  set order {}
  for {set i 0} {$i < $n} {incr i} {
    lappend order [list $i [lindex $windows $i 0]]
  }
  set order [lsort -integer -index 1 $order]
  for {set a 0} {$a < $n} {incr a} {
    set i [lindex $order $a 0]
    lassign [lindex $windows $i] ax1 ay1 ax2 ay2
    for {set b [expr {$a + 1}]} {$b < $n} {incr b} {
      set j [lindex $order $b 0]
      lassign [lindex $windows $j] bx1 by1 bx2 by2
      if {$bx1 > $ax2} break
      if {$bx1 <= $ax2 && $ax1 <= $bx2 && $by1 <= $ay2 && $ay1 <= $by2} {
        set parent([find $i]) [find $j]
      }
    }
  }
  set members [dict create]
  for {set i 0} {$i < $n} {incr i} {
    dict lappend members "[find $i] [lindex $pins $i 0]" $i
  }
  set all 0
  set exposed 0
  set examples {}
  set rule [expr {round($rule_um * $dbu)}]
  dict for {key list} $members {
    for {set x 0} {$x < [llength $list]} {incr x} {
      lassign [lindex $pins [lindex $list $x]] net px1 py1 px2 py2
      for {set y [expr {$x + 1}]} {$y < [llength $list]} {incr y} {
        lassign [lindex $pins [lindex $list $y]] - qx1 qy1 qx2 qy2
        incr all
        if {max($qx1 - $px2, $px1 - $qx2) > $rule || max($qy1 - $py2, $py1 - $qy2) > $rule} {
          incr exposed
          if {[llength $examples] < 5} {
            lappend examples [format "%s: pins at (%.3f, %.3f) and (%.3f, %.3f)" $net \
              [expr {$px1 / double($dbu)}] [expr {$py1 / double($dbu)}] [expr {$qx1 / double($dbu)}] [expr {$qy1 / double($dbu)}]]
          }
        }
      }
    }
  }
  list $all $exposed $examples
}
set failed 0
puts "trunk windows of [file tail $::env(MOC_DB)]: [llength $trunk] trunk nets, [llength $pins] pins"
foreach reach {0.3 0.8} {
  set raw [moc_pin_windows $block $trunk $reach]
  lassign [chained_pairs $raw] all exposed examples
  puts "reach $reach um, windows uncut: $all pairs of one net's pins chained, $exposed more than $rule_um um apart"
  foreach example $examples {
    puts "  e.g. $example"
  }
  # the check's bad input: MOC_TRUNK_WINDOWS_UNCUT=1 takes the uncut windows for the cut ones
  if {[info exists ::env(MOC_TRUNK_WINDOWS_UNCUT)]} {
    set cut $raw
  } else {
    set cut [moc_trunk_windows $block [list [list $trunk $reach]]]
  }
  lassign [chained_pairs $cut] all exposed examples
  puts "reach $reach um, windows cut apart: $all pairs of one net's pins chained, $exposed more than $rule_um um apart"
  foreach example $examples {
    puts "  e.g. $example"
  }
  if {$all} {
    set failed 1
  }
}
# landings
set width8 [expr {round([dict get $::geometry power landing m8_width_um] * $dbu)}]
set height9 [expr {round([dict get $::geometry power landing height_um] * $dbu)}]
set landings {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {($layer eq "M8" && [$box getDX] == $width8 && [$box getDY] > $width8) ||
          ($layer eq "M9" && [$box getDY] == $height9 && [$box getDX] > $height9)} {
        lappend landings [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set near [expr {round($near_um * $dbu)}]
set close 0
set close_examples {}
foreach pin $pins {
  lassign $pin net x1 y1 x2 y2
  foreach landing $landings {
    lassign $landing layer lx1 ly1 lx2 ly2
    if {max($lx1 - $x2, $x1 - $lx2) <= $near && max($ly1 - $y2, $y1 - $ly2) <= $near} {
      incr close
      if {[llength $close_examples] < 5} {
        lappend close_examples [format "%s pin at (%.3f, %.3f), %s landing (%.2f, %.2f)-(%.2f, %.2f)" $net \
          [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $layer \
          [expr {$lx1 / double($dbu)}] [expr {$ly1 / double($dbu)}] [expr {$lx2 / double($dbu)}] [expr {$ly2 / double($dbu)}]]
      }
      break
    }
  }
}
puts "landings: [llength $landings] bars (M8 [dict get $::geometry power landing m8_width_um] um wide, M9 [dict get $::geometry power landing height_um] um high); $close trunk pins within $near_um um of one"
foreach example $close_examples {
  puts "  e.g. $example"
}
puts [expr {$failed ? "TRUNK WINDOWS FAIL" : "TRUNK WINDOWS PASS"}]
