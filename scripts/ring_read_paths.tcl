# Worst setup paths into the ring's record register (clip_rec_data) at SS, on a
# database with global or detailed routes (DR-17). DB names the database.
source flow/setup.tcl
moc_read_db $::env(DB)
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_checks -path_delay max -to [get_pins -hierarchical {u_ring/clip_rec_data*/D}] -corner ss -group_path_count 1 -fields {fanout cap slew} -format full
report_checks -path_delay max -to [get_pins -hierarchical {u_ring/clip_rec_data*/D}] -corner ss -group_path_count 10 -endpoint_path_count 1 -format end
