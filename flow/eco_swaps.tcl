# Flavour swaps of the ECO stage, also run by tests/probes/post_route_swaps.tcl.

# cells that may not be used: the synthesis list
set dont_use [moc_dont_use_cells]
puts "eco: dont-use cells $dont_use"

set flavours {SL L R}
proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}
proc swap_flavour {inst flavour {allowed {}}} {
  lassign [flavour_of [[$inst getMaster] getName]] stem old
  # the synthesis list bars the scan flops (SDF*), which the scan stage
  # swaps in itself; a scan flop may still change flavour
  foreach pattern $::dont_use {
    if {[string match $pattern $stem$flavour] && ![string match SDF* $stem] && $pattern ni $allowed} {
      return 0
    }
  }
  set master [[ord::get_db] findMaster $stem$flavour]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  incr ::slvt_cells [expr {($flavour eq "SL") - ($old eq "SL")}]
  return 1
}

# the core cell behind a pin that a flavour swap may change: no tree cell,
# clock gate or latch, and a flop only where asked (a launching flop, for hold)
proc swappable_cell {pin {flops 0}} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return NULL
  }
  # by the timer's object: a name with brackets is escaped in the database
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    return NULL
  }
  # a cell kept from repair (the record-head select buffers, DR-30) keeps its master
  if {[$inst isDoNotTouch]} {
    return NULL
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  # spare cells keep their flavour (Architecture, 16)
  if {[string match clock_* $name] || [string match spare_* $name] || [regexp {^(ICG|DHL|DLL)} $master]} {
    return NULL
  }
  if {!$flops && [regexp {^(SDF|DFF)} $master]} {
    return NULL
  }
  return $inst
}

# the cell behind a pin one flavour faster, while the SLVT share stays
# under 24.5%; 1 if it was swapped
proc faster_cell {pin} {
  set inst [swappable_cell $pin]
  if {$inst eq "NULL"} {
    return 0
  }
  set parts [flavour_of [[$inst getMaster] getName]]
  if {![llength $parts] || [lindex $parts 1] eq "SL"} {
    return 0
  }
  if {[lindex $parts 1] eq "L" && double($::slvt_cells) / $::flavoured_cells >= 0.245} {
    return 0
  }
  swap_flavour $inst [lindex $::flavours [expr {[lsearch $::flavours [lindex $parts 1]] - 1}]] $::setup_allowed
}
# Buffers on a failing setup path may go SLVT here. Synthesis bars SLVT
# buffers only to keep the share of SLVT cells under 25% (flow/orfs/config.mk);
# the swaps hold it under 24.5% themselves. With the bar, the ECO of release
# 1.2's builds stopped swapping with 24 endpoints under 5 ps, on paths into
# the ring's write-register gates where most delay is in LVT buffers.
set setup_allowed {BUFx*_ASAP7_75t_SL}
