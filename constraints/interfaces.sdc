# DRIVERS, LOADS AND DERATES
# The timing views for the chip top are written without the driving cell,
# which their models would otherwise count into every input arc.
if {!([info exists ::sdc_for_views] && $::sdc_for_views)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# PIXEL INPUT
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 3.0 [get_ports pix_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports pix_*]

# RESULTS
set_input_delay {*}$core_edge -max 3.8 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 3.8 [get_ports res_* -filter "direction == output"]
set_output_delay {*}$core_edge -min 0.0 [get_ports res_* -filter "direction == output"]

# PASS-THROUGH
set raw_edge [at_mean_arrival raw_clk]
set_input_delay {*}$raw_edge -max 3.0 [get_ports raw_in_*]
set_input_delay {*}$raw_edge -min 0.0 [get_ports raw_in_*]
set_output_delay {*}$raw_edge -max 3.0 [get_ports raw_out_*]
set_output_delay {*}$raw_edge -min 0.0 [get_ports raw_out_*]

# REGISTER PORT
set cfg_edge [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_edge -max 8.0 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 8.0 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0.0 $cfg_outputs

# REGISTER PORT CROSSINGS
# The forwarded request enters a two-flop synchronizer in the core, so only
# its wire delay matters, bounded by one core period without hold.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_cfg_port.fwd_req*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_cfg_port.fwd_req*] -to [get_clocks clk] ;# bounded above instead

# Address, write flag and write data are held at least two core cycles
# before the synchronized request qualifies them, so one core period
# bounds them and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_cfg_port.hold_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_cfg_port.hold_*] -to [get_clocks clk] ;# bounded above instead

# Acknowledge and busy enter two-flop synchronizers on cfg_clk, so they are
# bounded like the request.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_register_file.core_ack* u_register_file.core_busy*}] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_cells {u_register_file.core_ack* u_register_file.core_busy*}] -to [get_clocks cfg_clk] ;# bounded above instead

# Read data is loaded before core_ack rises and held until the port has
# seen the synchronized acknowledge, two cfg_clk cycles later at the least.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_register_file.core_rdata*] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_cells u_register_file.core_rdata*] -to [get_clocks cfg_clk] ;# bounded above instead

# RESETS
# Each reset port is asserted asynchronously and released through a
# synchronizer of its own clock, so it is bounded by one period of that
# clock and has no hold check.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] ;# asynchronous assertion
set_max_delay [get_property [get_clocks raw_clk] period] -ignore_clock_latency -from [get_ports raw_rst_n] ;# as rst_n
set_false_path -hold -from [get_ports raw_rst_n] ;# as rst_n
set_max_delay [get_property [get_clocks cfg_clk] period] -ignore_clock_latency -from [get_ports cfg_rst_n] ;# as rst_n
set_false_path -hold -from [get_ports cfg_rst_n] ;# as rst_n

# SCAN PORTS
# Chains 0 to 7 shift on clk, chain 8 on raw_clk and chain 9 on cfg_clk.
foreach {first last edge} [list 0 7 $core_edge 8 8 $raw_edge 9 9 $cfg_edge] {
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay {*}$edge -max $scan_budget [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$edge -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$edge -max $scan_budget [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$edge -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}
