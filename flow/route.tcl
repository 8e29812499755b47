source flow/config.tcl
source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/cts.odb
set ::clock_tree_built 1
source flow/timing.tcl
source flow/reserve.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# UNUSED SRAM OUTPUTS
# An output that nothing reads keeps only its pin square, which is under the
# kit's Metal2 minimum area. Each gets a fixed stub away from the macro.
set block [ord::get_db_block]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set stub_length 440

foreach inst [$block getInsts] {
    if {![string match BLOCK* [[$inst getMaster] getType]]} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT"} continue
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [regsub -all {\W} "[$inst getName]_[$mterm getName]" _]_unused]
            $iterm connect $net
        }
        set pin [$iterm getBBox]
        set x1 [$pin xMin]
        set x2 [$pin xMax]
        if {[$pin yMin] == [$outline yMin]} {
            set y1 [expr {[$pin yMin] - $stub_length}]
            set y2 [$pin yMax]
        } else {
            set y1 [$pin yMin]
            set y2 [expr {[$pin yMax] + $stub_length}]
        }
        $net setSpecial
        odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $metal2 $x1 $y1 $x2 $y2 STRIPE
        puts "Route: stub on [$inst getName]/[$mterm getName]"
    }
}

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_BUILD)/route_congestion.rpt

estimate_parasitics -global_routing
repair_design -cap_margin $cap_margin
if {$route_hold_repair} {
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
} else {
    repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_BUILD)/route_drc.rpt -verbose 0

write_db $::env(FLOW_BUILD)/route.odb
write_def $::env(FLOW_BUILD)/route.def
