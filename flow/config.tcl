# PLATFORM
set design horsham_sue
set design_file design.json        ;# its clk entry gives the core period
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib
set site CoreSite
set line_buffer_pattern {u_line_buffer\.u_slot(\d)_group(\d)\.}   ;# regular expression, slot and group
set spectra_pattern *u_spectra.*
set gram_pattern *u_gram_fetch.*
set objects_pattern *u_objects.*
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}   ;# latches, not the delay cells
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# FLOORPLAN
set core_utilization 0.48          ;# cells with scan and macros over the core
# The die of the RTL freeze, 2421.4 x 1523.3 um, within the outline's limit of
# 3.69 mm2. The mended RTL needs more than the 48% core that three rows of
# margin left inside it, so the margin is two rows and the core is fixed.
set core_size {2406.24 1508.22}    ;# width and height in um, or derived from the netlist at core_utilization
set max_placed_utilization 0.54    ;# after port buffers and repair
set aspect_ratio 1.6               ;# width over height
set core_margin 7.56               ;# two rows between core and die
set macro_halo 8.0
set west_strip 110.0               ;# pixel input and the vertical write bus
set slot_channel 100.0             ;# between the facing macros of a line slot
set slot_gap 14.0                  ;# between the back-to-back pairs
set column_gap 40.0                ;# between the line-buffer columns, the clock trunk's way up the stack
set east_channel 48.0              ;# between the line buffer and the spectra and Gram SRAMs
set pass_band 70.0                 ;# Metal5 kept free of straps over the south row
set pass_band_offset 24.0          ;# band bottom above the south macros' lower edge
set lane_max_density 40            ;# percent, over the solver lanes above the Gram SRAM
set lane_height 420.0
set lane_east_clearance 0.0        ;# between the lane regions and the core's east edge
set pin_layer_side Metal3
set pin_layers_south {Metal2 Metal4}
set pin_pitch_side 1.26
set pin_pitch_south 2.88

# SCAN
set scan_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains {clk 8 raw_clk 1 cfg_clk 1}   ;# clock and chain count, in port order
set strong_register_pattern {}     ;# registers that take the 2x scan flop
set scan_end_exclude {}            ;# registers that must not end a chain
set scan_band 60.0                 ;# row band of the serpentine stitch order
set scan_leaf_order arrival        ;# after the tree: leaves in placement order, or by clock arrival
set scan_arrival_bin 0.05          ;# ns, arrival order in bins that keep placement order, or by the picosecond
set scan_bin_order placement       ;# within a rank: placement order, or nearest register first
set solver_gate_pattern {u_register_file.*solver*gate*}
set solver_leaf_limit 4               ;# at least six leaves for the 22 sinks, 26 free for the late change's 20 flops

# POWER GRID
set rail_width 0.44
set core_strap_width 2.2           ;# TopMetal1
set core_strap_pitch 75.0
set macro_strap_width 1.84         ;# Metal5
set macro_strap_pitch 9.0

# PLACEMENT
set place_density 0.60
set held_port_patterns {pix_* raw_in_* raw_out_*}   ;# port registers held at their pins
set held_port_inset 36.0
set place_seed 1

# SPARE CELLS
# Islands of unused cells for a later metal-only change, on a grid that is
# twice as dense over the solver core and the register file.
set spare_dense_pitch 100.0        ;# island grid in the solver region, twice this elsewhere
set spare_region_patterns {u_solver_core.* u_register_file.*}
set spare_region_min_flops 8       ;# per grid square, to count as solver region
set spare_island_rows 2
set spare_tie_fanout 8             ;# fanout limit of the kit
set spare_clock clk
set spare_flop_min_registers 16    ;# registers of the spare clock in the square
# Two recipes alternate from island to island, for halves on average.
set spare_dense_islands {
    {inv_1 2 nand2_1 3 nor2_1 2 a21oi_1 2 a22oi_1 1 o21ai_1 2 mux2_1 1 xnor2_1 1 buf_1 1 sdfrbpq_1 2}
    {inv_1 2 nand2_1 2 nor2_1 2 a21oi_1 1 a22oi_1 1 o21ai_1 2 mux2_1 1 xor2_1 1 buf_4 1 dlygate4sd3_1 1 sdfrbpq_1 1}
}
set spare_islands {
    {inv_1 1 nand2_1 1 nor2_1 1 a21oi_1 1 mux2_1 1 sdfrbpq_1 1}
    {inv_1 1 nand2_1 1 o21ai_1 1 xnor2_1 1 buf_4 1 dlygate4sd3_1 1}
}

