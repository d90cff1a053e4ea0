--- a/rtl/pcx_egress.sv
+++ b/rtl/pcx_egress.sv
@@ -122,7 +122,8 @@
     tess_data <= delivered;
   end
 
-  // a credit returned while all eight are held is dropped and flagged
+  // a credit returned while all eight are held is dropped and flagged, and only an accepted credit counts towards a
+  // taken record
   assign credits_full = credits == CREDITS_AT_RESET;
   assign credit_accepted = credit_returned & !credits_full;
 
@@ -141,11 +142,11 @@
       tess_valid <= deliver;
       credits <= credits - {3'd0, deliver} + {3'd0, credit_accepted};
       delivered_beat <= delivered_beat + {1'b0, tess_valid};
-      returned_beat <= returned_beat + {1'b0, credit_returned};
+      returned_beat <= returned_beat + {1'b0, credit_accepted};
       egress_free <= tess_valid & (delivered_beat == 2'd3);
       // a twin of egress_free feeds the delivery counter, so the port register drives its pin alone
       record_delivered <= tess_valid & (delivered_beat == 2'd3);
-      egress_taken <= credit_returned & (returned_beat == 2'd3);
+      egress_taken <= credit_accepted & (returned_beat == 2'd3);
       overflow_error <= arrival_valid & full;
       credit_error <= credit_returned & credits_full;
     end
