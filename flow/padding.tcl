# Placement padding of flops, latches, clock gates and cells with four or more inputs (Requirements, 5), and the spares' hold

# Classes come from the loaded Liberty, never from a list of names. The kit
# has no mux cell, so AO22, AOI22 and the like fall in the four-input class.
proc moc_liberty_classes {} {
  if {[info exists ::moc_liberty_classes]} {
    return $::moc_liberty_classes
  }
  set classes [dict create]
  # one file per cell set
  set files {}
  set seen [dict create]
  foreach library [get_libs *] {
    set cells [lmap cell [get_lib_cells [get_name $library]/*] {get_name $cell}]
    if {[llength $cells] > 0 && [dict exists $seen [lindex $cells 0]]} {
      continue
    }
    foreach cell $cells {
      dict set seen $cell 1
    }
    lappend files [get_property $library filename]
  }
  foreach file $files {
    set stream [open $file rb]
    if {[string match *.gz $file]} {
      zlib push gunzip $stream
    }
    set text [read $stream]
    close $stream

    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text]
    set count [expr {[llength $starts] / 2}]
    for {set i 0} {$i < $count} {incr i} {
      set name_range [lindex $starts [expr {2 * $i + 1}]]
      set name [string range $text {*}$name_range]
      set first [lindex $name_range 1]
      if {$i + 1 < $count} {
        set last [lindex $starts [expr {2 * $i + 2}] 0]
      } else {
        set last end
      }
      set body [string range $text $first $last]

      set inputs [regexp -all {\n\s*direction\s*:\s*"?input"?\s*;} $body]
      if {[regexp {\n\s*clock_gating_integrated_cell\s*:} $body]} {
        set class clock_gate
      } elseif {[regexp {\n\s*(ff|latch|ff_bank|latch_bank)\s*\(} $body]} {
        set class sequential
      } elseif {$inputs >= 4} {
        set class four_input
      } else {
        continue
      }
      dict set classes $name $class
    }
  }
  set ::moc_liberty_classes $classes
  return $classes
}

# padded masters
proc moc_padded_masters {} {
  set classes [moc_liberty_classes]
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      if {[dict exists $classes [$master getName]]} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

# one site each side, before every legalization
proc moc_apply_padding {} {
  set masters [moc_padded_masters]
  if {[llength $masters] == 0} {
    error "moc_apply_padding: no padded master found in the loaded Liberty"
  }
  set_placement_padding -masters $masters -left 1 -right 1
  return [llength $masters]
}

# Spare cells (Architecture, 16) stay as the floorplan placed them: no repair,
# buffer removal or swap may touch the spare gates, ties or tie nets. The
# spare flops are not held: repair buffers the scan enable and chain nets they
# load, which a held load refuses, and the synthesis list already bars every
# scan flop master from repair. The hold is taken off again after each repair.
proc moc_spare_insts {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set inst
  }
}
proc moc_hold_spares {hold} {
  set count 0
  foreach inst [moc_spare_insts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} continue
    $inst setDoNotTouch $hold
    if {[string match *_tielo [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          [$iterm getNet] setDoNotTouch $hold
        }
      }
    }
    incr count
  }
  return $count
}
