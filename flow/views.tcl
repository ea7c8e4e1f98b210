# Hand-off views: 6_final.odb and 6_final.gds in; views/ (GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode, pin order, rule report) out; no database written

set views [expr {[info exists ::env(MOC_BUILD)] ? $::env(MOC_BUILD) : "build/moc"}]/views

# a view's first line says what it is and which target writes it
proc write_with_header {written file header} {
  set channel [open $file w]
  puts $channel $header
  set source [open $written]
  fcopy $source $channel
  close $source
  close $channel
  file delete $written
}

# Each corner's timing model is written in a session that holds its corner
# alone: with several corners loaded, every model gets the slow clock-to-output.
# The model's SDC is the clock alone, without the ports' driving cells, which
# write_timing_model would count into every arc.
if {[info exists ::env(MOC_VIEW_CORNER)]} {
  set corner $::env(MOC_VIEW_CORNER)
  foreach file $::env(MOC_VIEW_LIBERTY) {
    read_liberty $file
  }
  read_db [file dirname $views]/6_final.odb
  read_spef $views/moc_$corner.spef
  read_sdc $views/moc_model.sdc
  write_timing_model -library_name moc_$corner -cell_name moc $views/moc_$corner.lib.new
  write_with_header $views/moc_$corner.lib.new $views/moc_$corner.lib \
    "/* moc timing model at [string toupper $corner], from the routed block with moc_model.sdc; written by make views, committed by make views-commit */"
  exit
}

# Each mode's SDC is read in a session of its own, since OpenSTA cannot clear
# constraints. Port budgets count from the mean clock arrival, so the session
# reads both corners' parasitics before it picks the reference register.
if {[info exists ::env(MOC_VIEW_MODE)]} {
  source [file join [file dirname [info script]] setup.tcl]
  moc_read_db $moc_build/6_final.odb
  set mode $::env(MOC_VIEW_MODE)
  foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $views/moc_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/moc_$mode.sdc.new
  # write_sdc lists the macros' derates (one early and one late line for each
  # macro in each corner's library) in the order of a table keyed by the
  # library cells' addresses, which two sessions need not share (release
  # 1.4's two ECO runs): they go in order of cell name, each cell's lines in
  # the order written (lsort is stable), so that two builds give equal files
  set stream [open $views/moc_$mode.sdc.new]
  set lines [split [read $stream] \n]
  close $stream
  set derates [lsearch -all -regexp $lines {^set_timing_derate .*\[get_lib_cells \{[^\}]+\}\]$}]
  if {![llength $derates] || [lindex $derates end] - [lindex $derates 0] != [llength $derates] - 1} {
    error "views: moc_$mode.sdc.new has no block of library cell derates to sort ([llength $derates] lines)"
  }
  set keyed [lmap line [lrange $lines [lindex $derates 0] [lindex $derates end]] {
    list [lindex [regexp -inline {\[get_lib_cells \{([^\}]+)\}\]$} $line] 1] $line
  }]
  set lines [lreplace $lines [lindex $derates 0] [lindex $derates end] \
    {*}[lmap entry [lsort -index 0 $keyed] {lindex $entry 1}]]
  set stream [open $views/moc_$mode.sdc.new w]
  puts -nonewline $stream [join $lines \n]
  close $stream
  set purpose [dict get {
    func "mode func, the core clock with scan off"
    capture "mode capture, at-speed capture at the core clock with scan_en low"
    shift "mode shift, scan_clk at 100 MHz with scan_en timed"
  } $mode]
  write_with_header $views/moc_$mode.sdc.new $views/moc_$mode.sdc \
    "# moc, $purpose: times the netlist moc.v with moc_ss.spef or moc_ff.spef, clocks propagated, as sign-off does; written by make views"
  exit
}

source [file join [file dirname [info script]] setup.tcl]
moc_read_db $moc_build/6_final.odb
file delete -force $views
file mkdir $views
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# GDS, pin order
file copy $moc_build/6_final.gds $views/moc.gds
file copy [file join [file dirname [info script]] pin_order.txt] $views/pin_order.txt

# netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "BLOCK" && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/moc.v

# ASAP7 has one extraction rule set, so each corner's SPEF comes from the
# same extraction and differs from the others only in name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner [sta::scenes] {
  write_spef $views/moc_$corner.spef
}

