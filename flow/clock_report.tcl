source flow/config.tcl
source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/final.odb
set ::clock_tree_built 1
source flow/timing.tcl
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_spef -corner $corner $::env(PARASITICS)/$name.spef
}

# INSERTION DELAY AND SKEW
# Latency is the earliest and latest arrival at register clock pins, and
# skew the largest between registers that a path joins, at each corner.
foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_latency -corner $corner -digits 3
    report_clock_skew -setup -corner $corner -digits 3
    report_clock_skew -hold -corner $corner -digits 3
}
