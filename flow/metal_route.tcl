source flow/config.tcl

read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}

# HELD WIRING
# Every net that keeps its wires comes in as special wiring, which the router
# neither moves nor rips up, so only the changed nets are routed.
read_def $::env(FLOW_BUILD)/metal_route_held.def
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_BUILD)/metal_route_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_BUILD)/metal_route_drc.rpt -verbose 1
check_antennas

write_def $::env(FLOW_BUILD)/metal_route_routed.def
