# CORE PERIOD
# The one setting that a design gives its constraints: the base's 7.512 ns,
# the 143 MHz grade's 6.975 ns. The make targets pass it from the design
# file, and each sign-off configuration from its own variables.
if {![info exists ::env(CORE_PERIOD)]} {
    error "constraints: CORE_PERIOD is not set"
}
set core_period $::env(CORE_PERIOD)

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name raw_clk -period 6.024 [get_ports raw_clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -setup 0.18 [get_clocks raw_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Function keeps the reset synchronizers in the reset paths.
set_case_analysis 0 [get_ports scan_mode]

# The layout flow sets sdc_scan_free so that scan_en stays timed, gets its
# buffer tree and lets the shift paths get hold repair.
set scan_free [expr {[info exists ::sdc_scan_free] && $::sdc_scan_free}]
if {!$scan_free} {
    # Function holds the scan multiplexers on the data pins.
    set_case_analysis 0 [get_ports scan_en]
}

# In function the scan ports carry nothing, so they take the pass-through's
# 3 ns and stay timed like any other port.
set scan_budget 3.0

source constraints/interfaces.sdc

if {$scan_free} {
    # scan_en changes only while the core clock is stopped, so one core
    # period bounds it and hold is not checked.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en] ;# quasi-static, as above
}
