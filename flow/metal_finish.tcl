source flow/config.tcl
source flow/libraries.tcl
source flow/parasitics.tcl
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}
read_def $::env(METAL_BUILD)/routed.def
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

write_db $::env(FLOW_BUILD)/final.odb
write_def $::env(FLOW_BUILD)/final.def
write_verilog -remove_cells $fill_cells $::env(FLOW_BUILD)/final.v

# PARASITICS
read_routed_parasitics $::env(FLOW_BUILD)/final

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
