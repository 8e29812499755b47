diff -ruN a/rtl/horsham_sue.sv b/rtl/horsham_sue.sv
--- a/rtl/horsham_sue.sv
+++ b/rtl/horsham_sue.sv
@@ -102,6 +102,7 @@
   logic [2:0]   cfg_panel;
   logic [15:0]  cfg_threshold;
   logic [5:0]   cfg_cap;
+  logic [2:0]   cfg_shift;
   logic [15:0]  cfg_offsets;
   logic [191:0] cfg_weights;
   logic         flush_request;
@@ -138,6 +139,7 @@
     .cfg_panel       (cfg_panel),
     .cfg_threshold   (cfg_threshold),
     .cfg_cap         (cfg_cap),
+    .cfg_shift       (cfg_shift),
     .cfg_offsets     (cfg_offsets),
     .cfg_weights     (cfg_weights),
     .flush_request   (flush_request),
@@ -298,6 +300,7 @@
     .meta_record        (meta_record),
     .cfg_threshold      (cfg_threshold),
     .cfg_cap            (cfg_cap),
+    .cfg_shift          (cfg_shift),
     .gram_req           (gram_req),
     .gram_we            (gram_we),
     .gram_addr          (gram_addr),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -15,6 +15,7 @@
   output logic [2:0]   cfg_panel,
   output logic [15:0]  cfg_threshold,
   output logic [5:0]   cfg_cap,
+  output logic [2:0]   cfg_shift,
   output logic [15:0]  cfg_offsets,
   output logic [191:0] cfg_weights,
   output logic         flush_request,
@@ -50,7 +51,7 @@
   localparam logic [2:0]  PAGE_SPECTRA = 3'b010;   // 0x400 to 0x5FF
   localparam logic [2:0]  PAGE_GRAM    = 3'b011;   // 0x600 to 0x7FF
 
-  localparam logic [31:0] BLOCK_ID        = 32'h5355_0100;
+  localparam logic [31:0] BLOCK_ID        = 32'h5355_0101;
   localparam logic [15:0] THRESHOLD_RESET = 16'h0010;
   localparam logic [5:0]  CAP_RESET       = 6'd8;
 
@@ -212,9 +213,6 @@
   end
 
   // SOLVER
