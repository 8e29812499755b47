source flow/config.tcl
source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/cts.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_BUILD)/route_congestion.rpt

estimate_parasitics -global_routing
repair_design -cap_margin $cap_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_BUILD)/route_drc.rpt -verbose 0

write_db $::env(FLOW_BUILD)/route.odb
write_def $::env(FLOW_BUILD)/route.def
