# Slew misses and the worst setup endpoints at SS of a routed database with its SPEF (DB, SPEF), the generator of runs/release-1.2/eco_aaac93a_paths.txt
source flow/setup.tcl
moc_read_db $::env(DB)
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
foreach corner [sta::scenes] { read_spef -corner $corner $::env(SPEF) }
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner ss -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner ss -group_path_count 2 -fields {fanout cap slew} -format full
