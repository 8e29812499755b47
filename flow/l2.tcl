# FLOORPLAN
# Two lane regions side by side above the Gram SRAM, each of the one-lane
# block's area (880.5 x 420 um) at the same density cap.
set lane_east_clearance 60.0
set lane_height 663.0

# REPAIR
# Repair never adds or sizes to a 1x buffer or inverter. On the one-lane
# block placement's repair left an inv_1 driving 239 fF over 856 um on a
# pixel-input net, and repair after global routing put a larger buffer in
# front of each buf_1 that placement had left on the core reset.
lappend dont_use_cells sg13g2_buf_1 sg13g2_inv_1
