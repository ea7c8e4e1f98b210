# Yosys synthesis of moc: the stock hierarchical flow of this ORFS version, with
# clock gates inferred between generic and flop mapping
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Macro clock gates: each moc_clock_gate becomes the kit's integrated clock
# gate under the instance's own name, and the simulation model is dropped.
# The frontend names a module after each instance, so the cells first get the
# module's own name back.
chtype -set moc_clock_gate t:moc_clock_gate*
techmap -map $::env(MOC_CLOCK_GATE_MAP) t:moc_clock_gate
hierarchy -top $::env(DESIGN_NAME)
select -assert-none t:moc_clock_gate*

# Record-head select buffers (Architecture, 16; DR-30): each moc_select_buffer
# becomes one kit buffer under the instance's own name, as the clock gates do,
# so that every select bit of a pointer copy reaches its slice through exactly
# one buffer.
chtype -set moc_select_buffer t:moc_select_buffer*
techmap -map $::env(MOC_SELECT_BUFFER_MAP) t:moc_select_buffer
hierarchy -top $::env(DESIGN_NAME)
select -assert-none t:moc_select_buffer*

set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# coarse synthesis, then keep every unit as a module
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$synth_args

# stop early on a memory that would become too many flops
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# fine synthesis
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)

# Clock gates. A reset that overrides the enable is first turned into an enable
# that includes the reset, so that control registers can share a gate too; every
# enable that holds MOC_CLOCK_GATE_MIN_FLOPS flops or more in a module then gets
# one gate, with its test enable tied low until the scan step connects scan_en.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_P?_} 01 -cell {$_SDFF_P??_} 01 -cell {$_SDFFCE_P???_} 01
opt_merge
opt_clean
clockgate -pos {*}$::env(MOC_CLOCK_GATE) -tie_lo $::env(MOC_CLOCK_GATE_TEST_ENABLE) \
  -min_net_size $::env(MOC_CLOCK_GATE_MIN_FLOPS)

# flops, then logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
# The ring's read select modules first, without SLVT cells: ABC takes each
# gate's Vt by delay alone, and mapped with the rest their muxes came out
# 2,055 SLVT cells in the ring, 25.1% of all cells against the 25% of
# Requirements, 6; their path from the macros' read data to the record
# register is not the ring's critical one (the select net was).
log_cmd abc {*}$abc_args -dont_use *_ASAP7_75t_SL moc_ring_select*
# The record-head select modules without ABC's buffering and resizing passes:
# each select net has its one designed buffer (DR-30), and ABC's buffer pass
# would put a second level behind it.
set head_script "+&get,-n;&st;&dch;&nf;&put"
log_cmd abc {*}[lreplace $abc_args 0 1 -script $head_script] moc_head_select*
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
