// The register file's copies of T - 1 and T = 0 always match THRESHOLD.
module threshold_copy_check (
  input logic [15:0] cfg_threshold,
  input logic [15:0] threshold_less_one,
  input logic        threshold_zero
);

  logic copies_match;

  assign copies_match = threshold_less_one == cfg_threshold - 16'd1 && threshold_zero == (cfg_threshold == 16'd0);

endmodule

bind register_file threshold_copy_check u_threshold_copy_check (
  .cfg_threshold      (cfg_threshold),
  .threshold_less_one (threshold_less_one),
  .threshold_zero     (threshold_zero)
);
