# DESIGN
set design_file designs/l2.json

# FLOORPLAN
# Two lane regions side by side above the Gram SRAM, each of the one-lane
# block's area (880.5 x 420 um) at the same density cap.
set lane_east_clearance 100.0       ;# the held result registers and the merge beside the east pins
set lane_height 688.0

# REPAIR
# Repair never adds or sizes to a 1x buffer or inverter. On the one-lane
# block placement's repair left an inv_1 driving 239 fF over 856 um on a
# pixel-input net, and repair after global routing put a larger buffer in
# front of each buf_1 that placement had left on the core reset.
lappend dont_use_cells sg13g2_buf_1 sg13g2_inv_1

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
# output then missed hold by some 10 ps and took two delay cells.
set late_port_outputs res_*

# SCAN ORDER
# After the tree each chain's clock leaves follow each other from the latest
# arrival to the earliest, so that no shift step between leaves needs hold
# repair for clock skew. Run l2-5 carried 415 hold cells on scan inputs.
set scan_leaf_order arrival

# HOLD REPAIR
# Hold is repaired on the routed parasitics of the timing ECO only. On global
# routes some clock nets came out three to five times slower than routed
# (0.336 ns for one inverter stage in l2-6), and repair there added 898 to
# 1,231 cells against shift and port paths that meet hold once routed.
set route_hold_repair 0

# The timing ECO repairs only the ends that miss the hold margin. In l2-10 it
# found 35 ends under the margin, by 59 ps in all, and added 503 cells, most
# of them to pad ends that met it.
set eco_hold_padding 0
