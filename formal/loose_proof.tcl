yosys -import

# LANE AND CHECKER
# The clock gate is read for its ports only, because its cell has no model.
set rtl $::env(LANE_RTL)
read_verilog -sv -lib $rtl/clock_gate.sv
read_slang $rtl/solver_lane.sv formal/loose_check.sv --top solver_lane
hierarchy -check -top solver_lane
procs

# PROOF
# Two time steps: the step's first cycle, then its second. The SAT pass
# ignores clocks, so every flop loads at the step boundary, as the step
# registers do when the gated clock passes the end of the first cycle. In the
# first time step every flop output and every input is free, except that the
# copied bound must hold what the current THRESHOLD and SHIFT give, and the
# register file's copies of T - 1 and T = 0 must match THRESHOLD (a second
# proof shows that they always do). The bound
# is copied every cycle, so this is the case once a write to the solver
# register is one cycle old. The second time step proves that the lane picks
# the direct result and that the copy gives that bound again. Reset stays
# released, because a reset in between clears the registered results.
async2sync
sat -seq 2 -ignore_unknown_cells -timeout 300 -set rst_n 1 -set-at 1 u_loose_check.bound_given 1 -set-at 1 u_loose_check.inputs_given 1 \
  -prove-skip 1 -prove u_loose_check.loose_equal 1 -prove u_loose_check.bound_kept 1 -verify \
  -show cfg_threshold,cfg_shift,x_pick,r_pick,under_zero,over_max,loose_bound,threshold_set,step_size \
  -show step_under,step_over,fit_abundance,fit_headroom,fit_residual,step_loose,u_loose_check.direct_before
