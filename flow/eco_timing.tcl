source flow/config.tcl
source flow/libraries.tcl
source flow/parasitics.tcl
read_db $::env(FLOW_BUILD)/route.odb
set ::clock_tree_built 1
source flow/timing.tcl
source flow/reserve.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ROUTED TIMING
read_routed_parasitics $::env(FLOW_BUILD)/eco_timing

# The port budgets refer to the register nearest the mean clock arrival,
# which the constraints chose above on unrouted clock nets. Read again on the
# routed wires, they refer to the register that sign-off finds.
if {$eco_port_reference_routed} {
    read_sdc $::env(SDC_FILE)
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

# CONNECTIONS BEFORE REPAIR
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set pins [$net getName] [net_pins $net]
    }
}

# REPAIR
# Only sizing and new buffers, so that every change shows as a moved,
# resized or new cell or a net with other pins, whose wires go.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
if {![info exists eco_repair_options]} {
    set eco_repair_options {}   ;# only the layout settings add options
}
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}$eco_repair_options
detailed_placement

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
        lappend changed $inst
    }
}
set rerouted [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set rerouted [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [dict exists $pins [$net getName]] &&
        [dict get $pins [$net getName]] ne [net_pins $net]} {
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Timing ECO: [llength $changed] cells changed, [dict size $rerouted] nets routed again"
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_BUILD)/eco_timing_drc.rpt -verbose 0

write_db $::env(FLOW_BUILD)/eco_timing.odb
write_def $::env(FLOW_BUILD)/eco_timing.def
