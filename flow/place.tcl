source flow/config.tcl
source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/grid.odb
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CAPTURE REGISTERS
# The registers that take a line-buffer macro's read data start under its
# pins, in the slot channel, and stay there through global placement. This
# keeps the read data short and leaves the channel mouths for the captured
# words alone.
set scan_masters [dict values $scan_map]
set row_height [[$db findMaster sg13g2_inv_1] getHeight]
set halo [expr {round($macro_halo * $dbu)}]
set held {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp $line_buffer_pattern [$inst getName]]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set x [[$iterm getBBox] xMin]
        if {[$inst getOrient] eq "R0"} {
            set y [expr {[$box yMin] - $halo - (2 + $bit % 3) * $row_height}]
        } else {
            set y [expr {[$box yMax] + $halo + (1 + $bit % 3) * $row_height}]
        }
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {![$load isInputSignal] || [[$flop getMaster] getName] ni $scan_masters} continue
            $flop setLocation $x $y
            $flop setPlacementStatus FIRM
            lappend held $flop
        }
    }
}

# The port registers of the pixel input and the pass-through likewise start
# beside their pins, so that the two pass-through stages stay at the west and
# east edges.
set core [$block getCoreArea]
set inset [expr {round($held_port_inset * $dbu)}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set held_port 0
    foreach pattern $held_port_patterns {
        if {[string match $pattern [$bterm getName]]} { set held_port 1 }
    }
    if {!$held_port} continue
    set pin_y [[$bterm getBBox] yMin]
    set x [expr {[[$bterm getBBox] xMin] < [$core xMin] ? [$core xMin] + $inset : [$core xMax] - $inset}]
    foreach iterm [$net getITerms] {
        set flop [$iterm getInst]
        if {[[$flop getMaster] getName] ni $scan_masters} continue
        if {[$bterm getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        $flop setLocation $x $pin_y
        $flop setPlacementStatus FIRM
        lappend held $flop
    }
}
puts "Place: [llength $held] capture and port registers held beside their pins"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

foreach flop $held {
    $flop setPlacementStatus PLACED
}

# The soft blockages, density caps and lane regions of the floorplan steer
# global placement only. The legalizer would take them for hard blockages, and
# repair needs the channels for ties and buffers, so they go now.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# SPARE CELLS
# Inserted here, so that the spare flops join the scan chains and the clock
# tree like every other register.
source flow/spares.tcl

# SCAN CHAINS
# The flops of each clock are ordered in a serpentine over bands of rows, so
# that a chain follows the placement, and then cut into that clock's chains.
set clock_of [dict create]
foreach {clock count} $scan_chains {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] in $scan_masters} {
            dict set clock_of [$inst getName] $clock
        }
    }
}
set unclocked 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $clock_of [$inst getName]]} {
        puts "Scan: no clock reaches [$inst getName]"
        incr unclocked
    }
}
if {$unclocked} {
    error "Scan: $unclocked flops are on no clock of the constraints"
}

# A first synchronizer stage takes its data from another clock or from a
# tie cell, and must not drive a scan output.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { return 1 }
        if {[dict exists $::clock_of [$driver getName]] &&
            [dict get $::clock_of [$driver getName]] ne [dict get $::clock_of [$inst getName]]} { return 1 }
    }
    return 0
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# The tie cell and buffers that drove a scan output before stitching go
# once they drive nothing.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set inputs [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}
        }]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [lindex [lsearch -all -inline -not $inputs NULL] 0]
        if {$net eq ""} { set net NULL }
    }
}

set core_bottom [[$block getCoreArea] yMin]
set band [expr {round($scan_band * $dbu)}]
set chain 0
foreach {clock count} $scan_chains {
    set order {}
    dict for {name flop_clock} $clock_of {
        if {$flop_clock ne $clock} continue
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set row [expr {([$box yMin] - $core_bottom) / $band}]
        set x [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
        lappend order [list $row $x $name]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $order]]] { lindex $entry 2 }]
    set length [expr {int(ceil([llength $order] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
        set flops [lrange $order [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
        set last [expr {[llength $flops] - 1}]
        while {$last >= 0 && ([first_stage [$block findInst [lindex $flops $last]]] ||
                              ($scan_end_exclude ne "" && [regexp $scan_end_exclude [lindex $flops $last]]))} { incr last -1 }
        if {$last < 0} { error "Scan: chain $chain has only first synchronizer stages" }
        set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

        set previous [port_net "scan_in\[$chain\]"]
        foreach name $flops {
            set inst [$block findInst $name]
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
        }
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $previous
        remove_dead_drivers $old
        puts "Scan: chain $chain on $clock, [llength $flops] flops, ends at [lindex $flops end]"
        incr chain
    }
}

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and its logic.
# buffer_ports leaves out rst_n, which gets one here, and setup repair would
# take some of the others out again, so all of them are kept.
estimate_parasitics -placement
buffer_ports

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    set buffers [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
        $inst getName
    }]
    if {![llength $buffers] && [$bterm getIoType] eq "INPUT"} {
        set name [regsub -all {\W} [$bterm getName] _]
        set buffers [get_full_name [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
            -buffer_name ${name}_port -net_name ${name}_buffered]]
    }
    lappend port_buffers {*}$buffers
}
set_dont_touch [get_cells $port_buffers]
puts "Place: [llength $port_buffers] port buffers kept"

# REPAIR
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
foreach inst [concat $spares $ties] {
    $inst setPlacementStatus PLACED
}
check_placement

# SUPPLIES
# Buffers from repair join the supply nets here, and no supply pin may stay open.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "Place: $open_supplies supply pins are not connected"
}

write_db $::env(FLOW_BUILD)/place.odb
write_def $::env(FLOW_BUILD)/place.def
write_verilog $::env(FLOW_BUILD)/place.v

# REPORTS
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(FLOW_BUILD)/place_congestion.rpt
