# DESIGN
set design_file designs/l2.json

# FLOORPLAN
# The derivative's core is derived from its netlist at 48%, with three rows
# of margin, inside its own outline's limit. Two lane regions side by side
# above the Gram SRAM, each of the one-lane block's area (880.5 x 420 um) at
# the same density cap.
set core_size {}
set core_margin 11.34
set lane_east_clearance 100.0       ;# the held result registers and the merge beside the east pins
set lane_height 688.0

# REPAIR
# Repair may use the 1x buffer and inverter, as in the base. With them left
# out (l2-2 to l2-17) the repair buffers drew 6.80 mW in l2-16 against the
# base's 4.22 mW, 0.74 against 0.53 uW a cell, and l2-18 drew 1.21 mW less
# than l2-17. The slew and capacitance limits hold without them being left
# out; the digit copies, whose paths lost up to 0.45 ns to weaker repair
# (l2-18 to l2-20), keep a reserve below.

# PLACEMENT
# The result registers are held beside their east pins as well. Without it
# placement pulled the registers that also carry the object reports
# (res_abund[47:0], res_label, res_flags) 1.5 mm west to the object unit,
# and the lane merge with them.
lappend held_port_patterns res_*


# SCAN FLOPS
# Lane 0's digit copy kept 0.48 ns of setup slack against the base's 0.79
# (l2-12): upper_digits[0][0] drove 0.178 pF at a slew of 1.13 ns, since a
# copy spreads over its lane's eight trees, and repair had sized most digit
# registers down to 1x. They take the 2x flop and keep it.
set strong_register_pattern {^u_solver_core\.u_gram_fetch\.(lower|upper)_digits}

# Each lane's copy must keep the base's 0.790 ns on its own sign-off
# parasitics (make l2-digit-slack). From the tree on, the flow times their
# paths 0.80 ns short of the period, so that repair and power recovery leave
# them that slack.
set digit_slack_floor 0.790
set reserved_paths [list $strong_register_pattern 0.80]

# SCAN CHAINS
# A chain's last register drives its scan output, so its clock must arrive
# near the mean like every port register's. The digit registers, which take
# the clock early, end no chain.
set scan_end_exclude {^u_solver_core\.u_gram_fetch\.(lower|upper)_digits}

# CLOCK SCHEDULE
# Each lane's Gram digit copy launched 0.29 ns after its lane's residual
# registers took the clock, against 0.15 ns in the base (l2-11). Its gates
# take the clock 0.45 ns earlier at the fast corner.
set early_gate_pattern {^u_solver_core\.u_gram_fetch\.(g_copy\\?\[[0-9]+\\?\]\.)?u_(lower|upper)_gate\.u_cell$}
set gate_clock_advance 0.45

# The result registers at the east pins took their clock 0.12 to 0.17 ns
# before the register that the port budgets refer to (l2-7), and every
# output then missed hold by some 10 ps and took two delay cells. The mean
# they aim past leaves out the digit registers, whose 384 early clocks
# pulled it 54 ps early at the slow corner in l2-16.
set late_port_outputs res_*
set late_mean_exclude {^u_solver_core\.u_gram_fetch\.(lower|upper)_digits}

# The early gates left their old leaf buffers (clkbuf_leaf_20_clk to _23 in
# l2-16) driving nothing but their wires, every cycle.
set prune_unloaded_tree 1

# SCAN ORDER
# After the tree each chain's clock leaves follow each other from the latest
# arrival to the earliest, so that no shift step between leaves needs hold
# repair for clock skew. Run l2-5 carried 415 hold cells on scan inputs.
# Exact arrival order summed 732 mm of scan steps in l2-16 against 211 mm
# in placement order. Leaves share a rank within 50 ps bins, and within a
# rank the chain takes the nearest leaf next: placement order within the
# bins still gave 264 to 301 mm (l2-17 to l2-21), since a bin's leaves lie
# all over the chain's area, and nearest first gives 261 mm (l2-25).
set scan_leaf_order arrival
set scan_arrival_bin 0.05
set scan_bin_order nearest

# POWER RECOVERY
# Cells on paths with slack left after the tree's repair are sized down. In
# l2-17 that and the other measures of l2-17 gave 36.93 mW against l2-16's
# 37.52 mW.
set power_recovery 100

# SPARE LEAVES
# In l2-28 the builder gave the spare flops 96 tree cells of their own for
# 104 sinks, drawing 0.81 mW. Thirteen leaves that clock only spare flops
# had a 16x buffer and drew 0.429 mW, 0.033 mW each with 0.019 of it
# internal, where a 4x buffer on such a leaf drew about 0.009 mW. They take
# the tree's leaf buffer.
set spare_leaf_buffer sg13g2_buf_4

# HOLD REPAIR
# Scan steps are repaired for hold in the timing ECO only. In l2-28 the
# tree's repair put delay cells on two steps into the object FIFO, whose
# gated subtree the placement estimate gave a later clock than routing did:
# routed, those steps met hold by about 0.06 ns without them, and chain 0
# carried three repaired steps against one.
set cts_scan_hold_repair 0

# Hold is repaired on the routed parasitics of the timing ECO only. On global
# routes some clock nets came out three to five times slower than routed
# (0.336 ns for one inverter stage in l2-6), and repair there added 898 to
# 1,231 cells against shift and port paths that meet hold once routed.
set route_hold_repair 0

# The timing ECO repairs only the ends that miss the hold margin. In l2-10 it
# found 35 ends under the margin, by 59 ps in all, and added 503 cells, most
# of them to pad ends that met it.
set eco_hold_padding 0

# The timing ECO repairs setup by sizing alone. In l2-30 it found lane 0's
# digit paths 0.342 ns short of their reserve on the routed wires; sizing
# brought them to 0.061 ns short, and a pass of buffering then added 1,550
# buffers for the last 0.116 ns, and repair and port buffers drew 6.44 mW
# against l2-28's 6.18. On sign-off's parasitics those paths kept 0.960 ns,
# 0.055 ns more than the flow's routed wires gave them, against a floor of
# 0.790.
set eco_setup_buffering 0

# PORT BUDGETS IN THE TIMING ECO
# Hold at sign-off was +0.008 ns on the pixel inputs in l2-16, where the
# constraints chose the register that the port budgets refer to before the
# routed wires were read. They choose it again on the routed wires.
set eco_port_reference_routed 1
