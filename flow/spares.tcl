# SPARE REGION
# The solver region is where the registers of the solver core and the
# register file hold the majority, counted in squares of the dense pitch
# around each grid point.
set dense_pitch [expr {round($spare_dense_pitch * $dbu)}]
set core [$block getCoreArea]
set region_flops [dict create]
set all_flops [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [$inst getLocation] x y
    set key [list [expr {($x - [$core xMin]) / $dense_pitch}] [expr {($y - [$core yMin]) / $dense_pitch}]]
    dict incr all_flops $key
    foreach pattern $spare_region_patterns {
        if {[string match $pattern [$inst getName]]} {
            dict incr region_flops $key
            break
        }
    }
}

# Spare flops go only where their square already holds registers of the
# spare clock and no register held beside a port or an SRAM, so that the
# clock tree needs no new branch and the early port subtrees keep to their
# own registers.
set clocked [dict create]
foreach cell [all_registers -clock $spare_clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    lassign [$inst getLocation] x y
    dict incr clocked [list [expr {($x - [$core xMin]) / $dense_pitch}] [expr {($y - [$core yMin]) / $dense_pitch}]]
}
set held_squares [dict create]
foreach inst $held {
    lassign [$inst getLocation] x y
    dict set held_squares [list [expr {($x - [$core xMin]) / $dense_pitch}] [expr {($y - [$core yMin]) / $dense_pitch}]] 1
}

proc takes_flops {key} {
    expr {[dict exists $::clocked $key] && [dict get $::clocked $key] >= $::spare_flop_min_registers &&
          ![dict exists $::held_squares $key]}
}

proc in_region {key} {
    if {![dict exists $::region_flops $key]} { return 0 }
    set inside [dict get $::region_flops $key]
    return [expr {$inside >= $::spare_region_min_flops && 2 * $inside > [dict get $::all_flops $key]}]
}

# ISLAND SITES
# Islands stand on one grid of the dense pitch. Outside the solver region
# only every second point in each direction is used. A point whose island
# would touch a macro's halo or leave the core is skipped.
set row_height [[$db findMaster sg13g2_inv_1] getHeight]
set site_width [[$db findMaster sg13g2_fill_1] getWidth]
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc island_masters {recipe} {
    set masters {}
    foreach {name count} $recipe {
        for {set k 0} {$k < $count} {incr k} {
            lappend masters [$::db findMaster sg13g2_$name]
        }
    }
    return $masters
}

proc island_fits {x0 y0 width} {
    set x1 [expr {$x0 + $width}]
    set y1 [expr {$y0 + $::spare_island_rows * $::row_height}]
    set core $::core
    if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]} { return 0 }
    for {set y $y0} {$y < $y1} {incr y $::row_height} {
        if {![dict exists $::row_orient $y]} { return 0 }
    }
    foreach box $::keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

# ISLANDS
# The cells of an island fill its rows from the west, longest first. Every
# input is tied high, through tie cells of at most the kit's fanout limit,
# and every output is left open. Flops take the core clock, whose leaves
# serve any register because an enable can be built with a spare
# multiplexer, and a scan enable; the stitch below puts them in a chain.
set clock_net [[$block findBTerm $spare_clock] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster sg13g2_tiehi]
set spares {}
set ties {}
set island_count [dict create dense 0 sparse 0]
set island_table [open $::env(FLOW_BUILD)/spare_islands.txt w]
puts $island_table "# island region x_um y_um"
set columns [expr {([$core xMax] - [$core xMin]) / $dense_pitch}]
set rows [expr {([$core yMax] - [$core yMin]) / $dense_pitch}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set dense [in_region [list $column $row]]
        if {!$dense && ($row % 2 || $column % 2)} continue
        set kind [expr {$dense ? "dense" : "sparse"}]
        set recipes [expr {$dense ? $spare_dense_islands : $spare_islands}]
        set masters [island_masters [lindex $recipes [expr {[dict get $island_count $kind] % [llength $recipes]}]]]
        if {![takes_flops [list $column $row]]} {
            set masters [lsearch -all -inline -not -exact $masters [$db findMaster sg13g2_sdfrbpq_1]]
        }
        set masters [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $masters]
        set pins 0
        foreach master $masters {
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SCE SCD}} {
                    incr pins
                }
            }
        }
        set tie_count [expr {($pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
        for {set k 0} {$k < $tie_count} {incr k} {
            lappend masters $tie_master
        }

        # Row fill, then the island is centred on its grid point.
        set widths [lrepeat $spare_island_rows 0]
        set slots {}
        foreach master $masters {
            set line [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
            lappend slots [list $master $line [lindex $widths $line]]
            lset widths $line [expr {[lindex $widths $line] + [$master getWidth]}]
        }
        set width [tcl::mathfunc::max {*}$widths]
        set centre_x [expr {[$core xMin] + $column * $dense_pitch + $dense_pitch / 2}]
        set centre_y [expr {[$core yMin] + $row * $dense_pitch + $dense_pitch / 2}]
        set x0 [expr {[$core xMin] + (($centre_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
        set y0 [expr {[$core yMin] + (($centre_y - [$core yMin]) / $row_height) * $row_height}]
        if {![island_fits $x0 $y0 $width]} continue

        set island "spare_x[expr {$column}]_y[expr {$row}]"
        set tie_nets {}
        set index 0
        set cells {}
        foreach slot $slots {
            lassign $slot master line offset
            set name [regsub {^sg13g2_} [$master getName] {}]
            set inst [odb::dbInst_create $block $master "${island}_${name}_$index"]
            set y [expr {$y0 + $line * $row_height}]
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation [expr {$x0 + $offset}] $y
            $inst setPlacementStatus FIRM
            if {$master eq $tie_master} {
                set net [odb::dbNet_create $block "${island}_high_[llength $tie_nets]"]
                [$inst findITerm L_HI] connect $net
                lappend tie_nets [list $net 0]
                lappend ties $inst
            } else {
                lappend cells $inst
            }
            incr index
        }
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
                switch $pin {
                    CLK { $iterm connect $clock_net }
                    SCE { $iterm connect $scan_enable }
                    SCD {}
                    default {
                        set tie [lsearch -index 1 -integer -exact $tie_nets [tcl::mathfunc::min {*}[lmap entry $tie_nets {lindex $entry 1}]]]
                        lassign [lindex $tie_nets $tie] net loads
                        $iterm connect $net
                        lset tie_nets $tie 1 [expr {$loads + 1}]
                    }
                }
            }
            lappend spares $inst
        }
        dict incr island_count $kind
        puts $island_table "$island [expr {$dense ? "solver" : "other"}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]"
    }
}

close $island_table

# Repair and the router must leave the spares and their ties alone. The
# flops stay free, because the clock tree builder stops on a register that
# it may not touch.
foreach inst [concat $spares $ties] {
    if {![string match *sdfrbpq* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach inst $ties {
    [[$inst findITerm L_HI] getNet] setDoNotTouch 1
}
set spare_types [dict create]
foreach inst $spares {
    dict incr spare_types [regsub {^sg13g2_} [[$inst getMaster] getName] {}]
}
puts "Spares: [llength $spares] cells and [llength $ties] tie cells in [dict get $island_count dense] dense and [dict get $island_count sparse] sparse islands"
puts "Spares: $spare_types"
