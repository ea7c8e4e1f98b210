# Clock arrival by tree level on the final database with the ECO's extracted parasitics, into
# reports/final/clock_levels.csv: openroad -no_init -exit scripts/clock_levels.tcl (MOC_BUILD selects the build)

source flow/setup.tcl
moc_read_db $moc_build/6_final.odb
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
set spef $moc_build/reports/eco/after.spef
if {![file exists $spef]} {
  error "clock_levels: $spef does not exist"
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}

# tree level of a cell, from the names the tree stage gives
proc level_of {name master} {
  foreach {pattern level} {
    *_delay "port-leaf delay buffers" clock_root* "root" clock_repeater_* "repeaters" clock_trunk_1_* "H-tree level 1" clock_trunk_2_* "H-tree level 2"
    clock_trunk_3_* "H-tree level 3" clock_tile_* "tile buffers" clock_leaf_* "leaf drivers and gate clones"
  } {
    if {[string match $pattern $name]} {
      return $level
    }
  }
  if {[string match ICG* $master]} {
    return "leaf drivers and gate clones"
  }
  return ""
}

# clock inputs of the tree's cells, the flops' clock pins and the macros'
set pins {}
foreach inst [get_cells *] {
  set level [level_of [get_full_name $inst] [get_property $inst ref_name]]
  if {$level eq ""} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[string match ICG* [get_property $inst ref_name]] && [get_property $pin lib_pin_name] ne "CLK"} continue
    lappend pins $level $pin
  }
}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  lappend pins [expr {[string match fake* $master] ? "macro clock pins" : "flops"}] $pin
}

# earliest and latest rising arrival of each level at each corner
sta::worst_slack_cmd max
set range [dict create]
foreach {level pin} $pins {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> corner]} continue
    set time [expr {[$path arrival] * 1e12}]
    set key [list $level $corner]
    if {[dict exists $range $key]} {
      lassign [dict get $range $key] low high
      dict set range $key [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
    } else {
      dict set range $key [list $time $time]
    }
  }
  $paths finish
}
if {![dict size $range]} {
  error "clock_levels: no clock arrival found"
}
set lines [list "level,corner,earliest_ps,latest_ps"]
foreach level {"root" "repeaters" "H-tree level 1" "H-tree level 2" "H-tree level 3" "tile buffers"
    "port-leaf delay buffers" "leaf drivers and gate clones" "macro clock pins" "flops"} {
  foreach corner [sta::scenes] {
    if {![dict exists $range [list $level $corner]]} {
      if {$level eq "port-leaf delay buffers"} continue
      error "clock_levels: no arrival at $level, corner $corner"
    }
    lassign [dict get $range [list $level $corner]] low high
    lappend lines [format "%s,%s,%.1f,%.1f" $level $corner $low $high]
  }
}
file mkdir $moc_build/reports/final
set stream [open $moc_build/reports/final/clock_levels.csv w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
