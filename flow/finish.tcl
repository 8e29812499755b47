source flow/config.tcl
source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/route.odb
set ::clock_tree_built 1
source flow/timing.tcl

# FILL
# Filler cells only, since decap cells placed after routing can break
# spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(FLOW_BUILD)/final.odb
write_def $::env(FLOW_BUILD)/final.def
write_verilog $::env(FLOW_BUILD)/final.v

# REPORTS
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
