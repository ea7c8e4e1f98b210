# ECO cones: the patched netlist and the start database in, the changed registers' fan-in cones out
# (MOC_ECO_CONES, a Tcl file that eco/edit.tcl sources, and a report beside it)

source flow/setup.tcl
source flow/scan.tcl
moc_read_netlist $::env(MOC_ECO_NETLIST)
set block [ord::get_db_block]
set out $::env(MOC_ECO_CONES)

# the start database, read for its names only
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(MOC_ECO_START)
set start [[$start_db getChip] getBlock]

# Registers are flops, latches and clock gates, by master name; synthesis
# leaves only these, the macros and combinational gates.
proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

# A net's driver: an output pin of a gate, or an input port of the block
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Registers of the patched netlist against the start: the new ones, and none
# may be gone. Clock gates are left out: synthesis numbers them, so their
# names differ between two netlists, and the patch changes no enable. So are
# the few flops that synthesis numbers too (moc_ring's, named _NNNN_): their
# count must be the same in both.
proc is_numbered {inst} {
  regexp {/_[0-9]+_$} [$inst getName]
}
set new_regs {}
set patched_regs [dict create]
set numbered_patched 0
foreach inst [$block getInsts] {
  if {![is_register $inst] || [string match ICG* [[$inst getMaster] getName]]} continue
  if {[is_numbered $inst]} {
    incr numbered_patched
    continue
  }
  dict set patched_regs [$inst getName] 1
  if {[$start findInst [$inst getName]] eq "NULL"} {
    lappend new_regs $inst
  }
}
set gone {}
set numbered_start 0
foreach inst [$start getInsts] {
  if {![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
  if {[is_numbered $inst]} {
    incr numbered_start
  } elseif {![dict exists $patched_regs [$inst getName]]} {
    lappend gone [$inst getName]
  }
}
if {[llength $gone]} {
  error "eco cones: [llength $gone] registers of the start are not in the patched netlist: [lrange $gone 0 9]"
}
if {$numbered_start != $numbered_patched} {
  error "eco cones: $numbered_start numbered flops in the start, $numbered_patched in the patched netlist"
}
if {![llength $new_regs]} {
  error "eco cones: the patched netlist has no new register"
}
set new_outputs [dict create]
foreach inst $new_regs {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set new_outputs [[$iterm getNet] getName] [$inst getName]
    }
  }
}

# The combinational fan-in cone of a net, back to register outputs and ports:
# gates, and leaves as {net driver-instance pin} ({net port -} for a port)
proc cone {net gates_var leaves_var} {
  upvar $gates_var gates $leaves_var leaves
  set stack [list $net]
  set seen [dict create]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "eco cones: net [$net getName] has no driver"
    }
    if {[string match *dbBTerm* $driver]} {
      dict set leaves [$net getName] [list port [$driver getName]]
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
      dict set leaves [$net getName] [list [$inst getName] [[$driver getMTerm] getName]]
      continue
    }
    dict set gates [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
}

# Changed registers: every register whose data cone reaches a new
# register's output, found forward from those outputs through gates; a
# register whose cone does not cannot have changed, since the patch's only
# new state is in the new registers. The new registers' own cones come too.
set changed $new_regs
set stack [dict keys $new_outputs]
set seen [dict create]
while {[llength $stack]} {
  set name [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] ne "D"} {
        error "eco cones: a new register reaches [$inst getName]/[[$iterm getMTerm] getName], not a data pin"
      }
      if {$inst ni $changed} {
        lappend changed $inst
      }
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      error "eco cones: a new register reaches the macro pin [$iterm getName /]"
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend stack [[$output getNet] getName]
      }
    }
  }
}
set gates [dict create]
set leaves [dict create]
foreach inst $changed {
  cone [[$inst findITerm D] getNet] gates leaves
}

# Leaves on registers of the start: each must be there with the same pin
foreach {net leaf} $leaves {
  lassign $leaf name pin
  if {$name eq "port"} {
    error "eco cones: the cones reach the port $pin; the ECO connects register outputs only"
  }
  if {[dict exists $new_outputs $net]} continue
  set start_inst [$start findInst $name]
  if {$start_inst eq "NULL" || [$start_inst findITerm $pin] eq "NULL" || [[$start_inst findITerm $pin] getNet] eq "NULL"} {
    error "eco cones: leaf $name/$pin of the cones has no net in the start database"
  }
}

# the patch for eco/edit.tcl
set stream [open $out w]
puts $stream "# Generated by eco/cones.tcl from [file tail $::env(MOC_ECO_NETLIST)]; do not edit."
puts $stream "set eco_new_regs {"
foreach inst $new_regs {
  set pins [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND} ? [continue] : [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]}
  }]
  puts $stream "  [list [list [$inst getName] [[$inst getMaster] getName] [concat {*}$pins]]]"
}
puts $stream "}"
puts $stream "set eco_changed_regs {"
foreach inst $changed {
  if {$inst in $new_regs} continue
  puts $stream "  [list [list [$inst getName] D [[[$inst findITerm D] getNet] getName]]]"
}
puts $stream "}"
puts $stream "set eco_gates {"
foreach name [lsort [dict keys $gates]] {
  set inst [dict get $gates $name]
  set pins [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND} ? [continue] : [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]}
  }]
  puts $stream "  [list [list $name [[$inst getMaster] getName] [concat {*}$pins]]]"
}
puts $stream "}"
puts $stream "set eco_leaves {"
foreach {net leaf} $leaves {
  if {[dict exists $new_outputs $net]} continue
  puts $stream "  [list [list $net {*}$leaf]]"
}
puts $stream "}"
close $stream

set masters [dict create]
dict for {name inst} $gates {
  dict incr masters [[$inst getMaster] getName]
}
set stream [open [file rootname $out].txt w]
puts $stream "eco cones: [llength $new_regs] new registers ([join [lmap i $new_regs {$i getName}] {, }])"
puts $stream "eco cones: [expr {[llength $changed] - [llength $new_regs]}] changed registers of the start; $numbered_start numbered flops in each"
foreach inst $changed {
  if {$inst ni $new_regs} {
    puts $stream "  changed [$inst getName]"
  }
}
puts $stream "eco cones: [dict size $gates] gates in the cones, [llength [dict keys $leaves]] leaf nets"
dict for {master count} $masters {
  puts $stream "  $count $master"
}
close $stream
puts [join [lrange [split [string trim [read [set s [open [file rootname $out].txt]]]] \n] 0 1] \n]
close $s
