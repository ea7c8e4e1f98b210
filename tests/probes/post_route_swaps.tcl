# Probe, not a flow stage: setup swaps after the ECO's route, on its own
# extracted parasitics. Cells on SS setup paths under 10 ps go one flavour
# faster by the ECO's own swaps (flow/eco_swaps.tcl: SLVT buffers allowed, the
# SLVT share held under 24.5%) where the cell's output keeps 20 ps of hold at
# every corner; flavour swaps keep the footprint, so no wire changes. DB and
# SPEF name the ECO's database and its after.spef; the database is not written.
source flow/setup.tcl
source flow/backend.tcl
source flow/eco_swaps.tcl
moc_read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(SPEF)
}
puts [join [moc_corner_slacks probe-before] "\n"]
set block [ord::get_db_block]
# flavoured and SLVT cells, as the ECO counts them
set flavoured_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set parts [flavour_of [[$inst getMaster] getName]]
  if {[llength $parts]} {
    incr flavoured_cells
    incr slvt_cells [expr {[lindex $parts 1] eq "SL"}]
  }
}
set swapped 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set names {}
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 200 -endpoint_path_count 1 -slack_max 10] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend names [get_full_name $pin]
      }
    }
  }
  set changed 0
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set hold [get_property $pin slack_min]
    if {$hold eq "INF" || $hold < 20} continue
    set inst [swappable_cell $pin]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {[faster_cell $pin]} {
      puts "probe: [$inst getName] $master -> [[$inst getMaster] getName]"
      incr changed
    }
  }
  incr swapped $changed
  puts "probe: pass $pass, $changed cells one flavour faster"
  if {!$changed} break
}
puts [join [moc_corner_slacks probe-after] "\n"]
puts [format "probe: %d cells swapped, SLVT %.1f%% of %d flavoured cells" $swapped [expr {100.0 * $slvt_cells / $flavoured_cells}] $flavoured_cells]
