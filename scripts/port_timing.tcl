# Port timing of moc at one corner, flat or through its timing model: views in, a CSV of slacks out
#
# Environment: MOC_PORT_VIEW (flat or model), MOC_PORT_CORNER (ss or ff),
# MOC_PORT_VIEWS (the views folder), MOC_PORT_LIBERTY (the model, for model),
# MOC_PORT_WRAPPER (a netlist that instantiates the model once, for model),
# MOC_PORT_INPUTS and MOC_PORT_OUTPUTS (port names), MOC_PORT_CSV (output).

source flow/setup.tcl
set views $::env(MOC_PORT_VIEWS)
set corner $::env(MOC_PORT_CORNER)

# one corner in the session, as the models were written
if {$::env(MOC_PORT_VIEW) eq "flat"} {
  lassign [dict get $corner_libs $corner] process logic_date invbuf_date seq_date
  foreach vt {RVT LVT SLVT} {
    foreach family {AO OA SIMPLE} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_${logic_date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_${invbuf_date}.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_${seq_date}.lib
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  read_verilog $views/moc.v
  link_design moc
  read_spef $views/moc_$corner.spef
} else {
  read_liberty $::env(MOC_PORT_LIBERTY)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/moc.lef
  read_verilog $::env(MOC_PORT_WRAPPER)
  link_design moc_wrapper
}

# the models' own SDC, ideal inputs, outputs at a load on the models' table
read_sdc $views/moc_model.sdc
set inputs [get_ports $::env(MOC_PORT_INPUTS)]
set outputs [get_ports $::env(MOC_PORT_OUTPUTS)]
set_input_delay 0 -clock core_clk $inputs
set_output_delay 0 -clock core_clk $outputs
set_load 2.88 $outputs

set channel [open $::env(MOC_PORT_CSV) w]
puts $channel "port,direction,edge,check,slack_ps"
foreach {direction ports option} [list input $inputs from output $outputs to] {
  foreach port $ports {
    foreach edge {rise fall} {
      foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -${edge}_$option $port -path_delay $side -group_path_count 1]
        if {[llength $ends] != 1} {
          error "port_timing: no $check path -${edge}_$option [get_full_name $port]"
        }
        puts $channel "[get_full_name $port],$direction,$edge,$check,[format %.3f [get_property [lindex $ends 0] slack]]"
      }
    }
  }
}
close $channel
