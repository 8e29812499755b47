// Direct form of the late change's loose test, bound into the solver lane.
module loose_check (
  input logic [16:0] step_size,
  input logic [22:0] loose_limit,
  input logic        loose_next
);

  logic direct;   // |d| < T << SHIFT on the clamped step
  logic equal;

  assign direct = {6'd0, step_size} < loose_limit;
  assign equal = loose_next == direct;

endmodule

bind solver_lane loose_check u_loose_check (
  .step_size   (step_size),
  .loose_limit (loose_limit),
  .loose_next  (loose_next)
);
