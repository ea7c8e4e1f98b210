# Round 4's grouping (moc_window_groups) on synthetic nets, and the stage's
# pass sequence (drt.tcl's outer loop) with a stand-in for each pass; tclsh, from the repository root
source flow/trunk.tcl
set failures 0
proc check {label condition} {
  set ok [uplevel 1 [list expr $condition]]
  puts "[expr {$ok ? "pass" : "FAIL"}]: $label"
  if {!$ok} {
    incr ::failures
  }
}

# windows of a net with one pin box at (x, y) um, 0.2 um square, widened by 0.8 um, at 1000 dbu/um
proc net {name args} {
  set windows {}
  foreach {x y} $args {
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    lappend windows [list [expr {$x - 800}] [expr {$y - 800}] [expr {$x + 1000}] [expr {$y + 1000}]]
  }
  list $name $windows
}
set gap 2000

# Independent of the proc: names of a grouping that break it (two nets of one
# group with windows less than the gap apart on both axes, a net missing or twice)
proc bad_pairs {items groups gap} {
  set windows [dict create]
  foreach item $items {
    dict set windows {*}$item
  }
  set bad {}
  foreach group $groups {
    foreach a $group {
      foreach b $group {
        if {[string compare $a $b] >= 0} continue
        foreach wa [dict get $windows $a] {
          foreach wb [dict get $windows $b] {
            lassign $wa ax1 ay1 ax2 ay2
            lassign $wb bx1 by1 bx2 by2
            set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
            set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
            if {$dx < $gap && $dy < $gap} {
              lappend bad "$a~$b"
            }
          }
        }
      }
    }
  }
  set names [lsort [concat {*}$groups]]
  if {$names ne [lsort [dict keys $windows]]} {
    lappend bad "nets [join $names ,] against [join [lsort [dict keys $windows]] ,]"
  }
  lsort -unique $bad
}

# pins 0.2 um square, windows 1.8 um: a, b 1.5 um apart (windows
# overlapping); d between a and b; c 50 um away, e 3.6 um from c (windows
# 1.8 um apart); f with a pin far off and one beside c and e; g far from all;
# h 3.8 um from g (windows 2.0 um apart, not less than the gap)
set items [list [net clock_a 10 10] [net clock_b 11.5 10] [net clock_c 60 10] [net clock_d 10.75 11] \
  [net clock_e 63.6 10] [net clock_f 100 100 62 12] [net clock_g 10 60] [net clock_h 13.8 60]]
set groups [moc_window_groups $items $gap]
puts "groups: [join $groups {; }]"
check "a and b split, c and e split, d (near a and b) and f (near c and e) in a third group" \
  {[lindex $groups 0] eq {clock_a clock_c clock_g clock_h} && [lindex $groups 1] eq {clock_b clock_e} && [lindex $groups 2] eq {clock_d clock_f}}
check "far nets (c, g, h at 2.0 um exactly) kept with a" {{clock_c} in [lindex $groups 0] && {clock_h} in [lindex $groups 0]}
check "no two nets of a group within 2 um, every net once" {[bad_pairs $items $groups $gap] eq {}}
check "the checker finds a grouping of all nets in one pass bad" {[llength [bad_pairs $items [list [lmap item $items {lindex $item 0}]] $gap]] > 0}
check "the checker finds a grouping that leaves a net out bad" {[llength [bad_pairs $items [lrange $groups 0 1] $gap]] > 0}
set shuffled [lsort -command {apply {{a b} {string compare [string reverse [lindex $a 0]] [string reverse [lindex $b 0]]}}} $items]
check "same groups for the nets in another order" {[moc_window_groups $shuffled $gap] eq $groups}
check "one net (the release builds): one pass" {[moc_window_groups [list [net clock_trunk_3_19_output 20 20]] $gap] eq {clock_trunk_3_19_output}}
check "far nets only: one pass" {[llength [moc_window_groups [list [net n1 0 0] [net n2 30 0] [net n3 0 30]] $gap]] == 1}
check "no net: no pass" {[moc_window_groups {} $gap] eq {}}
check "1.999 um apart: split" {[llength [moc_window_groups [list [net n1 0 0] [net n2 3.799 0]] $gap]] == 2}

# The stage's pass sequence: its outer loop taken from drt.tcl and run with
# a stand-in for each pass's session that writes trunk_groups.txt in pass 4
set stream [open flow/drt.tcl]
set text [read $stream]
close $stream
set first [string first "set passes \{1 2 3 4\}" $text]
set last [string first "unset ::env(MOC_TRUNK_PASS) ::env(MOC_TRUNK_IN)" $text]
check "drt.tcl's pass loop found" {$first >= 0 && $last > $first}
set loop [string range $text $first [expr {$last + [string length "unset ::env(MOC_TRUNK_PASS) ::env(MOC_TRUNK_IN)"] - 1}]]
rename exec real_exec
proc exec {args} {
  set pass $::env(MOC_TRUNK_PASS)
  lappend ::seen "$pass<[file tail $::env(MOC_TRUNK_IN)]"
  if {$pass eq "4"} {
    set stream [open $::reports/trunk_groups.txt w]
    puts $stream [join $::fake_groups \n]
    close $stream
  }
  set stream [open $::moc_build/6_trunk_$pass.odb w]
  puts -nonewline $stream "pass $pass"
  close $stream
}
foreach {fake_groups wanted} {
  {} {1<5_grt.odb 2<6_trunk_1.odb 3<6_trunk_2.odb 4<6_trunk_3.odb}
  {clock_trunk_3_19_output} {1<5_grt.odb 2<6_trunk_1.odb 3<6_trunk_2.odb 4<6_trunk_3.odb}
  {{clock_a clock_c} clock_b clock_d} {1<5_grt.odb 2<6_trunk_1.odb 3<6_trunk_2.odb 4<6_trunk_3.odb 4_2<6_trunk_4.odb 4_3<6_trunk_4_2.odb}
} {
  set moc_build [file join [real_exec mktemp -d] moc]
  set reports $moc_build/reports/drt
  file mkdir $reports
  set seen {}
  eval $loop
  set stream [open $moc_build/6_trunk.odb]
  set final [read $stream]
  close $stream
  check "[llength $fake_groups] groups: passes $seen, 6_trunk.odb from $final" \
    {$seen eq $wanted && $final eq "pass [lindex [split [lindex $seen end] <] 0]" && ![info exists ::env(MOC_TRUNK_IN)]}
  file delete -force [file dirname $moc_build]
}

puts [expr {$failures ? "TRUNK GROUPS FAIL ($failures)" : "TRUNK GROUPS PASS"}]
exit [expr {$failures ? 1 : 0}]
