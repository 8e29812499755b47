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
set digit_slacks {}
foreach lane $copies {
    set launch [get_cells -hierarchical "*_digits\\\[$lane\\\]*"]
    set path [find_timing_paths -from $launch -path_delay max -corner slow -group_path_count 1]
    if {![llength $path]} {
        error "Digit slack: no path from lane $lane's digit registers"
    }
    set slack [get_property $path slack]
    puts [format "digit copy %s: %d registers, worst setup slack %.3f ns at the slow corner, %s to %s" $lane \
        [llength $launch] $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    lappend digit_slacks $slack
}

# EARLY GATES
# The enables of the clock gates that take the clock early, at both corners.
# Their clock arrives before the fetch's own gate, so their enable paths
# lose what the registers behind them gain.
set gates {}
if {$early_gate_pattern ne ""} {
    set gates [get_cells -quiet [lmap inst [[ord::get_db_block] getInsts] {
        if {[regexp $early_gate_pattern [$inst getName]]} { string map {[ \\[ ] \\]} [$inst getName] } else continue
    }]]
    if {![llength $gates]} {
        error "Digit slack: no early clock gate"
    }
}
foreach gate $gates {
    foreach corner {slow fast} {
        set path [find_timing_paths -to [get_pins [get_full_name $gate]/GATE] -path_delay max -corner $corner]
        if {![llength $path]} {
            error "Digit slack: no enable path into [get_full_name $gate]"
        }
        puts [format "early gate %s: enable setup slack %.3f ns at the %s corner, from %s" [get_full_name $gate] \
            [get_property $path slack] $corner [get_full_name [get_property $path startpoint]]]
    }
}

# FLOOR
# Each copy must keep at least the base's slack on its own sign-off
# parasitics.
set floor [expr {[info exists ::env(DIGIT_SLACK_FLOOR)] ? $::env(DIGIT_SLACK_FLOOR) : $digit_slack_floor}]
set low [lmap slack $digit_slacks { if {$slack < $floor} { set slack } else continue }]
if {[llength $low]} {
    puts [format "FAIL  digit slack: %s ns under the floor of %.3f ns" [join [lmap slack $low { format %.3f $slack }] ", "] $floor]
    exit 1
}
puts [format "PASS  digit slack: every copy at least %.3f ns" $floor]
