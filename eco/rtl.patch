diff -ruN a/rtl/horsham_sue.sv b/rtl/horsham_sue.sv
--- a/rtl/horsham_sue.sv
+++ b/rtl/horsham_sue.sv
@@ -106,6 +106,9 @@
   logic [2:0]   cfg_panel;
   logic [15:0]  cfg_threshold;
   logic [5:0]   cfg_cap;
+  logic [2:0]   cfg_shift;
+  logic [15:0]  threshold_less_one;
+  logic         threshold_zero;
   logic [15:0]  cfg_offsets;
   logic [191:0] cfg_weights;
   logic         flush_request;
@@ -142,6 +145,9 @@
     .cfg_panel       (cfg_panel),
     .cfg_threshold   (cfg_threshold),
     .cfg_cap         (cfg_cap),
+    .cfg_shift       (cfg_shift),
+    .threshold_less_one (threshold_less_one),
+    .threshold_zero  (threshold_zero),
     .cfg_offsets     (cfg_offsets),
     .cfg_weights     (cfg_weights),
     .flush_request   (flush_request),
@@ -310,6 +316,9 @@
     .meta_excluded      (meta_excluded),
     .cfg_threshold      (cfg_threshold),
     .cfg_cap            (cfg_cap),
+    .cfg_shift          (cfg_shift),
+    .threshold_less_one (threshold_less_one),
+    .threshold_zero     (threshold_zero),
     .gram_req           (gram_req),
     .gram_we            (gram_we),
     .gram_addr          (gram_addr),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -17,6 +17,9 @@
   output logic [2:0]   cfg_panel,
   output logic [15:0]  cfg_threshold,
   output logic [5:0]   cfg_cap,
+  output logic [2:0]   cfg_shift,
+  output logic [15:0]  threshold_less_one,
+  output logic         threshold_zero,
   output logic [15:0]  cfg_offsets,
   output logic [191:0] cfg_weights,
   output logic         flush_request,
@@ -52,7 +55,7 @@
   localparam logic [2:0]  PAGE_SPECTRA = 3'b010;   // 0x400 to 0x5FF
   localparam logic [2:0]  PAGE_GRAM    = 3'b011;   // 0x600 to 0x7FF
 
