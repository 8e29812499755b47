source flow/config.tcl
source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/place.odb
source flow/timing.tcl
source flow/reserve.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# CLOCK TREES
# The fanout limit of 8 binds the tree too, and a skew bound keeps the
# builder from spending skew on timing. The spare flops are sinks like any
# other register.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# SOLVER CONTROL LEAF
# Each leaf under the solver control register's clock gate keeps at most
# solver_leaf_limit sinks, so that the late change's flops find room under
# the fanout limit.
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

# CLOCK SCHEDULE
# The SRAMs take their clock earlier than the balanced tree gives, so that
# their inputs meet hold at the fast corner without delay cells. Their write
# inputs have setup to spare, and their read paths gain what those give up.
# The registers behind the input ports are moved early for the same reason.
# A moved sink or subtree is fed from the ancestor net of the same polarity
# whose arrival comes nearest the aim, within the fanout limit.
estimate_parasitics -placement

proc tree_cell {inst} {
    set cell [get_cells [$inst getName]]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc clock_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} {
        return NULL
    }
    return $driver
}

proc input_iterm {inst} {
    lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0
}

proc output_net {inst} {
    [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet
}

proc load_iterms {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# Behind inverters either edge at the root may be the rising one.
proc net_arrival {net} {
    set driver [$net getFirstOutput]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

proc early_source {net aim} {
    set best NULL
    set inverted 0
    while {[set driver [clock_driver $net]] ne "NULL"} {
        set inst [$driver getInst]
        if {[get_property [get_cells [$inst getName]] is_inverter]} {
            set inverted [expr {!$inverted}]
        }
        set net [[input_iterm $inst] getNet]
        if {[clock_driver $net] eq "NULL"} break
        set arrival [net_arrival $net]
        if {!$inverted && [llength [load_iterms $net]] < $::cts_cluster_size &&
            ($best eq "NULL" || abs($arrival - $aim) < abs([net_arrival $best] - $aim))} {
            set best $net
        }
        if {$arrival < $aim} break
    }
    return $best
}

# SRAM clock pins
# Each SRAM's clock pin leaves its leaf for a buffer of its own, and a branch
# left without sinks is removed.
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set early_buffers 0
foreach inst $srams {
    set name [$inst getName]
    if {[regexp $line_buffer_pattern $name]} {
        set group line_buffer
    } elseif {[string match $spectra_pattern $name]} {
        set group spectra
    } elseif {[string match $gram_pattern $name]} {
        set group gram
    } elseif {[string match $objects_pattern $name]} {
        set group objects
    } else {
        error "Clock schedule: $name is in no SRAM group"
    }
    set clock_pin [$inst findITerm A_CLK]
    set leaf [$clock_pin getNet]
    set aim [expr {[get_property [get_pins $name/A_CLK] arrival_min_rise] - [dict get $sram_clock_advance $group] - $early_buffer_delay}]
    set source [early_source $leaf $aim]
    if {$source eq "NULL"} {
        error "Clock schedule: no ancestor net of $name"
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $early_clock_buffer] early_clock_$early_buffers]
    $buffer setLocation {*}[[[$source getFirstOutput] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block early_clock_net_$early_buffers]
    $branch setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $branch
    [$buffer findITerm X] connect $branch
    [$buffer findITerm A] connect $source
    incr early_buffers
    puts "Clock schedule: $name ($group) from [$source getName], aim [format %.3f $aim] ns, [format %.3f [net_arrival $source]] ns"

    while {![llength [load_iterms $leaf]]} {
        set cell [[clock_driver $leaf] getInst]
        set parent [[input_iterm $cell] getNet]
        puts "Clock schedule: [$cell getName] removed with its last sink"
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $leaf
        set leaf $parent
    }
}

# Port registers
# Subtrees whose sinks all capture input ports move whole. One that finds no
# ancestor early enough hands the move to its branches.
set early_sinks [dict create]
foreach endpoint [get_fanout -from [get_ports $early_port_inputs] -endpoints_only] {
    if {[regexp {^(.*)/(D|SCD)$} [get_full_name $endpoint] -> register]} {
        dict set early_sinks [[$block findInst $register] findITerm CLK] 1
    }
}

proc early_only {inst early_sinks} {
    set pending [list $inst]
    while {[llength $pending]} {
        set cell [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [load_iterms [output_net $cell]] {
            if {[dict exists $early_sinks $iterm]} continue
            if {![tree_cell [$iterm getInst]]} {
                return 0
            }
            lappend pending [$iterm getInst]
        }
    }
    return 1
}

set tops [dict create]
set pure [dict create]
dict for {sink unused} $early_sinks {
    set top NULL
    set net [$sink getNet]
    while {[set driver [clock_driver $net]] ne "NULL"} {
        set cell [$driver getInst]
        if {![dict exists $pure $cell]} {
            dict set pure $cell [early_only $cell $early_sinks]
        }
        if {![dict get $pure $cell]} break
        set top $cell
        set net [[input_iterm $cell] getNet]
    }
    if {$top ne "NULL"} {
        dict set tops $top 1
    }
}

set pending [dict keys $tops]
set early_subtrees 0
while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set input [input_iterm $cell]
    set aim [expr {[net_arrival [$input getNet]] - $port_register_advance}]
    set source [early_source [$input getNet] $aim]
    if {$source eq "NULL" || [net_arrival $source] > $aim + $port_register_advance / 2} {
        foreach iterm [load_iterms [output_net $cell]] {
            if {[tree_cell [$iterm getInst]]} {
                lappend pending [$iterm getInst]
            }
        }
        continue
    }
    $input disconnect
    $input connect $source
    incr early_subtrees
    puts "Clock schedule: [$cell getName] from [$source getName], aim [format %.3f $aim] ns, [format %.3f [net_arrival $source]] ns"
}
puts "Clock schedule: $early_buffers SRAMs, $early_subtrees subtrees over [dict size $early_sinks] port registers"

# Early clock gates
# A gate that matches early_gate_pattern takes its clock from the ancestor
# net nearest gate_clock_advance ahead of its own, so that the registers
# behind it launch before the registers that their long paths end at.
set early_gates 0
if {$early_gate_pattern ne ""} {
    foreach inst [$block getInsts] {
        if {![regexp $early_gate_pattern [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        set aim [expr {[net_arrival [$clock_pin getNet]] - $gate_clock_advance}]
        set source [early_source [$clock_pin getNet] $aim]
        if {$source eq "NULL"} {
            error "Clock schedule: no ancestor net of [$inst getName]"
        }
        $clock_pin disconnect
        $clock_pin connect $source
        incr early_gates
        puts "Clock schedule: [$inst getName] from [$source getName], aim [format %.3f $aim] ns, [format %.3f [net_arrival $source]] ns"
    }
}
puts "Clock schedule: $early_gates clock gates moved early"

# Unloaded tree buffers
# A buffer whose every sink left for an earlier net still loads its parent
# and switches every cycle. With prune_unloaded_tree set it is removed, and
# so is each parent that it leaves without loads.
proc on_clock_tree {net root} {
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq $root} { return 1 }
        set driver [clock_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set net [[input_iterm [$driver getInst]] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set pruned 0
if {$prune_unloaded_tree} {
    set root [[$block findBTerm clk] getNet]
    set pending {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![tree_cell $inst]} continue
        set input [[input_iterm $inst] getNet]
        if {$input ne "NULL" && [on_clock_tree $input $root]} {
            lappend pending [$inst getName]
        }
    }
    while {[llength $pending]} {
        set next {}
        foreach name $pending {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set net [output_net $inst]
            if {$net eq "NULL" || [llength [load_iterms $net]] || [llength [$net getBTerms]]} continue
            set parent [[input_iterm $inst] getNet]
            set driver [clock_driver $parent]
            puts "Clock schedule: [$inst getName] removed without loads"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr pruned
            if {$driver ne "NULL"} {
                lappend next [[$driver getInst] getName]
            }
        }
        set pending [lsort -unique $next]
    }
}
puts "Clock schedule: $pruned tree buffers without loads removed"

# Output registers
# The port budgets refer to the register whose clock arrives nearest the
# mean. A leaf's registers that drive the outputs named in late_port_outputs
# get a buffer of their own, one more for each step, until their clock
# arrives late_port_margin after the mean, so that the outputs keep hold
# without delay cells. The margin covers the derates of the two clock paths,
# which share only the root.
set late_groups 0
if {[llength $late_port_outputs]} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {$late_mean_exclude ne "" && [regexp $late_mean_exclude [get_full_name [get_cells -of_objects $pin]]]} continue
        lappend arrivals [get_property $pin arrival_min_rise]
    }
    set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set late_pins [dict create]
    foreach start [get_fanin -to [get_ports $late_port_outputs -filter "direction == output"] -startpoints_only -only_cells] {
        set inst [$block findInst [get_full_name $start]]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
        set clock_pin [$inst findITerm CLK]
        dict lappend late_pins [[$clock_pin getNet] getName] [get_full_name $start]/CLK
    }
    dict for {leaf pins} $late_pins {
        for {set step 0} {$step < $late_steps} {incr step} {
            set early [tcl::mathfunc::min {*}[lmap pin $pins { get_property [get_pins $pin] arrival_min_rise }]]
            if {$early >= $mean_arrival + $late_port_margin} break
            insert_buffer -load_pins [get_pins $pins] -buffer_cell $cts_leaf_buffer \
                -buffer_name late_output_$late_groups -net_name late_output_net_$late_groups
            incr late_groups
            estimate_parasitics -placement
        }
        puts "Clock schedule: [llength $pins] output registers of $leaf at [format %.3f $early] ns after $step buffers, mean [format %.3f $mean_arrival] ns"
    }
}
puts "Clock schedule: $late_groups buffers before output registers"

# Spare leaves
# A leaf whose sinks are all spare flops clocks nothing that the function
# uses until a metal change takes one of them, yet the builder sizes it like
# any leaf, and it switches every cycle. With spare_leaf_buffer set, such a
# leaf that is larger is set to that buffer. The scan order below reads the
# arrivals that follow.
set spare_leaves 0
if {$spare_leaf_buffer ne ""} {
    set spare_master [[ord::get_db] findMaster $spare_leaf_buffer]
    foreach inst [$block getInsts] {
        if {![tree_cell $inst] || ![get_property [get_cells [$inst getName]] is_buffer]} continue
        if {[[$inst getMaster] getWidth] <= [$spare_master getWidth]} continue
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        set loads [load_iterms $net]
        if {![llength $loads]} continue
        set spare_only 1
        foreach iterm $loads {
            if {![string match spare_* [[$iterm getInst] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
                set spare_only 0
                break
            }
        }
        if {$spare_only} {
            $inst swapMaster $spare_master
            incr spare_leaves
        }
    }
}
puts "Clock tree: $spare_leaves leaves of spare flops only set to $spare_leaf_buffer"

# SCAN ORDER
# Within each chain the registers of one clock leaf now follow each other,
# in the order in which their leaves first appear along the chain's
# placement order, and the last register stays last. The shift between
# registers of one leaf has no skew, so only the steps between leaves can
# need hold repair. With scan_leaf_order set to arrival the leaves follow
# each other from the latest clock arrival to the earliest instead, so that
# no step between leaves launches on a clock that arrives before its
# capture clock's, and none needs hold repair for skew. With scan_arrival_bin
# set, leaves whose arrivals fall in one bin share a rank, so that their
# registers keep placement order and the steps stay short; the skew inside a
# bin is left to the shift's hold margin and repair. With scan_bin_order set
# to nearest, the registers of one rank follow each other nearest first.
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    return NULL
}

# In arrival order a chain is followed through the buffers and inverter pairs
# that repair put on its steps, so that all of it is ordered; a step gets its
# buffers again in the repair below if it needs them. The clock schedule
# above changed the tree, so arrivals are estimated again.
set scan_buffers {}
proc scan_next {net {inverted 0}} {
    set found [expr {$inverted ? "NULL" : [scan_load $net]}]
    if {$found ne "NULL" || $::scan_leaf_order ne "arrival"} {
        return $found
    }
    foreach iterm [load_iterms $net] {
        set inst [$iterm getInst]
        if {![tree_cell $inst]} continue
        set flips [get_property [get_cells [$inst getName]] is_inverter]
        set found [scan_next [output_net $inst] [expr {$inverted ^ $flips}]]
        if {$found ne "NULL"} {
            lappend ::scan_buffers $inst
            return $found
        }
    }
    return NULL
}

# Within each rank, nearest_order visits the clock leaves nearest first,
# from where the chain stands, and the registers of a leaf nearest first,
# instead of in placement order. A rank whose leaves are spread thinly over
# the chain's area then costs one short path through them, not a sweep of
# the whole area, and the chain changes leaf no more often than before.
proc nearest_index {places x y} {
    set best 0
    set best_distance inf
    set index 0
    foreach place $places {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

proc nearest_order {order start leaf_rank} {
    set leaves_of {}
    set members_of {}
    foreach inst $order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $members_of $leaf]} {
            dict lappend leaves_of [dict get $leaf_rank $leaf] $leaf
        }
        dict lappend members_of $leaf $inst
    }
    lassign [$start getLocation] x y
    set result {}
    dict for {rank pending} $leaves_of {
        while {[llength $pending]} {
            set places {}
            foreach leaf $pending {
                set members [dict get $members_of $leaf]
                lappend places [[lindex $members [nearest_index [lmap inst $members { $inst getLocation }] $x $y]] getLocation]
            }
            set leaf [lindex $pending [nearest_index $places $x $y]]
            set members [dict get $members_of $leaf]
            set pending [lsearch -all -inline -not -exact $pending $leaf]
            while {[llength $members]} {
                set index [nearest_index [lmap inst $members { $inst getLocation }] $x $y]
                set inst [lindex $members $index]
                lappend result $inst
                lassign [$inst getLocation] x y
                set members [lreplace $members $index $index]
            }
        }
    }
    return $result
}

if {$scan_leaf_order eq "arrival"} {
    estimate_parasitics -placement
}
set reordered 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    while {[set first [scan_load $net]] eq "NULL"} {
        set buffer ""
        foreach iterm [load_iterms $net] {
            if {[tree_cell [$iterm getInst]]} { set buffer [$iterm getInst] }
        }
        if {$buffer eq ""} { error "Scan order: chain $chain has no first register" }
        set net [output_net $buffer]
    }
    set head $net
    set flops {}
    set iterm $first
    while {$iterm ne "NULL"} {
        set inst [$iterm getInst]
        lappend flops $inst
        set iterm [scan_next [[$inst findITerm Q] getNet]]
        if {[llength $flops] > 100000} { error "Scan order: chain $chain loops" }
    }
    set last [lindex $flops end]
    set leaf_rank [dict create]
    set order {}
    set position 0
    foreach inst [lrange $flops 0 end-1] {
        set clock_net [[$inst findITerm CLK] getNet]
        set leaf [$clock_net getName]
        if {![dict exists $leaf_rank $leaf]} {
            if {$scan_leaf_order eq "arrival"} {
                # the leaf's first register, latest first; ties keep placement order
                set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
                if {$scan_arrival_bin > 0} {
                    dict set leaf_rank $leaf [expr {-int(floor($arrival / $scan_arrival_bin))}]
                } else {
                    dict set leaf_rank $leaf [expr {-round(1000.0 * $arrival)}]
                }
            } else {
                dict set leaf_rank $leaf $position
            }
        }
        lappend order [list [dict get $leaf_rank $leaf] $position $inst]
        incr position
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {lindex $entry 2}]
    if {$scan_bin_order eq "nearest"} {
        set order [nearest_order $order [lindex $flops 0] $leaf_rank]
    }
    lappend order $last

    set feed $head
    foreach inst $order {
        set input [$inst findITerm SCD]
        if {[$input getNet] ne $feed} {
            $input disconnect
            $input connect $feed
            incr reordered
        }
        set feed [[$inst findITerm Q] getNet]
    }
}
set unused 0
set pending [lsort -unique $scan_buffers]
while {[llength $pending]} {
    set kept {}
    foreach inst $pending {
        set net [output_net $inst]
        if {![llength [load_iterms $net]] && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr unused
        } else {
            lappend kept $inst
        }
    }
    if {[llength $kept] == [llength $pending]} break
    set pending $kept
}
puts "Scan order: $reordered scan inputs moved to group registers by clock leaf, $unused step buffers removed"

# STRONG REGISTERS
# The registers of strong_register_pattern keep the 2x flop through repair,
# which would otherwise size most of them down once their paths met.
set kept 0
if {$strong_register_pattern ne ""} {
    set strong_master [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
    foreach inst [$block getInsts] {
        if {![regexp $strong_register_pattern [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_2"} {
            $inst swapMaster $strong_master
        }
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "Strong registers: $kept kept at the 2x flop"

# PORT BUDGETS
# Port delays follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
source flow/timing.tcl
source flow/reserve.tcl

# REPAIR
# The SRAM inputs need some hold margin at the fast corner.
# Without cts_scan_hold_repair the scan steps are left to the timing ECO,
# which repairs hold on the routed wires: on the placement estimate some
# gated subtrees arrive later than routed, and steps that meet hold once
# routed took delay cells here. The exception lives in this session only.
estimate_parasitics -placement
repair_design -cap_margin $cap_margin
if {!$cts_scan_hold_repair} {
    set scan_inputs [get_pins -hierarchical */SCD]
    if {![llength $scan_inputs]} {
        error "Repair: no scan input found"
    }
    set_false_path -hold -to $scan_inputs
    puts "Repair: hold at [llength $scan_inputs] scan inputs left to the timing ECO"
}
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $cts_hold_margin

# POWER RECOVERY
# Cells on paths with slack beyond power_recovery_margin are sized down.
if {$power_recovery > 0} {
    repair_timing -recover_power $power_recovery -setup_margin $power_recovery_margin
}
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
source flow/sram_report.tcl
