source flow/config.tcl
source flow/libraries.tcl
source flow/parasitics.tcl
read_db $::env(FLOW_BUILD)/route.odb
set ::clock_tree_built 1
source flow/timing.tcl

# LATE CHANGE PATHS
# The routed database before its timing ECO, with extracted wires.
read_routed_parasitics $::env(FLOW_BUILD)/eco_path
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format end
set fields {cap slew fanout input_pins net}
report_checks -path_delay max -to [get_pins -hierarchical *step_loose*/D] -corner slow -fields $fields -digits 3
report_checks -path_delay max -to [get_pins -hierarchical *step_below*/D] -corner slow -fields $fields -digits 3
report_checks -path_delay max -through [get_pins -hierarchical *shift_set*/Q] -corner slow -fields $fields -digits 3
