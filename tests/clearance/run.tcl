# The clock tree's clearance from the macros' row ends (flow/clearance.tcl),
# on a placed database: trunk buffers added in a keep-out must be moved out
# and legalized, one already clear must stay, and with keep-outs widened by
# 400 um at the row ends (no clear site within reach of the buffer west of
# the staging macros) the procedure must fail.
# Usage: openroad -no_init -exit tests/clearance/run.tcl (MOC_BUILD names the build)

source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] .. .. flow padding.tcl]
source [file join [file dirname [info script]] .. .. flow clearance.tcl]
moc_read_db $moc_build/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc expect {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "clearance: $text: yes"
  } else {
    puts "clearance: $text: NO"
    incr ::failures
  }
}

# test buffers: in the 9.5 um channel between remap banks 0 and 1, in the
# strip west of the staging macros, and in the open placement south of the banks
moc_set_macro_keepouts 6.0
set cases {clock_tile_9001 {72.6 88.4} clock_trunk_9_1 {13.3 119.3} clock_tile_9002 {150.0 62.0}}
foreach {name location} $cases {
  set inst [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] $name]
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
moc_apply_padding
detailed_placement
set offenders [lmap inst [moc_tree_offenders] {$inst getName}]
expect {"clock_tile_9001" in $offenders && "clock_trunk_9_1" in $offenders} "both buffers in keep-outs are found"
expect {"clock_tile_9002" ni $offenders} "the buffer in the open is not"
set clear_before [moc_centre_of [$block findInst clock_tile_9002]]
set moved [moc_keep_tree_clear test stdout]
expect {$moved == [llength $offenders]} "every one found is moved ($moved)"
expect {[llength [moc_tree_offenders]] == 0} "none is left in a keep-out"
expect {[moc_centre_of [$block findInst clock_tile_9002]] eq $clear_before} "the clear buffer stays"
check_placement

# a bad input: keep-outs widened by 400 um at the row ends, so that the
# staging macros' keep-out spans the die and no site within reach is clear
moc_set_macro_keepouts 400.0
set failed [catch {moc_keep_tree_clear fault stdout} message]
expect {$failed && [string match "*no clear site*" $message]} "keep-outs 400 um wide fail the procedure ($message)"

if {$failures} {
  puts "tree clearance: FAIL ($failures)"
  exit 1
}
puts "tree clearance: PASS"
