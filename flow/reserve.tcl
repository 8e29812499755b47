# RESERVED PATHS
# From the clock tree on, the paths launched by each register group of
# reserved_paths are timed at the core period less its reserve, so that
# every repair and the power recovery leave them that much setup slack
# beyond their margins. Sign-off and the reports time them at the core
# period. Placement, on ideal clocks, does not take the reserve, since the
# early clock of such registers is only built with the tree.
set block [ord::get_db_block]
foreach {pattern reserve} $reserved_paths {
    set names [lmap inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} { string map {[ \\[ ] \\]} [$inst getName] } else continue
    }]
    set launch [get_cells -quiet $names]
    if {![llength $launch] || [llength $launch] != [llength $names]} {
        error "Reserved paths: [llength $names] instances match $pattern, [llength $launch] found"
    }
    set_max_delay [expr {$::env(CORE_PERIOD) - $reserve}] -from $launch
    puts "Reserved paths: [llength $launch] registers of $pattern timed at [expr {$::env(CORE_PERIOD) - $reserve}] ns"
}
