--- a/rtl/padauk_rel.sv
+++ b/rtl/padauk_rel.sv
@@ -713,6 +713,7 @@
   );
 
   // flush queue and fabric credits
+  logic               probe_strict;
   logic [GROUP_W-1:0] lookup_group;
   logic               lookup_busy;
   logic [7:0]         lookup_seq;
@@ -734,6 +735,7 @@
     .flush_data      (flush_data),
     .credit          (north_credit),
     .credit_error    (north_credit_error),
+    .strict          (probe_strict),
     .lookup_group    (lookup_group),
     .lookup_busy     (lookup_busy),
     .lookup_seq      (lookup_seq),
@@ -878,6 +880,7 @@
     .part_mask      (reg_mask),
     .top_clear      (top_clear),
     .tile_clear     (tile_clear),
+    .probe_strict   (probe_strict),
     .mask_in_use    (mask),
     .mask_pending   (mask_waiting),
     .top_flags      (top_flags),
--- a/rtl/rel_flush_queue.sv
+++ b/rtl/rel_flush_queue.sv
@@ -24,7 +24,9 @@
   input  logic                credit,
   input  logic                credit_error,
 
-  // group lookup for the probe buffer
+  // group lookup for the probe buffer; with strict set, a probe waits for
+  // the newest flush of any group
+  input  logic                strict,
   input  logic [GROUP_W-1:0]  lookup_group,
   output logic                lookup_busy,
   output logic [7:0]          lookup_seq,
@@ -90,8 +92,10 @@
 
   assign push_group = push_token[REQ_GROUP_LSB +: GROUP_W];
   assign ret_group = token[ret_seq[PTR_W-1:0]][REQ_GROUP_LSB +: GROUP_W];
-  assign lookup_busy = busy[lookup_group];
-  assign lookup_seq = last_seq[lookup_group];
+  // Strict: the newest flush queued is enq_seq - 1. With none queued or in
+  // flight, ret_seq equals enq_seq, so that the probe's wait ends at once.
+  assign lookup_busy = strict | busy[lookup_group];
+  assign lookup_seq = strict ? enq_seq - 8'd1 : last_seq[lookup_group];
   assign retire_seq = ret_seq;
 
   always_ff @(posedge clk) begin
--- a/rtl/rel_regs.sv
+++ b/rtl/rel_regs.sv
@@ -33,6 +33,7 @@
   output logic [TILES-1:0]   part_mask,
   output logic [2:0]         top_clear,
   output logic [2*TILES-1:0] tile_clear,
+  output logic               probe_strict,
 
   // core status
   input  logic [TILES-1:0]   mask_in_use,
@@ -47,7 +48,7 @@
   input  logic [4:0]         flushes_queued
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5052_4C01;
+  localparam logic [31:0] BLOCK_ID = 32'h5052_4C02;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
@@ -63,6 +64,7 @@
   localparam logic [9:0] A_PROBES      = 10'h008;
   localparam logic [9:0] A_TOKENS      = 10'h009;
   localparam logic [9:0] A_CREDITS     = 10'h00A;
+  localparam logic [9:0] A_PROBE_ORDER = 10'h00B;
 
   // read decode
   function automatic logic [32:0] read_word(input logic [9:0] word);
@@ -78,6 +80,7 @@
       A_PROBES:      read_word = {1'b1, probe_count};
       A_TOKENS:      read_word = {1'b1, token_count};
       A_CREDITS:     read_word = {1'b1, 19'd0, flushes_queued, 4'd0, credits_free};
+      A_PROBE_ORDER: read_word = {1'b1, 31'd0, probe_strict};
       default:       read_word = {1'b0, 32'd0};
     endcase
   endfunction
@@ -96,7 +99,7 @@
   assign aw_take = axi_awvalid & axi_awready;
   assign w_take = axi_wvalid & axi_wready;
   assign do_write = aw_held & w_held & ~axi_bvalid;
-  assign known = aw_word <= A_CREDITS;
+  assign known = aw_word <= A_PROBE_ORDER;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -107,6 +110,7 @@
       axi_bvalid <= 1'b0;
       axi_bresp <= OKAY;
       part_mask <= '1;
+      probe_strict <= 1'b0;
       top_clear <= '0;
       tile_clear <= '0;
     end else begin
@@ -124,6 +128,9 @@
         if (aw_word == A_PART_MASK && w_strb[0]) begin
           part_mask <= w_data[TILES-1:0];
         end
+        if (aw_word == A_PROBE_ORDER && w_strb[0]) begin
+          probe_strict <= w_data[0];
+        end
         if (aw_word == A_ERROR && w_strb[0]) begin
           top_clear <= w_data[2:0];
         end
