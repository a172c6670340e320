DUPLICATES register of the slice, release 1.2

--- a/rtl/ctt_slice.sv
+++ b/rtl/ctt_slice.sv
@@ -542,7 +542,10 @@ module ctt_slice #(
     .reg_addr  (reg_addr),
     .reg_wdata (reg_wdata),
     .reg_rdata (reg_rdata),
-    .contexts  (contexts_in_use)
+    .contexts  (contexts_in_use),
+    // DUPLICATES counts the responses as they leave the result register
+    .rsp_valid  (rsp_valid),
+    .rsp_status (rsp_data[43:41])
   );
 
   // ------------------------------------------------------------------------
--- a/rtl/ctt_slice_regs.sv
+++ b/rtl/ctt_slice_regs.sv
@@ -11,11 +11,16 @@ module ctt_slice_regs (
   input  logic [3:0]  reg_addr,
   input  logic [31:0] reg_wdata,
   output logic [31:0] reg_rdata,
-  input  logic [8:0]  contexts
+  input  logic [8:0]  contexts,
+  input  logic        rsp_valid,
+  input  logic [2:0]  rsp_status
 );
 
-  localparam logic [3:0] ADDR_CONTEXTS = 4'd1;
-  localparam logic [3:0] ADDR_SCRATCH  = 4'd3;
+  import ctt_pkg::*;
+
+  localparam logic [3:0] ADDR_CONTEXTS   = 4'd1;
+  localparam logic [3:0] ADDR_DUPLICATES = 4'd2;
+  localparam logic [3:0] ADDR_SCRATCH    = 4'd3;
 
   logic [31:0] scratch;
 
@@ -27,11 +32,39 @@ module ctt_slice_regs (
     end
   end
 
+  // DUPLICATES: responses sent with DUP_CAPSULE in bits [15:0] and with
+  // DUP_COMPLETION in bits [31:16], each stopping at 0xFFFF. A write of any
+  // value clears both, and wins over a response counted in the same cycle.
+  logic        dup_clear;
+  logic        dup_capsule_seen;
+  logic        dup_completion_seen;
+  logic [15:0] dup_capsules;
+  logic [15:0] dup_completions;
+
+  assign dup_clear           = reg_valid && reg_write && reg_addr == ADDR_DUPLICATES;
+  assign dup_capsule_seen    = rsp_valid && rsp_status == STATUS_DUP_CAPSULE;
+  assign dup_completion_seen = rsp_valid && rsp_status == STATUS_DUP_COMPLETION;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || dup_clear) begin
+      dup_capsules    <= '0;
+      dup_completions <= '0;
+    end else begin
+      if (dup_capsule_seen && dup_capsules != 16'hFFFF) begin
+        dup_capsules <= dup_capsules + 16'd1;
+      end
+      if (dup_completion_seen && dup_completions != 16'hFFFF) begin
+        dup_completions <= dup_completions + 16'd1;
+      end
+    end
+  end
+
   always_comb begin
     case (reg_addr)
-      ADDR_CONTEXTS: reg_rdata = {23'b0, contexts};
-      ADDR_SCRATCH:  reg_rdata = scratch;
-      default:       reg_rdata = '0;
+      ADDR_CONTEXTS:   reg_rdata = {23'b0, contexts};
+      ADDR_DUPLICATES: reg_rdata = {dup_completions, dup_capsules};
+      ADDR_SCRATCH:    reg_rdata = scratch;
+      default:         reg_rdata = '0;
     endcase
   end
 
