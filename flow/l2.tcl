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