-  // Bits 26:24 are reserved for the retire shift and have no flops yet.
-  // The register keeps its own clock gate so that the later flops can join
-  // a clock leaf with few sinks.
   logic solver_clk;
 
   clock_gate u_solver_gate (
@@ -228,9 +226,11 @@
     if (!rst_n) begin
       cfg_threshold <= THRESHOLD_RESET;
       cfg_cap       <= CAP_RESET;
+      cfg_shift     <= '0;
     end else begin
       cfg_threshold <= hold_wdata[15:0];
       cfg_cap       <= hold_wdata[21:16];
+      cfg_shift     <= hold_wdata[26:24];
     end
   end
 
@@ -324,7 +324,7 @@
     case (hold_addr)
       ADDR_ID:      read_value = BLOCK_ID;
       ADDR_CONTROL: read_value[2:0] = cfg_panel;
-      ADDR_SOLVER:  read_value[21:0] = {cfg_cap, cfg_threshold};
+      ADDR_SOLVER:  read_value[26:0] = {cfg_shift, 2'b00, cfg_cap, cfg_threshold};
       ADDR_STATUS:  read_value[7:0] = {queue_max, 1'b0, framing, flush_busy, port_ready};
       ADDR_DROPS:   read_value[15:0] = drops;
       ADDR_OFFSETS: read_value[15:0] = cfg_offsets;
diff -ruN a/rtl/solver_core.sv b/rtl/solver_core.sv
--- a/rtl/solver_core.sv
+++ b/rtl/solver_core.sv
@@ -18,6 +18,7 @@
 
   input  logic [15:0]          cfg_threshold,
   input  logic [5:0]           cfg_cap,
+  input  logic [2:0]           cfg_shift,
 
   input  logic                 gram_req,
   input  logic                 gram_we,
@@ -124,6 +125,7 @@
       .waiting       (waiting),
       .cfg_threshold (cfg_threshold),
       .cfg_cap       (cfg_cap),
+      .cfg_shift     (cfg_shift),
       .gram_digits   (gram_digits[192*l +: 192]),
       .stage_full    (stage_full[l]),
       .stage_b       (stage_b[192*l +: 192]),
diff -ruN a/rtl/solver_lane.sv b/rtl/solver_lane.sv
--- a/rtl/solver_lane.sv
+++ b/rtl/solver_lane.sv
@@ -8,6 +8,7 @@
   input  logic [3:0]   waiting,
   input  logic [15:0]  cfg_threshold,
   input  logic [5:0]   cfg_cap,
+  input  logic [2:0]   cfg_shift,
   input  logic [191:0] gram_digits,
 
   input  logic         stage_full,
@@ -39,6 +40,10 @@
   logic [16:0] step_copy [9];    // one per residual tree, the last for x
   logic        step_below;       // |d| < T for the step in flight
   logic        sweep_below;      // every earlier step of the sweep had |d| < T
+  logic        step_loose;       // |d| < T << SHIFT for the step in flight
+  logic        sweep_loose;      // every earlier step of the sweep had |d| < T << SHIFT
+  logic [22:0] loose_limit;      // T << SHIFT
+  logic        shift_set;        // SHIFT is not 0
   logic [5:0]  sweeps;
   logic        stalled;          // would retire, waits for result register or FIFO
 
@@ -61,6 +66,8 @@
   logic [16:0] step_next;
   logic [16:0] step_size;
   logic        below_next;
+  logic [16:0] r_size;
+  logic        loose_next;
 
   assign r_pick = residual[step];
   assign x_pick = abundance[step];
@@ -83,6 +90,34 @@
   assign step_size = step_next[16] ? 17'd0 - step_next : step_next;
   assign below_next = step_size < {1'b0, cfg_threshold};
 
+  // The loose test compares each candidate for the step beside the select,
+  // so that it is not in series with the sum that picks the candidate.
+  assign r_size = r_pick[16] ? 17'd0 - r_pick[16:0] : r_pick[16:0];
+
+  always_comb begin
+    if (under_zero) begin
+      loose_next = {7'd0, x_pick} < loose_limit;
+    end else if (over_max) begin
+      loose_next = {7'd0, ~x_pick} < loose_limit;
+    end else begin
+      loose_next = {6'd0, r_size} < loose_limit;
+    end
+  end
+
+  // Late change limits
+  // The shifted threshold and the SHIFT test are copied every cycle, so
+  // that neither the shift nor the wire from the register file is in series
+  // with the step or the retire test. A write takes effect one cycle later.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      loose_limit <= '0;
+      shift_set <= 1'b0;
+    end else begin
+      loose_limit <= {7'd0, cfg_threshold} << cfg_shift;
+      shift_set <= cfg_shift != 3'd0;
+    end
+  end
+
   // Step registers
   logic step_clk;
   logic step_load;
@@ -102,11 +137,13 @@
         step_copy[k] <= '0;
       end
       step_below <= 1'b0;
+      step_loose <= 1'b0;
     end else begin
       for (int k = 0; k < 9; k++) begin
         step_copy[k] <= step_next;
       end
       step_below <= below_next;
+      step_loose <= loose_next;
     end
   end
 
@@ -173,6 +210,7 @@
   logic [5:0] cap_limit;
   logic       converged;
   logic       cap_reached;
+  logic       loose;
   logic       early_allowed;
   logic       finish;
 
@@ -180,7 +218,8 @@
   assign cap_limit = (cfg_cap == 6'd0) ? 6'd1 : cfg_cap;
   assign converged = sweep_below & step_below;
   assign cap_reached = sweeps_done >= cap_limit;
-  assign early_allowed = (sweeps_done >= 6'd3) && (waiting >= 4'd3);
+  assign loose = ~shift_set | (sweep_loose & step_loose);
+  assign early_allowed = (sweeps_done >= 6'd3) && (waiting >= 4'd3) && loose;
   assign finish = busy & sweep_end & (converged | cap_reached | early_allowed);
   assign retire = finish & result_free & fifo_room;
   assign take = sweep_end & stage_full & (~busy | retire);
@@ -226,12 +265,14 @@
       stalled <= 1'b0;
       sweeps <= '0;
       sweep_below <= 1'b1;
+      sweep_loose <= 1'b1;
     end else if (sweep_end) begin
       if (take) begin
         busy <= 1'b1;
         stalled <= 1'b0;
         sweeps <= '0;
         sweep_below <= 1'b1;
+        sweep_loose <= 1'b1;
       end else if (retire) begin
         busy <= 1'b0;
         stalled <= 1'b0;
@@ -239,13 +280,16 @@
         stalled <= 1'b1;
         sweeps <= sweeps_done;
         sweep_below <= converged;
+        sweep_loose <= sweep_loose & step_loose;
       end else if (busy) begin
         stalled <= 1'b0;
         sweeps <= sweeps_done;
         sweep_below <= 1'b1;
+        sweep_loose <= 1'b1;
       end
     end else if (running & cycle_b) begin
       sweep_below <= sweep_below & step_below;
+      sweep_loose <= sweep_loose & step_loose;
     end
   end
 
