# Technology, cells, macros, Liberty per corner and parasitics for every own stage

set platform $::env(FLOW_HOME)/platforms/asap7
set moc_build [expr {[info exists ::env(MOC_BUILD)] ? $::env(MOC_BUILD) : "build/moc"}]
set moc_threads [expr {[info exists ::env(MOC_THREADS)] ? $::env(MOC_THREADS) : 4}]
set_thread_count $moc_threads

# floorplan geometry
package require json
set geometry_channel [open [file join [file dirname [info script]] geometry.json]]
set geometry [json::json2dict [read $geometry_channel]]
close $geometry_channel
set macro_masters [lsort -unique [lmap group [dict values [dict get $geometry macros]] {dict get $group master}]]

# Liberty: SS for setup, FF for hold; the macros have one typical view for both
source $platform/liberty_suppressions.tcl
set corner_libs {
  ss {SS 211120 220122 220123}
  ff {FF 211120 220122 220123}
}
proc moc_read_liberty {} {
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner spec} $::corner_libs {
    lassign $spec process logic_date invbuf_date seq_date
    foreach vt {RVT LVT SLVT} {
      foreach family {AO OA SIMPLE} {
        read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_${logic_date}.lib.gz
      }
      read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_${invbuf_date}.lib.gz
      read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_${seq_date}.lib
    }
    foreach master $::macro_masters {
      read_liberty -corner $corner $::platform/lib/NLDM/$master.lib
    }
  }
}

# parasitics: the platform's layer RC, and M8 and M9 from the extraction rules
# (the platform leaves them at zero, which stops the grid analysis with PSM-0021)
proc moc_set_rc {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Static drop takes sign-off's grid model: the platform's layer figures (kOhm a um
# of minimum width, kOhm a cut) as sheet and cut resistances, and M8 and M9 at M7's
# sheet resistance. With a library read, the analysis takes the timing corner's
# layer figures instead (the extraction rules' M8 and M9), so these sessions read none.
proc moc_set_grid_resistance {} {
  set tech [ord::get_db_tech]
  set channel [open $::platform/setRC.tcl]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $line -> kind name kohms]} {
      set layer [$tech findLayer $name]
      if {$kind eq "layer"} {
        $layer setResistance [expr {$kohms * 1e3 * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
      } else {
        $layer setResistance [expr {$kohms * 1e3}]
      }
    }
  }
  close $channel
  foreach name {M8 M9} {
    [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
  }
}

# Feed points of a rail, in database units: one a bump, on the nearest M9 pin of its
# net. Each rail's bumps stand 50 um apart, the two arrays offset along x; a bump over
# a quarter pitch from our pins feeds the clip unit, not us.
proc moc_feed_points {net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set pitch [expr {round([dict get $::geometry ir bump_pitch_um] * $dbu)}]
  lassign [lmap value [dict get $::geometry ir bump_origin_um $net] {expr {round($value * $dbu)}}] x0 y0
  set die [$block getDieArea]
  set feeds {}
  for {set y $y0} {$y < [$die yMax]} {incr y $pitch} {
    for {set x $x0} {$x < [$die xMax]} {incr x $pitch} {
      set best {}
      foreach pin $pins {
        lassign $pin x1 y1 x2 y2
        set px [expr {min(max($x, $x1), $x2)}]
        set py [expr {min(max($y, $y1), $y2)}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [expr {($x1 + $x2) / 2}] $py]
        }
      }
      if {$best ne "" && [lindex $best 0] < $pitch / 4} {
        lappend feeds [lrange $best 1 2]
      }
    }
  }
  return $feeds
}

# Sign-off's feeds for the drop analysis, which feeds a net at its pins: the net's
# pins become plain straps, and one pin box a feed point, as wide as the M9 strap,
# takes their place. Returns the boxes.
proc moc_feed_pins {net feeds} {
  set block [ord::get_db_block]
  set half [expr {round([dict get $::geometry power M9 width_um] * [$block getDbUnitsPerMicron] / 2)}]
  set m9 [[ord::get_db_tech] findLayer M9]
  set straps [odb::dbSWire_create [$block findNet $net] ROUTED]
  set port [$block findBTerm $net]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $straps [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
  set feed_pin [odb::dbBPin_create $port]
  set boxes {}
  foreach feed $feeds {
    lassign $feed x y
    set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    odb::dbBox_create $feed_pin $m9 {*}$box
    lappend boxes $box
  }
  $feed_pin setPlacementStatus FIRM
  return $boxes
}

# feed points of the floorplan stage's report, in database units
proc moc_read_feed_points {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open $::moc_build/reports/floorplan/ir_sources_$net.loc]
  set feeds {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] x y
    lappend feeds [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  close $channel
  return $feeds
}

# Cells that no stage may use: the synthesis list, whose definition continues
# over lines that end in a backslash
proc moc_dont_use_cells {} {
  set channel [open flow/orfs/config.mk]
  set text [regsub -all {\\\n} [read $channel] " "]
  close $channel
  if {![regexp -line {^\s*(?:override\s+)?(?:export\s+)?DONT_USE_CELLS\s*=\s*(.*)$} $text -> cells]} {
    error "no DONT_USE_CELLS in flow/orfs/config.mk"
  }
  if {[string first "\\" $cells] >= 0} {
    error "DONT_USE_CELLS in flow/orfs/config.mk read with a backslash: $cells"
  }
  return [string trim $cells]
}

# the floorplan stage starts from the synthesized netlist
proc moc_read_netlist {netlist} {
  moc_read_liberty
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $::platform/lef/$master.lef
  }
  read_verilog $netlist
  link_design moc
  moc_set_rc
}

# later stages start from the previous stage's database; the grid analysis takes
# its powers from its own loads alone, so it reads only one library, for the units
proc moc_read_db {database {liberty 1}} {
  if {$liberty} {
    moc_read_liberty
  } else {
    define_corners {*}[dict keys $::corner_libs]
    dict for {corner spec} $::corner_libs {
      lassign $spec process logic_date invbuf_date
      read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_${invbuf_date}.lib.gz
    }
  }
  read_db $database
  moc_set_rc
}
