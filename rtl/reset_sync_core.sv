// Core reset synchronizer, synchronous for assertion as well as release.
module reset_sync_core (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sram_run,
  output logic core_rst_n
);

  // The stages have no reset, because an asynchronous one would drop
  // core_rst_n without the edge at which sram_run clears the SRAM enables
  // first. A low rst_n is clocked through instead and clears all three
  // within three edges from any power-up state, so rst_n must stay low for
  // four cycles with clk running.
  logic sync_stage1;
  logic sync_stage2;
  logic core_stage;   // one edge behind sram_run

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n;
    sync_stage2 <= sync_stage1;
    core_stage  <= sync_stage2;
  end

  // scan bypass
  assign sram_run   = scan_mode ? rst_n : sync_stage2;
  assign core_rst_n = scan_mode ? rst_n : core_stage;

endmodule
