source flow/config.tcl
source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/final.odb
set ::clock_tree_built 1
source flow/timing.tcl
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_spef -corner $corner $::env(PARASITICS)/$name.spef
}

# DIGIT REGISTERS
# Setup slack at the slow corner of the paths that the Gram digit registers
# launch, for each lane's copy, on sign-off's parasitics.
set copies [lsort -unique [lmap cell [get_cells -hierarchical *_digits*] {
    regexp {(lower|upper)_digits\[(\d+)\]} [get_full_name $cell] -> half lane
    set lane
}]]
if {![llength $copies]} {
    error "Digit slack: no digit registers"
}
foreach lane $copies {
    set launch [get_cells -hierarchical "*_digits\\\[$lane\\\]*"]
    set path [find_timing_paths -from $launch -path_delay max -corner slow -group_path_count 1]
    if {![llength $path]} {
        error "Digit slack: no path from lane $lane's digit registers"
    }
    puts [format "digit copy %s: %d registers, worst setup slack %.3f ns at the slow corner, %s to %s" $lane \
        [llength $launch] [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