# the timing models' SDC: the core clock, propagated
source constraints/core_clock.tcl
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/moc_model.sdc.new
write_with_header $views/moc_model.sdc.new $views/moc_model.sdc \
  "# moc: the SDC that moc_ss.lib and moc_ff.lib are written from (the core clock, no port constraints); written by make views"

# reserved M7 tracks, as the floorplan stage picks them
set m7 [$tech findLayer M7]
set period [dict get $geometry reserved_m7 period_tracks]
set phase [dict get $geometry reserved_m7 phase_tracks]
set dbu [$tech getDbUnitsPerMicron]
set channel [open $views/reserved_m7.txt w]
puts $channel "# moc: reserved M7 tracks (x of the track's centre in um), every $period from track $phase of the M7 grid; written by make views (flow/views.tcl)"
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % $period == $phase} {
    puts $channel [format %.3f [expr {$x / double($dbu)}]]
  }
  incr index
}
close $channel

# The abstract leaves out the routing blockages that kept our wires off the
# reserved M7 tracks and out of the notch. write_abstract_lef still bloats the
# M7 obstruction over the reserved tracks and fills the notch on every layer,
# so abstract_lef.py opens the tracks and the notch's routing and cut layers.
foreach obstruction [$block getObstructions] {
  if {[odb::dbStringProperty_find $obstruction moc_blockage] ne "NULL"} {
    odb::dbObstruction_destroy $obstruction
  }
}
# Every M9 shape of a supply net is a pin of it in the abstract. The
# supply ports' pins are the M9 straps; the feed landings' M9 bars (release
# 1.3) are wires of the net alone, and write_abstract_lef writes a supply
# net's wires neither as pin nor as obstruction, so without this the bars
# were missing from the abstract (make check-views on both release 1.3
# builds of d6d1d73: 15 M9 shapes a rail without a pin). This session
# writes no database.
set m9 [$tech findLayer M9]
foreach name {VDD VSS} {
  set port [$block findBTerm $name]
  set pinned {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m9} {
        lappend pinned [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set added 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape in $pinned} continue
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $m9 {*}$shape
      $pin setPlacementStatus FIRM
      lappend pinned $shape
      incr added
    }
  }
  puts "views: $added M9 shapes of $name added to its pin"
}
write_abstract_lef $views/moc_written.lef
exec python3 scripts/abstract_lef.py --reserved $views/reserved_m7.txt \
  --technology $platform/lef/asap7_tech_1x_201209.lef $views/moc_written.lef $views/moc.lef >@stdout 2>@stderr
file delete $views/moc_written.lef

# rules on the hand-off database; a failing rule is reported, not fatal
catch {exec openroad -python -no_init -no_splash scripts/check_rules.py --handoff $moc_build/6_final.odb > $views/rules.txt 2>@1}
set rules [open $views/rules.txt]
set verdict [lsearch -inline -regexp [split [read $rules] \n] {^RULES }]
close $rules
if {$verdict eq ""} {
  error "views: scripts/check_rules.py gave no verdict, see $views/rules.txt"
}
puts "views: $verdict"

# one session a mode for the SDCs, then one a corner for the timing models
foreach mode {func capture shift} {
  set ::env(MOC_VIEW_MODE) $mode
  exec openroad -no_init -no_splash -threads $moc_threads -exit [info script] > $views/moc_$mode.log 2>@1
}
unset ::env(MOC_VIEW_MODE)
set files {}
foreach library [get_libs *] {
  lappend files [get_property $library filename]
}
foreach corner [sta::scenes] {
  set process [string toupper $corner]
  set ::env(MOC_VIEW_CORNER) $corner
  set ::env(MOC_VIEW_LIBERTY) [lmap file [lsort -unique $files] {
    if {![string match *_${process}_* [file tail $file]] && [regexp {_(SS|TT|FF)_} [file tail $file]]} continue
    set file
  }]
  exec openroad -no_init -no_splash -threads $moc_threads -exit [info script] > $views/moc_$corner.log 2>@1
}
unset ::env(MOC_VIEW_CORNER) ::env(MOC_VIEW_LIBERTY)
puts "views: written to $views"
