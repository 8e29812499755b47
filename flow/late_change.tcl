source flow/config.tcl
source flow/libraries.tcl
source flow/parasitics.tcl
read_db $::env(FLOW_BUILD)/final.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set eco_build $::env(ECO_BUILD)
source $eco_build/patch.tcl

# START STATE
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set touched [dict create]

proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set ::touched [$net getName] $net
    }
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "late change: no net $name"
    }
    return $net
}

# A new cell goes to the mean location of the placed cells that share its
# nets. Cells that share nets only with other new cells wait for those.
proc place_near {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
            lassign [$neighbour getLocation] nx ny
            incr x $nx
            incr y $ny
            incr count
        }
    }
    if {$count == 0} {
        return 0
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    return 1
}

proc place_all {cells} {
    while {[llength $cells]} {
        set waiting {}
        foreach inst $cells {
            if {![place_near $inst]} {
                lappend waiting $inst
            }
        }
        if {[llength $waiting] == [llength $cells]} {
            error "late change: [llength $waiting] new cells have no placed neighbour"
        }
        set cells $waiting
    }
}

remove_fillers
global_route -start_incremental

# NEW NETS AND CELLS
foreach name $eco_nets {
    odb::dbNet_create $block $name
}

foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    dict for {pin net_name} $pins {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

# MOVED PINS
foreach move $eco_moves {
    lassign $move inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}

# DEAD CELLS
foreach inst_name $eco_removals {
    set inst [$block findInst $inst_name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}

set created {}
foreach cell $eco_cells {
    lappend created [$block findInst [lindex $cell 0]]
}
place_all $created

# NEW REGISTERS
# Each new register is the scan twin of its synthesized flop. It joins the
# nearest clock leaf of its own gate that has room under the fanout limit,
# and the scan chain right after a register on that leaf.
set scan_master [$db findMaster sg13g2_sdfrbpq_1]

# The clock tree is built of buffers and inverter pairs.
proc leaf_nets {source_net} {
    set leaves {}
    set pending [list $source_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set has_sink 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
                foreach output [$cell getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                set has_sink 1
            }
        }
        if {$has_sink} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc tree_nets {root} {
    set nets [dict create]
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || ![string match sg13g2_buf* [[$cell getMaster] getName]]} continue
            foreach output [$cell getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}

# A chain link is a scan register on the leaf, reset from the same tree,
# whose output feeds exactly one scan input.
proc chain_link {leaf resets} {
    foreach iterm [$leaf getITerms] {
        set other [$iterm getInst]
        if {![string match sg13g2_sdfrbpq* [[$other getMaster] getName]]} continue
        if {![dict exists $resets [[[$other findITerm RESET_B] getNet] getName]]} continue
        set successors {}
        foreach scan_iterm [[[$other findITerm Q] getNet] getITerms] {
            if {[[$scan_iterm getMTerm] getName] eq "SCD"} {
                lappend successors $scan_iterm
            }
        }
        if {[llength $successors] == 1} {
            return [list $other [lindex $successors 0]]
        }
    }
    return {}
}

foreach register $eco_registers {
    lassign $register name pins clock_source reset_root
    set resets [tree_nets [find_net $reset_root]]

    # The database keeps the synthesized names' brackets escaped.
    set name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net_name} $pins {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    place_all [list $inst]
    lassign [$inst getLocation] x y

    set gate [$block findInst $clock_source]
    if {$gate ne "NULL"} {
        set root [[$gate findITerm GCLK] getNet]
    } else {
        set root [find_net $clock_source]
    }
    set best ""
    foreach net [leaf_nets $root] {
        set driver [leaf_driver $net]
        if {$driver eq "NULL" || [sink_count $net] >= $cts_cluster_size} continue
        set link [chain_link $net $resets]
        if {![llength $link]} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net {*}$link]
        }
    }
    if {$best eq ""} {
        error "late change: no leaf under $clock_source has room and a chain link for $name"
    }
    lassign $best distance leaf neighbour successor

    # The register then moves beside the leaf's own sinks, so that the leaf's
    # wire, and with it the clock slew, stays short. Its data wires take the
    # distance instead.
    set x 0
    set y 0
    set count 0
    foreach iterm [$leaf getITerms] {
        lassign [[$iterm getInst] getLocation] sx sy
        incr x $sx
        incr y $sy
        incr count
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm RESET_B] connect [[$neighbour findITerm RESET_B] getNet]
    [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
    [$inst findITerm SCD] connect [[$neighbour findITerm Q] getNet]
    $successor disconnect
    $successor connect [[$inst findITerm Q] getNet]
    foreach pin {CLK RESET_B SCE SCD} {
        touch [[$inst findITerm $pin] getNet]
    }
    puts "Late change: $name on [$leaf getName] ([sink_count $leaf] sinks, [expr {$distance / 1000}] um away), in the chain after [$neighbour getName]"
}

# EMPTY NETS
dict for {name net} $touched {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}

# LEGALIZATION
# Every start cell is locked around the legalization, so only new cells
# move.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        lappend new_cells $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lrange [dict get $start $name] 1 2] ne [$inst getLocation]} {
        incr moved
    }
}
puts "Late change: [llength $new_cells] cells added, [llength $eco_removals] removed, $moved start cells moved"

# ROUTING
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Late change: [dict size $touched] nets routed again"
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_route -output_drc $eco_build/flow/late_change_drc.rpt -verbose 0

# The routed timing ECO and the finish stage of the base flow follow on
# this database.
write_db $eco_build/flow/route.odb
write_def $eco_build/flow/route.def
