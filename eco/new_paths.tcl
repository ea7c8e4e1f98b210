# Timing of release 1.4's new paths, for the record: the worst setup path at SS and hold path at FF into
# each register whose data cone the ECO changed or added (reports/eco/cones.tcl), mode func, on the views'
# extraction, in ps. Each corner in a session of its own (MOC_NP_CORNER), as sign-off times one corner at a time.
# Sign-off's slack check judges the whole block; this report only names the ECO's own endpoints.

source flow/setup.tcl
set eco_build $::env(MOC_ECO_BUILD)
set corner $::env(MOC_NP_CORNER)
dict for {name spec} $corner_libs {
  if {$name ne $corner} {
    dict unset corner_libs $name
  }
}
moc_read_db $eco_build/6_final.odb
read_spef $eco_build/views/moc_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $eco_build/reports/eco/cones.tcl
set pins {}
foreach reg [concat $eco_new_regs $eco_changed_regs] {
  lappend pins [get_pins -quiet "[lindex $reg 0]/D"]
}
set pins [concat {*}$pins]
if {[llength $pins] != [llength $eco_new_regs] + [llength $eco_changed_regs]} {
  error "new paths: [llength $pins] data pins found for [expr {[llength $eco_new_regs] + [llength $eco_changed_regs]}] registers"
}
set side [expr {$corner eq "ss" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set out $eco_build/reports/eco/new_paths_$corner.txt
set stream [open $out w]
set worst ""
foreach pin $pins {
  set path [lindex [find_timing_paths -to $pin -path_delay $side -group_path_count 1] 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  puts $stream [format "%s %s slack %.1f ps from %s" $check [get_full_name $pin] $slack $start]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name $pin]]
  }
}
puts $stream [format "new paths at %s: worst %s slack %.1f ps at %s over %d registers" $corner $check \
  {*}$worst [llength $pins]]
close $stream
report_checks -to [lindex $worst 1] -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
  > $eco_build/reports/eco/new_paths_${corner}_worst.rpt
puts [exec tail -1 $out]
