# Supply-grid netlist of a routed database for scripts/ir_split.py
#
# The resistances and feeds are those of sign-off's drop check: every layer at
# the kit's sheet resistance (moc_set_grid_resistance), and one box a bump, as
# wide as the M9 strap, in place of the pins.
# Usage: openroad -no_init -exit scripts/ir_grid_netlist.tcl with MOC_IR_DB
# (database) and MOC_IR_OUT (folder) in the environment.

source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(MOC_IR_DB)
moc_set_grid_resistance
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(MOC_IR_OUT)
file mkdir $out

# layer resistances as loaded
set channel [open $out/ohms.csv w]
puts $channel "layer,ohms"
foreach layer [$tech getLayers] {
  if {[regexp {^(M|V)[1-9]$} [$layer getName]]} {
    puts $channel "[$layer getName],[$layer getResistance]"
  }
}
close $channel

# macro outlines, for the split of the drop inside a macro's own grid
set channel [open $out/macros.csv w]
puts $channel "instance,master,x1,y1,x2,y2"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel [join [list [$inst getName] [[$inst getMaster] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
  }
}
close $channel

# feeds of the floorplan stage
foreach net {VDD VSS} {
  set feeds [open $out/feeds_$net.csv w]
  puts $feeds "x1,y1,x2,y2"
  foreach box [moc_feed_pins $net [moc_read_feed_points $net]] {
    puts $feeds [join $box ,]
  }
  close $feeds
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? [dict get $geometry ir supply_v] : 0.0}]
  # The writer stops with map::at in its sink section, after the resistor list,
  # which is all that ir_split.py reads; it checks that the list is complete.
  catch {write_pg_spice -net $net $out/$net.sp} message
  puts "write_pg_spice $net: $message"
}
