source flow/config.tcl
source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the chip top.
define_pdn_grid -name core -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $core_strap_width -pitch $core_strap_pitch -offset [expr {$core_strap_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRIDS
# Metal5 straps cross each macro's upright Metal4 supply pins and join
# TopMetal1. Over the south row they keep clear of the pass-through band,
# so its straps come in two groups, one below the band and one above it.
set core_bottom [[$block getCoreArea] yMin]
set south_row {}
set other_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getBBox] yMin] == $core_bottom} {
        lappend south_row [$inst getName]
    } else {
        lappend other_macros [$inst getName]
    }
}

proc name_pattern {names} {
    return [lmap name $names { string cat ^ [string map {. \\. [ \\[ ] \\] \\ {}} $name] \$ }]
}

define_pdn_grid -name macros -macro -instances [name_pattern $other_macros] -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 2.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

set ram_height [expr {[[[$block findInst [lindex $south_row 0]] getMaster] getHeight] / double($dbu)}]
set band_top [expr {$pass_band_offset + $pass_band}]
set low_straps [expr {int(($pass_band_offset - 2.0) / $macro_strap_pitch)}]
set high_straps [expr {int(($ram_height - $band_top - 2.0) / $macro_strap_pitch)}]
define_pdn_grid -name south_row -macro -instances [name_pattern $south_row] -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid south_row -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 1.0 -number_of_straps $low_straps
add_pdn_stripe -grid south_row -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$band_top + 1.0}] -number_of_straps $high_straps
add_pdn_connect -grid south_row -layers {Metal4 Metal5}
add_pdn_connect -grid south_row -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_BUILD)/grid.odb
