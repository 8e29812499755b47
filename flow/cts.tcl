source flow/config.tcl
source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/place.odb
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# CLOCK TREES
# The fanout limit of 8 binds the tree too, and a skew bound keeps the
# builder from spending skew on timing.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# SOLVER CONTROL LEAF
# Each leaf under the solver control register's clock gate keeps at most
# five sinks, so that the late change's three flops stay within the limit.
set gate [lindex [get_cells $solver_gate_pattern] 0]
set pending [list [get_net -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
set split 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            lappend pending [get_net -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
            lappend sinks $pin
        }
    }
    for {set first 0} {[llength $sinks] > $solver_leaf_limit && $first < [llength $sinks]} {incr first $solver_leaf_limit} {
        set group [lrange $sinks $first [expr {$first + $solver_leaf_limit - 1}]]
        insert_buffer -load_pins $group -buffer_cell $cts_leaf_buffer \
            -buffer_name solver_leaf_$split -net_name solver_leaf_net_$split
        incr split
    }
}
puts "Clock tree: $split solver control leaves split to $solver_leaf_limit sinks"

# PORT BUDGETS
# Port delays follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
source flow/timing.tcl

# REPAIR
# The SRAM inputs need some hold margin at the fast corner.
estimate_parasitics -placement
repair_design -cap_margin $cap_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $cts_hold_margin
detailed_placement
check_placement

write_db $::env(FLOW_BUILD)/cts.odb
write_def $::env(FLOW_BUILD)/cts.def

# REPORTS
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
