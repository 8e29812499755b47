// Reset synchronizer with asynchronous assertion and release after two edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic release_n;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (release_n)
  );

  // scan bypass
  assign rst_sync_n = scan_mode ? rst_n : release_n;

endmodule