# CLOCK TREE
set cts_cluster_size 8             ;# fanout limit of the kit
set cts_buffer_distance 300       ;# the builder keeps no less on this floorplan
set cts_max_skew 0.15
set cts_leaf_buffer sg13g2_buf_4
set cts_hold_margin 0.0            ;# real misses only, before the clock nets are routed
set cts_scan_hold_repair 1         ;# scan steps repaired for hold at the tree as well as in the timing ECO
set spare_leaf_buffer {}           ;# leaf buffer for leaves that clock spare flops only, or the builder's choice

# CLOCK SCHEDULE
# Advance over the balanced tree at the fast corner, in ns
set sram_clock_advance {line_buffer 0.40 spectra 0.30 gram 0.40 objects 0.45}
set early_clock_buffer sg13g2_buf_8
set early_buffer_delay 0.05        ;# the added buffer and its wire, fast corner
set early_port_inputs {pix_* raw_in_*}
set port_register_advance 0.06
set early_gate_pattern {}          ;# clock gates whose registers launch long paths
set gate_clock_advance 0.0
set late_port_outputs res_*         ;# outputs whose registers must not take their clock before the mean
set late_port_margin 0.10
set late_steps 3
set late_mean_exclude {}            ;# registers left out of that mean, a regular expression
set prune_unloaded_tree 0          ;# remove tree buffers left without loads by the schedule
set digit_slack_floor 0.0          ;# ns, the least setup slack of a Gram digit copy on sign-off's parasitics

# REPAIR AFTER THE TREE AND ON GLOBAL ROUTES
set setup_margin 0.15              ;# for what extraction adds over the estimate
set cap_margin 15                  ;# percent, for the slow corner's extra capacitance
set power_recovery 0               ;# percent of paths with slack that the tree stage downsizes
set power_recovery_margin 0.15     ;# setup slack that this downsizing leaves on every path
set reserved_paths {}              ;# launch registers (regular expression) and the setup slack kept for them, in ns

# PARASITICS
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}   ;# ohms, the kit's LEF
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}   ;# extracted capacitance scaled per corner

# ROUTING
set layer_adjustments {Metal2 0.25 Metal3 0.25 Metal4 0.15 Metal5 0.15}
set hold_margin 0.02               ;# on global routes, before the timing ECO
set route_hold_repair 0            ;# hold repair on global routes as well as in the timing ECO

# TIMING ECO
set eco_setup_margin 0.05          ;# on extracted wires, close to sign-off
set eco_hold_margin 0.02
set eco_hold_padding 0           ;# ends that meet the margin narrowly are padded as well
set eco_setup_buffering 1         ;# setup repair in the timing ECO may add buffers, or only size cells
set eco_port_reference_routed 1  ;# port budgets found again on the routed wires before repair
set eco_limit_margin 5             ;# percent of the slew and capacitance limits

# FINISH
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# DERIVATIVES
# A derivative's own settings follow these, from the file that its make
# targets name.
if {[info exists ::env(FLOW_DERIVATIVE)]} {
    source $::env(FLOW_DERIVATIVE)
}

# CORE PERIOD
# The constraints take the core period from CORE_PERIOD in the shell, so a
# stage run by hand would time at whatever period was left there. A period
# other than the design file's stops every stage here. The clk entry is read
# with a regular expression, since tcllib is not on the router's package path.
set design_channel [open $design_file]
set design_clocks [regexp -all -inline {\{[^{}]*"port"\s*:\s*"clk"[^{}]*\}} [read $design_channel]]
close $design_channel
if {[llength $design_clocks] != 1 || ![regexp {"period_ns"\s*:\s*([0-9.eE+-]+)} [lindex $design_clocks 0] -> design_period]} {
    error "layout: $design_file has no single clk entry with period_ns"
}
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) != $design_period} {
    error "layout: CORE_PERIOD is $::env(CORE_PERIOD) ns, but $design_file gives clk $design_period ns"
}
