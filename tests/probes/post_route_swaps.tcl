# Probe, not a flow stage: setup swaps after the ECO's route, on its own
# extracted parasitics. Cells on SS setup paths under 10 ps go one flavour
# faster (SLVT buffers allowed, the SLVT share held under 24.5%) where the
# cell's output keeps 20 ps of hold at every corner; flavour swaps keep the
# footprint, so no wire changes. DB and SPEF name the ECO's database and its
# after.spef; the database is not written.
source flow/setup.tcl
source flow/backend.tcl
moc_read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(SPEF)
}
puts [join [moc_corner_slacks probe-before] "\n"]
# the synthesis list, as the ECO reads it, less its bar on SLVT buffers
set config [open flow/orfs/config.mk]
regexp -line {^\s*(?:override\s+)?(?:export\s+)?DONT_USE_CELLS\s*=\s*(.*)$} [regsub -all {\\\n} [read $config] " "] -> dont_use
close $config
set dont_use [lsearch -all -inline -not -exact $dont_use {BUFx*_ASAP7_75t_SL}]
set block [ord::get_db_block]
set flavoured 0
set slvt 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
    incr flavoured
    incr slvt [expr {$flavour eq "SL"}]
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
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[string match clock_* [$inst getName]] || [regexp {^(ICG|DHL|DLL|SDF|DFF|TIE)} $master]} continue
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} continue
    set hold [get_property $pin slack_min]
    if {$hold eq "INF" || $hold < 20} continue
    set faster [expr {$flavour eq "R" ? "L" : "SL"}]
    if {$faster eq "SL" && double($slvt) / $flavoured >= 0.245} continue
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $stem$faster]} {
        set barred 1
      }
    }
    if {$barred} continue
    set new [[ord::get_db] findMaster $stem$faster]
    if {$new eq "NULL"} continue
    puts "probe: [$inst getName] $master -> [$new getName]"
    $inst swapMaster $new
    incr slvt [expr {$faster eq "SL"}]
    incr changed
  }
  incr swapped $changed
  puts "probe: pass $pass, $changed cells one flavour faster"
  if {!$changed} break
}
puts [join [moc_corner_slacks probe-after] "\n"]
puts [format "probe: %d cells swapped, SLVT %.1f%% of %d flavoured cells" $swapped [expr {100.0 * $slvt / $flavoured}] $flavoured]
