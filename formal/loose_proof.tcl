yosys -import

# LANE AND CHECKER
# The clock gate is read for its ports only, because its cell has no model.
set rtl $::env(LANE_RTL)
read_verilog -sv -lib $rtl/clock_gate.sv
read_slang $rtl/solver_lane.sv formal/loose_check.sv --top solver_lane
hierarchy -check -top solver_lane
procs

# PROOF
# The SAT pass models only synchronous flops. In its one time step every flop
# output and every input is free. The clock gates stay without a model, which
# is safe because they drive flop clocks alone.
async2sync
sat -seq 1 -ignore_unknown_cells -timeout 300 -prove u_loose_check.equal 1 -verify \
  -show x_pick,r_pick,under_zero,over_max,loose_limit,step_size,loose_next
