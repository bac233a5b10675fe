--- a/rtl/dtl_corr_readout.sv
+++ b/rtl/dtl_corr_readout.sv
@@ -47,12 +47,13 @@
   end
 
   // drive the outputs
+  // A word whose bank the sweep has taken over since the read is not marked valid.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       rd_valid <= 1'b0;
       rd_data <= '0;
     end else begin
-      rd_valid <= capture_pending;
+      rd_valid <= capture_pending & (capture_bank != sweep_bank);
       if (capture_pending) begin
         rd_data <= bank_data[capture_bank];
       end
