source flow/config.tcl
source flow/libraries.tcl
source flow/parasitics.tcl
read_db $::env(FLOW_BUILD)/eco_timing.odb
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
write_verilog -remove_cells $fill_cells $::env(FLOW_BUILD)/final.v

# PARASITICS
read_routed_parasitics $::env(FLOW_BUILD)/final
if {$eco_port_reference_routed} {
    read_sdc $::env(SDC_FILE)
}

# REPORTS
check_antennas
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
