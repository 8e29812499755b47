# DESIGN
set design_file designs/g143.json

# FLOORPLAN
# The grade takes the base's place on the chip top, so it keeps the base's
# fixed core, and with it the die, the pins and the straps.

# CLOCK SCHEDULE
# The result registers at the east pins take a late leaf buffer, as in the
# derivative. Without it (g143-A) the timing ECO found the pixel inputs
# 0.105 ns short of hold on the routed wires and gave them 203 delay cells;
# with it (g143-D) 50 cells at the tree stage sufficed. Both figures move
# with the register that the port budgets refer to, which the late buffers
# moved from the dispatcher to the pixel input's own beat registers.
set late_port_outputs res_*

# SCAN ORDER
# After the tree, leaves follow each other from the latest clock arrival to
# the earliest, in 50 ps bins that keep placement order. Exact arrival order
# (g143-B) summed 582 mm of scan steps against 183 mm in placement order;
# the bins give 220 mm and no hold cell on a scan input.
set scan_leaf_order arrival
set scan_arrival_bin 0.05

# HOLD REPAIR
# Hold is repaired on the timing ECO's routed parasitics only, and only at
# ends that miss the margin. Repair on global routes (g143-1) found 211 ends
# and added 988 cells to meet hold by 0.086 ns, where the routed wires then
# left 0.08 ns to spare; the layout kept 1,093 hold cells in all.
set route_hold_repair 0
set eco_hold_padding 0

# PORT BUDGETS IN THE TIMING ECO
# The constraints choose the register that the port budgets refer to when
# they are read, before the routed wires are. In g143-2 that choice left
# the pixel inputs 0.04 ns of hold in the flow and -0.010 ns at sign-off,
# where pix_data[178] counts from a solver residual register 0.11 ns ahead of
# its own capture register at the fast corner. Read again on the routed
# wires, the constraints refer to the register that sign-off finds.
set eco_port_reference_routed 1
