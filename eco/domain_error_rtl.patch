--- a/rtl/pcx_ingress.sv
+++ b/rtl/pcx_ingress.sv
@@ -29,6 +29,7 @@
 
   // events
   output logic                 patch_accepted,
+  output logic                 patch_reserved,
   output logic                 tag_error
 );
 
@@ -197,6 +198,7 @@
   end
 
   assign patch_accepted = last_taken;
+  assign patch_reserved = last_taken & (domain == RESERVED);
   assign east_valid = last_taken;
   assign east_word = {beat_data[3], beat_data[2]};
 
--- a/rtl/pcx_slice.sv
+++ b/rtl/pcx_slice.sv
@@ -73,6 +73,7 @@
   logic                       push_cull;
   logic [WORK_BITS-1:0]       push_work;
   logic                       patch_accepted;
+  logic                       patch_reserved;
   logic                       tag_error;
 
   logic                       send;
@@ -125,6 +126,7 @@
     .push_cull      (push_cull),
     .push_work      (push_work),
     .patch_accepted (patch_accepted),
+    .patch_reserved (patch_reserved),
     .tag_error      (tag_error)
   );
 
@@ -196,6 +198,7 @@
     .queue_level      (queue_level),
     .patch_in         (patch_accepted),
     .patch_culled     (push & push_cull),
+    .patch_reserved   (patch_reserved),
     .record_sent      (send),
     .record_delivered (record_delivered),
     .tag_error        (tag_error),
--- a/rtl/pcx_slice_regs.sv
+++ b/rtl/pcx_slice_regs.sv
@@ -15,6 +15,7 @@
   input  logic [7:0]  queue_level,
   input  logic        patch_in,
   input  logic        patch_culled,
+  input  logic        patch_reserved,
   input  logic        record_sent,
   input  logic        record_delivered,
   input  logic        tag_error,
@@ -35,12 +36,12 @@
   logic [31:0] patches_culled;
   logic [31:0] records_sent;
   logic [31:0] records_delivered;
-  logic [2:0]  errors;
+  logic [3:0]  errors;
   logic [31:0] scratch;
   logic        writable;
   logic        mapped;
   logic        strobe;
-  logic [2:0]  error_clear;
+  logic [3:0]  error_clear;
 
   // decode
   assign mapped = reg_addr[7:3] == 5'd0;
@@ -56,14 +57,14 @@
       PATCHES_CULLED: reg_rdata = patches_culled;
       RECORDS_SENT: reg_rdata = records_sent;
       RECORDS_DELIVERED: reg_rdata = records_delivered;
-      ERRORS: reg_rdata = {29'd0, errors};
+      ERRORS: reg_rdata = {28'd0, errors};
       SCRATCH: reg_rdata = scratch;
       default: reg_rdata = '0;
     endcase
   end
 
   // an error that is flagged in the cycle of its clear stays set
-  assign error_clear = (strobe & (reg_addr == ERRORS)) ? reg_wdata[2:0] : 3'd0;
+  assign error_clear = (strobe & (reg_addr == ERRORS)) ? reg_wdata[3:0] : 4'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -78,7 +79,7 @@
       patches_culled <= patches_culled + {31'd0, patch_culled};
       records_sent <= records_sent + {31'd0, record_sent};
       records_delivered <= records_delivered + {31'd0, record_delivered};
-      errors <= (errors & ~error_clear) | {credit_error, overflow_error, tag_error};
+      errors <= (errors & ~error_clear) | {patch_reserved, credit_error, overflow_error, tag_error};
       if (strobe & (reg_addr == SCRATCH)) begin
         scratch <= reg_wdata;
       end
