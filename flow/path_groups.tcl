source flow/config.tcl
source flow/libraries.tcl

# DATABASE
# A placed database is timed on placement parasitics with ideal clocks, a
# routed one on the parasitics that sign-off extracted.
set stage $::env(STAGE)
read_db $::env(FLOW_BUILD)/$stage.odb
if {$stage eq "place"} {
    source flow/timing.tcl
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    source flow/timing.tcl
    foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        read_spef -corner $corner $::env(PARASITICS)/$name.spef
    }
    # Read again on the routed wires, the port budgets refer to the register
    # that sign-off finds.
    read_sdc $::env(SDC_FILE)
}

proc worst {label args} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        error "Path groups: $label has no path"
    }
    set end [lindex $ends 0]
    puts [format "%-22s %7.3f  %s -> %s" $label [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# GROUPS
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set taps [get_pins {u_registration.p00*/D u_registration.p01*/D u_registration.p10*/D u_registration.p11*/D}]
puts "group                   slack  from -> to (slow corner, ns)"
worst "SRAM read" -from $memories
worst "SRAM write" -to $memories
worst "registration taps" -to $taps
worst "registration sample" -to [get_pins u_registration.sample*/D]
worst "cycle B (residuals)" -to [get_pins u_solver_core.g_lane*.u_lane.residual*/D]
worst "pixel input" -from [get_ports pix_*]
worst "result output" -to [get_ports res_* -filter "direction == output"]
worst "result ready" -from [get_ports res_ready]
worst "crossings to clk" -from [get_cells {u_cfg_port.fwd_req* u_cfg_port.hold_*}]
worst "crossings to cfg_clk" -from [get_cells {u_register_file.core_ack* u_register_file.core_busy* u_register_file.core_rdata*}]
worst "core reset" -from [get_cells u_core_reset.*]

# WORST ENDPOINTS
puts "\nworst 20 endpoints"
set rows {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1] {
    lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
    puts [format "%7.3f  %s -> %s" {*}$row]
}
