source flow/config.tcl
source flow/libraries.tcl

# NETLIST
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}
read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# Cell area counts every flop as its scan twin, since the swap below
# comes after the outline is fixed.
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
        continue
    }
    if {[dict exists $scan_map [$master getName]]} {
        set master [$db findMaster [dict get $scan_map [$master getName]]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set macro_area [expr {$macro_area / $dbu / $dbu}]
set cell_area [expr {$cell_area / $dbu / $dbu}]
set core_area [expr {($macro_area + $cell_area) / $core_utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_area / $core_width}]

set row_height [expr {[[$db findMaster sg13g2_inv_1] getHeight] / double($dbu)}]
set site_width [expr {[[$db findMaster sg13g2_inv_1] getWidth] / double($dbu)}]
set ram48 [$db findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set ram64 [$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set ram_height [expr {[$ram48 getHeight] / double($dbu)}]
set ram48_width [expr {[$ram48 getWidth] / double($dbu)}]
set ram64_width [expr {[$ram64 getWidth] / double($dbu)}]

# The line-buffer stack and the south row bound the height, the two
# columns and the spectra SRAM the width.
set stack_height [expr {3 * (2 * $ram_height + $slot_channel) + 2 * $slot_gap}]
set least_height [expr {$stack_height + $ram_height + 2 * $macro_halo + 150.0}]
set least_width [expr {$west_strip + 2 * $ram48_width + $column_gap + $east_channel + $ram64_width + 150.0}]
if {$core_height < $least_height} {
    puts "Floorplan: core height raised from [format %.1f $core_height] to [format %.1f $least_height] um for the line-buffer stack"
    set core_height $least_height
}
if {$core_width < $least_width} {
    puts "Floorplan: core width raised from [format %.1f $core_width] to [format %.1f $least_width] um for the macro columns"
    set core_width $least_width
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# A design that must drop into another's place takes that core as it is.
if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
    puts [format "Floorplan: fixed core, starting utilization %.1f%%" \
        [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
puts [format "Floorplan: macros %.0f um2, cells with scan %.0f um2, core %.1f x %.1f um" \
    $macro_area $cell_area $core_width $core_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
# The cells' pins sit on a 0.48 by 0.42 grid, which the layers' own pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
proc snap_x {x} { expr {round($x / 0.48) * 0.48} }
proc snap_y {y} { expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height) * $::row_height} }

set column_west [snap_x [expr {$core_left + $west_strip}]]
set column_east [snap_x [expr {$column_west + $ram48_width + $column_gap}]]
set east_column [snap_x [expr {$column_east + $ram48_width + $east_channel}]]
set slot_pitch [expr {2 * $ram_height + $slot_channel + $slot_gap}]

foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp $line_buffer_pattern $name -> slot group]} {
        # Groups 0 and 1 lie above the slot channel with pins down, 2 and 3 below it with pins up.
        set x [expr {$group % 2 ? $column_east : $column_west}]
        set pair_top [expr {$core_top - $slot * $slot_pitch}]
        if {$group < 2} {
            set y [snap_y [expr {$pair_top - $ram_height}]]
            set orient R0
        } else {
            set y [snap_y [expr {$pair_top - 2 * $ram_height - $slot_channel}]]
            set orient MX
        }
    } elseif {[string match $spectra_pattern $name]} {
        set x $east_column
        set y [snap_y [expr {$core_top - $ram_height}]]
        set orient R0
    } elseif {[string match $gram_pattern $name]} {
        set x $east_column
        set y $core_bottom
        set orient MX
    } elseif {[string match $objects_pattern $name]} {
        set x $column_west
        set y $core_bottom
        set orient MX
    } else {
        error "Floorplan: no place for macro $name ($master)"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# MACRO KEEP-OUTS
# The macros leave scattered gaps on Metal2 and Metal4 that the global
# router counts as room but that do not route, so both layers are closed
# over each macro but for a strip along its pin edge. Only Metal5 crosses.
set pin_strip 2.0
foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set bottom [expr {$bottom + $pin_strip}]
    } else {
        set top [expr {$top - $pin_strip}]
    }
    foreach layer {Metal2 Metal4} {
        set obstruction [odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
            [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
        $obstruction setExceptPGNetsObstruction
    }
}

# HALOS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# PLACEMENT DENSITY
# The slot channels are kept for their capture registers, ties and hold
# cells. Other logic that global placement left there would pull its wires
# over the macros, where only Metal5 runs, so the channels are closed to it.
for {set slot 0} {$slot < 3} {incr slot} {
    set pair_top [expr {$core_top - $slot * $slot_pitch}]
    set channel_top [expr {$pair_top - $ram_height - $macro_halo}]
    set channel_bottom [expr {$pair_top - $ram_height - $slot_channel + $macro_halo}]
    set blockage [odb::dbBlockage_create $block [expr {round($column_west * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
        [expr {round(($column_east + $ram48_width) * $dbu)}] [expr {round($channel_top * $dbu)}]]
    $blockage setSoft
}

# The lanes are bound by wires more than by cells, so they are spread over
# the area above the Gram SRAM, side by side along its pin edge.
set lanes [lsort -unique -integer [lmap inst [$block getInsts] {
    if {![regexp {^u_solver_core\.g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} continue
    set lane
}]]
if {![llength $lanes]} {
    error "Floorplan: no solver lane in the netlist"
}
set gram_top [expr {$core_bottom + $ram_height + $macro_halo}]
set lane_left [expr {$east_column - $east_channel}]
set lane_right [expr {min($core_right - $lane_east_clearance, $east_column + [llength $lanes] * ($ram64_width + 2 * $east_channel) - $east_channel)}]
set lane_width [expr {($lane_right - $lane_left) / [llength $lanes]}]
foreach lane $lanes {
    set left [expr {$lane_left + $lane * $lane_width}]
    set right [expr {$lane == [lindex $lanes end] ? $lane_right : $left + $lane_width}]
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($gram_top * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round(($gram_top + $lane_height) * $dbu)}]]
    $blockage setMaxDensity $lane_max_density
    puts [format "Floorplan: lane %d region %.1f to %.1f um wide, %.1f to %.1f um high, at most %d%%" \
        $lane $left $right $gram_top [expr {$gram_top + $lane_height}] $lane_max_density]
    dict set lane_boxes $lane [list $left $gram_top $right [expr {$gram_top + $lane_height}]]
}

# PINS
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

proc place_side_pins {ports side first step} {
    set x [expr {$side eq "west" ? 0.0 : $::die_width}]
    set y $first
    foreach port $ports {
        place_pin -pin_name $port -layer $::pin_layer_side -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

proc place_south_pins {ports first} {
    set x $first
    set index 0
    foreach port $ports {
        set layer [lindex $::pin_layers_south [expr {$index % 2}]]
        place_pin -pin_name $port -layer $layer -location [list $x 0.0] -force_to_die_boundary
        set x [expr {$x + $::pin_pitch_south}]
        incr index
    }
    return $x
}

# Pixel pins spread along the west strip, the height of the line-buffer stack.
set pixel_ports [concat pix_valid pix_sof pix_sol [bus pix_label 8] [bus pix_data 192]]
set stack_bottom [expr {$core_top - $stack_height}]
set pixel_step [expr {($stack_height - 40.0) / [llength $pixel_ports]}]
place_side_pins [lreverse $pixel_ports] west [expr {$stack_bottom + 20.0}] $pixel_step

# Pass-through pins sit just above the south row, beside their stages.
set raw_first [expr {$core_bottom + $ram_height + $macro_halo + 4.0}]
place_side_pins [concat raw_in_valid [bus raw_in_data 128]] west $raw_first $pin_pitch_side
place_side_pins [concat raw_out_valid [bus raw_out_data 128]] east $raw_first $pin_pitch_side

set result_ports [concat res_valid res_ready res_kind [bus res_flags 4] [bus res_label 8] \
    [bus res_x 8] [bus res_y 16] [bus res_abund 128]]
set result_first [expr {$raw_first + 129 * $pin_pitch_side + 40.0}]
set result_step [expr {($core_top - 60.0 - $result_first) / [llength $result_ports]}]
place_side_pins $result_ports east $result_first $result_step

# Clocks and resets take the middle of the south edge, with the register
# port and scan to their west, between the object and Gram SRAMs.
set clock_ports {clk rst_n raw_clk raw_rst_n cfg_clk cfg_rst_n}
set cfg_ports [concat cfg_req cfg_we [bus cfg_addr 12] [bus cfg_wdata 32] cfg_ack [bus cfg_rdata 32]]
set scan_ports [concat scan_en scan_mode [bus scan_in 10] [bus scan_out 10]]
set south_count [expr {[llength $scan_ports] + [llength $cfg_ports] + [llength $clock_ports]}]
set south_first [snap_x [expr {$die_width / 2.0 - ([llength $scan_ports] + [llength $cfg_ports] + 3) * $pin_pitch_south}]]
set south_last [expr {$south_first + $south_count * $pin_pitch_south}]
if {$south_first < $column_west + $ram48_width + $macro_halo || $south_last > $east_column - $macro_halo} {
    error "Floorplan: south pins from $south_first to $south_last um leave the gap between the south SRAMs"
}
set x [place_south_pins $scan_ports $south_first]
set x [place_south_pins $cfg_ports $x]
place_south_pins $clock_ports $x

# SCAN FLOPS
# Every flop becomes its scan twin, with scan_en on its enable. The chains
# are stitched after the first global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_map $master_name]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_map $master_name]] "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "Floorplan: $swapped flops swapped to scan flops"

set strong 0
if {$strong_register_pattern ne ""} {
    set strong_master [$db findMaster sg13g2_sdfrbpq_2]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && [regexp $strong_register_pattern [$inst getName]]} {
            $inst swapMaster $strong_master
            incr strong
        }
    }
}
puts "Floorplan: $strong scan flops take the 2x flop"

# LANE REGIONS
# With more than one lane, each lane's registers are held to its own region
# during global placement, and its logic follows them. Each lane's copy of the
# Gram digits drives only that lane's residual trees and goes with it. The
# result registers and the merge keep to the strip east of the lanes, beside
# the result pins, so that the merge stays east of the lanes.
# Synthesis names only the registers, and they are grouped after the swap,
# which makes new cells.
if {[dict size $lane_boxes] > 1} {
    dict for {lane box} $lane_boxes {
        set region [odb::dbRegion_create $block "lane_$lane"]
        odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
        set group [odb::dbGroup_create $region "lane_$lane"]
        set pattern [format {^u_solver_core\.(g_lane\\?\[%d\\?\]\.|u_gram_fetch\.(lower|upper)_digits\\?\[%d\\?\]\\?\[)} $lane $lane]
        foreach inst [$block getInsts] {
            if {[regexp $pattern [$inst getName]]} {
                $group addInst $inst
            }
        }
        puts "Floorplan: lane $lane holds [llength [$group getInsts]] cells to its region"
    }

    set region [odb::dbRegion_create $block merge]
    odb::dbBox_create $region [expr {round($lane_right * $dbu)}] [expr {round($gram_top * $dbu)}] \
        [expr {round($core_right * $dbu)}] [expr {round(($gram_top + $lane_height) * $dbu)}]
    set group [odb::dbGroup_create $region merge]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match u_result_output.* $name] && ![string match u_result_output.res_* $name]} {
            $group addInst $inst
        }
    }
    puts "Floorplan: the merge holds [llength [$group getInsts]] cells east of the lanes"
}

write_db $::env(FLOW_BUILD)/floorplan.odb
