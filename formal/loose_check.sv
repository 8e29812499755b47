// Direct form of the late change's loose test, bound into the solver lane.
module loose_check (
  input logic        clk,
  input logic [15:0] cfg_threshold,
  input logic [2:0]  cfg_shift,
  input logic [15:0] threshold_less_one,
  input logic        threshold_zero,
  input logic [16:0] step_size,
  input logic [16:0] loose_bound,
  input logic        threshold_set,
  input logic        step_loose
);

  // BOUND CONTENTS
  // The bound holds (T << SHIFT) - 1. Above 65536 only bit 16 matters,
  // because no candidate reaches it, and 0 stands for T = 0.
  function automatic logic bound_fits(logic [16:0] bound, logic set, logic [15:0] threshold, logic [2:0] shift);
    logic [22:0] limit;

    limit = {7'd0, threshold} << shift;
    if (set != (threshold != 16'd0))
      return 1'b0;
    if (limit == 23'd0)
      return bound == 17'd0;
    if (limit > 23'd65536)
      return bound[16];
    return {6'd0, bound} == limit - 23'd1;
  endfunction

  logic [15:0] threshold_before;
  logic [2:0]  shift_before;
  logic        direct;          // |d| < T << SHIFT on the clamped step of cycle A
  logic        direct_before;
  logic        inputs_given;    // the register file's copies match T, assumed
  logic        bound_given;     // assumed in the step's first cycle
  logic        bound_kept;      // proved one cycle later
  logic        loose_equal;     // proved in the step's second cycle

  assign direct = {6'd0, step_size} < ({7'd0, cfg_threshold} << cfg_shift);

  always_ff @(posedge clk) begin
    threshold_before <= cfg_threshold;
    shift_before <= cfg_shift;
    direct_before <= direct;
  end

  assign inputs_given = threshold_less_one == cfg_threshold - 16'd1 && threshold_zero == (cfg_threshold == 16'd0);
  assign bound_given = bound_fits(loose_bound, threshold_set, cfg_threshold, cfg_shift);
  assign bound_kept = bound_fits(loose_bound, threshold_set, threshold_before, shift_before);
  assign loose_equal = step_loose == direct_before;

endmodule

bind solver_lane loose_check u_loose_check (
  .clk           (clk),
  .cfg_threshold (cfg_threshold),
  .cfg_shift     (cfg_shift),
  .threshold_less_one (threshold_less_one),
  .threshold_zero (threshold_zero),
  .step_size     (step_size),
  .loose_bound   (loose_bound),
  .threshold_set (threshold_set),
  .step_loose    (step_loose)
);
