# CORE PERIOD
# The register port's crossings keep the bound of one core period in shift
# as well, from the same setting as in function.
if {![info exists ::env(CORE_PERIOD)]} {
    error "constraints: CORE_PERIOD is not set"
}
set core_period $::env(CORE_PERIOD)

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name raw_clk -period 40.0 [get_ports raw_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.6 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift bypasses the reset synchronizers, so each reset port reaches its
# domain's flops directly.
set_case_analysis 1 [get_ports scan_mode]

# Shift holds the scan multiplexers on the chains.
set_case_analysis 1 [get_ports scan_en]

# A quarter of the 40 ns shift period is left on each side of the scan ports
# for the chip top's scan routing, since the chain ends can lie anywhere in
# the core.
set scan_budget 10.0

source constraints/interfaces.sdc
