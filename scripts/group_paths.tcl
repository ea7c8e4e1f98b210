# Worst setup path of each endpoint register group at SS in one mode (DR-32), and the pop path's worst slack:
# DB=stage.odb [MODE=func] [GROUPS=30] [CSV=all_groups.csv] [SPEF=extracted.spef] openroad -no_init -exit scripts/group_paths.tcl
# Placement parasitics on a database before the clock tree, global-route parasitics after it, or a routed database's SPEF.

source flow/setup.tcl
set database $::env(DB)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set shown [expr {[info exists ::env(GROUPS)] ? $::env(GROUPS) : 30}]
moc_read_db $database

# A database from the clock tree on has its tree and, from global route on, its routes.
set block [ord::get_db_block]
set built 0
foreach inst [$block getInsts] {
  if {[string match clock_leaf_* [$inst getName]]} {
    set built 1
    break
  }
}
if {$built} {
  set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
if {$built} {
  set_propagated_clock [all_clocks]
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getGuides]] > 0} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} elseif {$routed} {
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# endpoint group: the instance with bit indices and the synthesis suffix stripped,
# the pin's name for a macro, the port's base name for an output
proc group_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [regsub {\[[0-9]+\]$} $name {}]
  }
  set cell [get_cells -of_objects $pin]
  set instance [regsub -all {\\?\[[0-9]+\\?\]} [get_full_name $cell] {}]
  set instance [regsub {\$.*$} $instance {}]
  # a clock gate's clones from the tree stage are one group with it
  set instance [regsub {_clone_[0-9]+$} $instance {}]
  if {[string match fake* [get_property $cell ref_name]]} {
    return "$instance/[regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]"
  }
  return $instance
}

set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  error "group_paths: no setup path in $database"
}
# the worst path of each endpoint pin (a pin can end a rising and a falling path)
set by_pin [dict create]
foreach path $paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path slack]
  if {![dict exists $by_pin $name] || $slack < [lindex [dict get $by_pin $name] 0]} {
    dict set by_pin $name [list $slack [group_of $pin] [get_full_name [get_property $path startpoint]]]
  }
}
set worst [dict create]
set near [dict create]
set endpoints [dict create]
dict for {name entry} $by_pin {
  lassign $entry slack group start
  dict incr endpoints $group
  if {$slack < 20.0} {
    dict incr near $group
  }
  if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slack $start]
  }
}
set order [lsort -real -index 1 [lmap group [dict keys $worst] {list $group [lindex [dict get $worst $group] 0]}]]

puts "group_paths: $database, mode $mode at SS, $parasitics parasitics, [dict size $by_pin] endpoints in [dict size $worst] groups"
puts [format "%-4s %-48s %9s %9s %9s  %s" rank group slack_ps endpoints under_20 start_of_worst]
set rank 0
foreach entry [lrange $order 0 [expr {$shown - 1}]] {
  lassign $entry group slack
  incr rank
  set count [expr {[dict exists $near $group] ? [dict get $near $group] : 0}]
  puts [format "%-4d %-48s %9.1f %9d %9d  %s" $rank $group $slack [dict get $endpoints $group] $count \
    [lindex [dict get $worst $group] 1]]
}

# every group, when CSV names a file
if {[info exists ::env(CSV)]} {
  set stream [open $::env(CSV) w]
  puts $stream "group,slack_ps,endpoints,under_20,start_of_worst"
  foreach entry $order {
    lassign $entry group slack
    set count [expr {[dict exists $near $group] ? [dict get $near $group] : 0}]
    puts $stream "$group,[format %.1f $slack],[dict get $endpoints $group],$count,[lindex [dict get $worst $group] 1]"
  }
  close $stream
}

# the pop path: every path through the pop from the packer to the queue
set pop [get_nets -quiet head_pop]
if {[llength $pop] == 0} {
  error "group_paths: no net head_pop in $database"
}
set pop_paths [find_timing_paths -path_delay max -scenes ss -through $pop -group_path_count 1 -endpoint_path_count 1]
if {[llength $pop_paths] == 0} {
  error "group_paths: no setup path through head_pop"
}
set pop_path [lindex $pop_paths 0]
puts [format "pop path (through head_pop): %.1f ps, %s to %s" [get_property $pop_path slack] \
  [get_full_name [get_property $pop_path startpoint]] [get_full_name [get_property $pop_path endpoint]]]
set near_pop [find_timing_paths -path_delay max -scenes ss -through $pop -group_path_count 100000 -endpoint_path_count 1 -slack_max 20.0]
puts "pop path endpoints under +20 ps: [llength $near_pop]"
foreach path [lrange $near_pop 0 9] {
  puts [format "  %.1f ps to %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
