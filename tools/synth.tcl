lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIBRARIES
# The standard cells come first because the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Scan flops are kept out so that the layout's swap finds every register
# as a plain flop.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}

# DESIGN
# A derivative's design file names its defines, passed here as NAME=VALUE words.
set defines {}
if {[info exists ::env(DEFINES)]} {
    foreach define $::env(DEFINES) { lappend defines -define $define }
}
read_rtl -top horsham_sue {*}$defines {*}$rtl_files

# REGISTERS
# Keep every register of the text, so that the register check against the
# RTL and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n raw_rst_n cfg_rst_n}
set_thread_count $threads

# CONSTRAINTS
# The constraints source signoff's port-budget helper from its own folder.
# The constraints stop on a missing core period, which this tool would only
# report as a warning.
if {![info exists ::env(CORE_PERIOD)]} {
    error "synthesis: CORE_PERIOD is not set"
}
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist $out_dir/horsham_sue.v
