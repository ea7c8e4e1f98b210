# The trunk procedures of flow/trunk.tcl against the copies that the detailed
# route stage and the cut repair had at MOC_OLD_REV, on MOC_TRUNK_DB; run from the repository root:
# setarch $(uname -m) -R openroad -no_init -no_splash -threads 4 -exit tests/trunk_procs/compare.tcl
source flow/setup.tcl
source [expr {[info exists ::env(MOC_TRUNK_TCL)] ? $::env(MOC_TRUNK_TCL) : "flow/trunk.tcl"}]
set old_rev [expr {[info exists ::env(MOC_OLD_REV)] ? $::env(MOC_OLD_REV) : "ef207ab"}]
set failures 0
proc check {label condition} {
  set ok [uplevel 1 [list expr $condition]]
  puts "[expr {$ok ? "pass" : "FAIL"}]: $label"
  if {!$ok} {
    incr ::failures
  }
}

# a proc's whole text from a file's text, by its first line
proc proc_text {text head} {
  set start [string first $head $text]
  if {$start < 0} {
    error "no '$head'"
  }
  set body ""
  foreach line [split [string range $text $start end] \n] {
    append body $line \n
    if {[info complete $body]} break
  }
  return $body
}
set old_drt [exec git show $old_rev:flow/drt.tcl]
set old_cut [exec git show $old_rev:flow/cut_repair.tcl]
set stream [open flow/cut_repair.tcl]
set new_cut [read $stream]
close $stream
namespace eval old {}
foreach name {pin_windows block_lower_layers off_layer_nets} {
  namespace eval old [proc_text $old_drt "proc $name \{"]
}
namespace eval old [proc_text $old_cut "proc cut_off_layer_trunk \{"]
namespace eval new [proc_text $new_cut "proc cut_off_layer_trunk \{"]
# the old cut repair's windows and blockages, inline in its reroute session
set start [string first "    set reach \[expr \{round(0.3 * \[\$block getDbUnitsPerMicron\])\}\]" $old_cut]
set end [string first "\n  \}\n  # the trunk round keeps the access points" $old_cut]
check "old cut repair windows and blockages found at $old_rev" {$start >= 0 && $end > $start}
set chunk [string range $old_cut $start $end]
check "old cut repair code is complete" {[info complete $chunk]}
proc old::cut_windows {block tech trunk} "set blockages {}\n$chunk\nlist \$windows \$blockages"
# the new cut repair's line, as the reroute session runs it
check "new cut repair line found" {[regexp {\n\s*(set blockages \[moc_block_lower_layers [^\n]*)} $new_cut -> new_line]}
proc new::cut_windows {block trunk} "$new_line\nreturn \$blockages"
puts "old procs from $old_rev: [lsort [info procs old::*]]"

moc_read_db $::env(MOC_TRUNK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
# the trunk nets as a trunk round of the detailed route stage takes them
set trunk [lmap net [$block getNets] {
  expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || ![moc_is_trunk $net] ? [continue] : $net}
}]
puts "database $::env(MOC_TRUNK_DB): [llength $trunk] trunk nets, $dbu dbu/um"
proc names {nets} {
  lmap net $nets {$net getName}
}
# an obstruction list as layers and boxes, the obstructions destroyed
proc boxes {blockages} {
  set boxes [lmap blockage $blockages {
    set box [$blockage getBBox]
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  return $boxes
}
set obstructions [llength [$block getObstructions]]

set old_off [old::off_layer_nets $trunk]
set new_off [moc_off_layer_nets $block $trunk]
puts "off M6/M7: old [llength $old_off] ([names $old_off]), new [llength $new_off]"
check "off-layer nets (drt) equal, not empty" {[llength $new_off] > 0 && $old_off eq $new_off}
set old_cut_off [old::cut_off_layer_trunk $block]
set new_cut_off [new::cut_off_layer_trunk $block]
check "off-layer nets (cut repair) equal, and equal to the stage's" {$old_cut_off eq $new_cut_off && $new_cut_off eq [names $new_off]}
check "control: a net's list without its first offender differs" \
  {[names [moc_off_layer_nets $block [lrange $trunk 0 [lsearch $trunk [lindex $new_off 0]]-1]]] ne [names $old_off]}

foreach reach {0.3 0.8 1.0} {
  set old_windows [old::pin_windows $trunk $reach]
  check "windows of all trunk nets at $reach um equal ([llength $old_windows] windows)" \
    {[llength $old_windows] > 0 && $old_windows eq [moc_pin_windows $block $trunk $reach]}
}
check "control: windows at 0.31 um differ from those at 0.3 um" {[old::pin_windows $trunk 0.3] ne [moc_pin_windows $block $trunk 0.31]}

# round 1's windows, and round 4's (the offenders at 0.8 um, the others at 0.3 um)
set others [lmap net $trunk {expr {$net in $new_off ? [continue] : $net}}]
set round4 [concat [moc_pin_windows $block $others 0.3] [moc_pin_windows $block $new_off 0.8]]
foreach {label windows} [list "round 1" [moc_pin_windows $block $trunk 0.3] "round 4" $round4] {
  set old_boxes [boxes [old::block_lower_layers $windows]]
  set new_boxes [boxes [moc_block_lower_layers $block $windows]]
  set layers [lsort -unique [lmap box $new_boxes {lindex $box 0}]]
  check "$label blockages equal ([llength $new_boxes] on $layers)" {[llength $new_boxes] > 0 && $old_boxes eq $new_boxes && $layers eq {M2 M3 M4 M5}}
  set saved($label) $new_boxes
}
check "control: round 1's and round 4's blockages differ" {$saved(round 1) ne $saved(round 4)}

# the cut repair's trunk round over the nets that it would reroute
lassign [old::cut_windows $block $tech $new_off] old_windows old_blockages
set old_boxes [boxes $old_blockages]
set new_boxes [boxes [new::cut_windows $block $new_off]]
check "cut repair windows equal to moc_pin_windows at 0.3 um" {$old_windows eq [moc_pin_windows $block $new_off 0.3]}
check "cut repair blockages equal ([llength $new_boxes])" {[llength $new_boxes] > 0 && $old_boxes eq $new_boxes}
check "control: the cut repair's blockages differ from round 1's" {$new_boxes ne $saved(round 1)}
check "no obstruction left behind" {[llength [$block getObstructions]] == $obstructions}

puts [expr {$failures ? "TRUNK PROCS FAIL ($failures)" : "TRUNK PROCS PASS"}]
exit [expr {$failures ? 1 : 0}]
