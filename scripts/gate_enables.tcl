# Macro clock gate enables after the clock tree (DR-16): the setup slack at each
# gate's enable at every corner, and no timing path from a remap arbiter grant
# to any macro gate's enable. MOC_GATE_DB names the database; MOC_GATE_BREAK=1
# first joins one remap read gate's enable to a grant net, which must fail.
source flow/setup.tcl
moc_read_db $::env(MOC_GATE_DB)
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend gates $inst
      break
    }
  }
}
set grants [get_nets -quiet -hierarchical {u_rewrite*grant* u_rewrite*winner*}]
puts "gate_enables: [llength $gates] macro clock gates, [llength $grants] grant and winner nets"
if {[llength $gates] != 24 || [llength $grants] == 0} {
  puts "GATE ENABLES FAIL: expected 24 macro clock gates and some grant nets"
  exit 1
}
if {[info exists ::env(MOC_GATE_BREAK)] && $::env(MOC_GATE_BREAK) eq "1"} {
  foreach inst $gates {
    if {[string match *g_remap_bank*u_rclk_gate* [$inst getName]]} {
      set enable [$inst findITerm ENA]
      $enable disconnect
      $enable connect [sta::sta_to_db_net [lindex $grants 0]]
      puts "gate_enables: [$inst getName] enable joined to [get_full_name [lindex $grants 0]] (broken on purpose)"
      break
    }
  }
  estimate_parasitics -placement
}

# the grant nets do reach other endpoints, so the query itself can find paths
if {[llength [find_timing_paths -through $grants -path_delay max]] == 0} {
  puts "GATE ENABLES FAIL: no timing path through any grant net at all, so the check cannot see one"
  exit 1
}
set enables [lmap inst $gates {get_pins [$inst getName]/ENA}]
set crossing [find_timing_paths -through $grants -to $enables -path_delay max -group_path_count 100]
set misses 0
foreach path $crossing {
  puts "MISS path from [get_full_name [get_property $path startpoint]] through a grant to [get_full_name [get_property $path endpoint]]"
  incr misses
}
# The remap read gates' enables start only at the request registers
# (q_valid, q_done, and q_tri, whose bank bits synthesis names q_bank): a grant depends on the slots' ready flags too, so
# any logic of an arbiter grant in the cone would bring other startpoints.
foreach inst [lsort [lmap inst $gates {$inst getName}]] {
  if {![string match *g_remap_bank*u_rclk_gate* $inst]} continue
  set bases [dict create]
  foreach pin [get_fanin -to [get_pins $inst/ENA] -startpoints_only -flat] {
    set name [get_full_name $pin]
    regsub {\[[0-9]+\]\$.*$|\$.*$|/[A-Z]+$} $name {} base
    dict incr bases $base
  }
  set outside [lsearch -all -inline -not -regexp [dict keys $bases] {^u_rewrite/q_(valid|done|tri|bank)$}]
  puts "$inst/ENA starts at [join [lmap {base count} $bases {string cat $base " ($count)"}] {, }]"
  if {[llength $outside] || ![dict size $bases]} {
    puts "MISS $inst/ENA starts outside the request registers: $outside"
    incr misses
  }
}
puts [format "%-56s %10s %10s" "gate enable" "setup ps" "corner"]
foreach inst [lsort [lmap inst $gates {$inst getName}]] {
  foreach corner [sta::scenes] {
    set path [lindex [find_timing_paths -to [get_pins $inst/ENA] -path_delay max -corner $corner] 0]
    if {$path eq ""} {
      puts "MISS no setup path to $inst/ENA at $corner"
      incr misses
      continue
    }
    puts [format "%-56s %10.1f %10s" $inst/ENA [get_property $path slack] $corner]
  }
}
puts [expr {$misses ? "GATE ENABLES FAIL: $misses misses" : "GATE ENABLES PASS"}]
exit [expr {$misses ? 1 : 0}]