-  localparam logic [31:0] BLOCK_ID        = {16'h5355, 8'(LANES), 8'h00};   // bits 15:8 carry LANES
+  localparam logic [31:0] BLOCK_ID        = {16'h5355, 8'(LANES), 8'h01};   // bits 15:8 carry LANES
   localparam logic [15:0] THRESHOLD_RESET = 16'h0010;
   localparam logic [5:0]  CAP_RESET       = 6'd8;
 
@@ -214,9 +217,8 @@
   end
 
   // SOLVER
-  // Bits 26:24 are reserved for the retire shift and have no flops yet.
-  // The register keeps its own clock gate so that the later flops can join
-  // a clock leaf with few sinks.
+  // The threshold less one and its zero test are prepared as the register is
+  // written, so that the lane's shifted bound needs no carry chain.
   logic solver_clk;
 
   clock_gate u_solver_gate (
@@ -230,9 +232,15 @@
     if (!rst_n) begin
       cfg_threshold <= THRESHOLD_RESET;
       cfg_cap       <= CAP_RESET;
+      cfg_shift     <= '0;
+      threshold_less_one <= THRESHOLD_RESET - 16'd1;
+      threshold_zero <= 1'b0;
     end else begin
       cfg_threshold <= hold_wdata[15:0];
       cfg_cap       <= hold_wdata[21:16];
+      cfg_shift     <= hold_wdata[26:24];
+      threshold_less_one <= hold_wdata[15:0] - 16'd1;
+      threshold_zero <= hold_wdata[15:0] == 16'd0;
     end
   end
 
@@ -326,7 +334,7 @@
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
@@ -20,6 +20,9 @@
 
   input  logic [15:0]          cfg_threshold,
   input  logic [5:0]           cfg_cap,
+  input  logic [2:0]           cfg_shift,
+  input  logic [15:0]          threshold_less_one,
+  input  logic                 threshold_zero,
 
   input  logic                 gram_req,
   input  logic                 gram_we,
@@ -130,6 +133,9 @@
       .waiting       (waiting),
       .cfg_threshold (cfg_threshold),
       .cfg_cap       (cfg_cap),
+      .cfg_shift     (cfg_shift),
+      .threshold_less_one (threshold_less_one),
+      .threshold_zero (threshold_zero),
       .gram_digits   (gram_digits[192*l +: 192]),
       .stage_full    (stage_full[l]),
       .stage_b       (stage_b[192*l +: 192]),
diff -ruN a/rtl/solver_lane.sv b/rtl/solver_lane.sv
--- a/rtl/solver_lane.sv
+++ b/rtl/solver_lane.sv
@@ -8,6 +8,9 @@
   input  logic [3:0]   waiting,
   input  logic [15:0]  cfg_threshold,
   input  logic [5:0]   cfg_cap,
+  input  logic [2:0]   cfg_shift,
+  input  logic [15:0]  threshold_less_one,   // T - 1, written with T
+  input  logic         threshold_zero,       // T is 0, written with T
   input  logic [191:0] gram_digits,
 
   input  logic         stage_full,
@@ -41,6 +44,15 @@
   logic [16:0] step_copy [9];    // one per residual tree, the last for x
   logic        step_below;       // |d| < T for the step in flight
   logic        sweep_below;      // every earlier step of the sweep had |d| < T
+  logic        sweep_loose;      // every earlier step of the sweep had |d| < T << SHIFT
+  logic [16:0] loose_bound;      // (T << SHIFT) - 1, bit 16 for 65536 and above, 0 for T = 0
+  logic        threshold_set;    // T is not 0
+  logic        shift_set;        // SHIFT is not 0
+  logic        step_under;       // the step in flight clamps at zero
+  logic        step_over;        // the step in flight clamps at XMAX
+  logic        fit_abundance;    // x_j < T << SHIFT
+  logic        fit_headroom;     // XMAX - x_j < T << SHIFT
+  logic        fit_residual;     // |r_j| < T << SHIFT
   logic [5:0]  sweeps;
   logic        stalled;          // would retire, waits for result register or FIFO
 
@@ -63,6 +75,9 @@
   logic [16:0] step_next;
   logic [16:0] step_size;
   logic        below_next;
+  logic        fit_abundance_next;
+  logic        fit_headroom_next;
+  logic        fit_residual_next;
 
   assign r_pick = residual[step][25:2];
   assign x_pick = abundance[step];
@@ -85,6 +100,37 @@
   assign step_size = step_next[16] ? 17'd0 - step_next : step_next;
   assign below_next = step_size < {1'b0, cfg_threshold};
 
+  // The loose test compares each candidate for the step against the bound,
+  // beside the select and without taking a magnitude, and registers the
+  // results. The second cycle of the step picks one. Neither the sum that
+  // picks the candidate nor a negation is then in series with a comparison.
+  // A negative r_j has |r_j| = ~r_j + 1, hence the strict compare.
+  assign fit_abundance_next = threshold_set & ({1'b0, x_pick} <= loose_bound);
+  assign fit_headroom_next = threshold_set & ({1'b0, ~x_pick} <= loose_bound);
+  assign fit_residual_next = r_pick[16] ? {1'b0, ~r_pick[15:0]} < loose_bound
+                                        : threshold_set & ({1'b0, r_pick[15:0]} <= loose_bound);
+
+  // Late change limits
+  // The bound and the SHIFT test are copied every cycle, so that neither the
+  // shift nor the wire from the register file is in series with the step or
+  // the retire test. A write takes effect one cycle later. Shifting T - 1
+  // left with ones shifted in gives (T << SHIFT) - 1 without a carry.
+  logic [22:0] bound_shifted;
+
+  assign bound_shifted = ({7'd0, threshold_less_one} << cfg_shift) | ((23'd1 << cfg_shift) - 23'd1);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      loose_bound <= '0;
+      threshold_set <= 1'b0;
+      shift_set <= 1'b0;
+    end else begin
+      loose_bound <= threshold_zero ? 17'd0 : {|bound_shifted[22:16], bound_shifted[15:0]};
+      threshold_set <= ~threshold_zero;
+      shift_set <= cfg_shift != 3'd0;
+    end
+  end
+
   // Step registers
   logic step_clk;
   logic step_load;
@@ -104,11 +150,34 @@
         step_copy[k] <= '0;
       end
       step_below <= 1'b0;
+      step_under <= 1'b0;
+      step_over <= 1'b0;
+      fit_abundance <= 1'b0;
+      fit_headroom <= 1'b0;
+      fit_residual <= 1'b0;
     end else begin
       for (int k = 0; k < 9; k++) begin
         step_copy[k] <= step_next;
       end
       step_below <= below_next;
+      step_under <= under_zero;
+      step_over <= over_max;
+      fit_abundance <= fit_abundance_next;
+      fit_headroom <= fit_headroom_next;
+      fit_residual <= fit_residual_next;
+    end
+  end
+
+  // Loose test of the step in flight, in its second cycle
+  logic step_loose;
+
+  always_comb begin
+    if (step_under) begin
+      step_loose = fit_abundance;
+    end else if (step_over) begin
+      step_loose = fit_headroom;
+    end else begin
+      step_loose = fit_residual;
     end
   end
 
@@ -179,6 +248,7 @@
   logic [5:0] cap_limit;
   logic       converged;
   logic       cap_reached;
+  logic       loose;
   logic       early_allowed;
   logic       finish;
 
@@ -186,7 +256,8 @@
   assign cap_limit = (cfg_cap == 6'd0) ? 6'd1 : cfg_cap;
   assign converged = sweep_below & step_below;
   assign cap_reached = sweeps_done >= cap_limit;
-  assign early_allowed = (sweeps_done >= 6'd3) && (waiting >= 4'd3);
+  assign loose = ~shift_set | (sweep_loose & step_loose);
+  assign early_allowed = (sweeps_done >= 6'd3) && (waiting >= 4'd3) && loose;
   assign finish = busy & sweep_end & (converged | cap_reached | early_allowed);
   assign retire = finish & result_free & fifo_room;
   assign take = sweep_end & stage_full & (~busy | retire);
@@ -232,12 +303,14 @@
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
@@ -245,13 +318,16 @@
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
 
