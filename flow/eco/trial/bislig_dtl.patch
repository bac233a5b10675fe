--- a/rtl/dtl_regs.sv
+++ b/rtl/dtl_regs.sv
@@ -75,6 +75,7 @@
   logic [31:0] register_value;
   logic [10:0] lag_step;
   logic [9:0]  lag_next;
+  logic        held_seen;
 
   // request from the APB side
   // The stages reset to 1, so that a request that straddles the reset is seen high and never arms the side.
@@ -177,6 +178,15 @@
     end
   end
 
+  // sticky hold status, cleared by a read of STATUS
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_seen <= 1'b0;
+    end else begin
+      held_seen <= held | (held_seen & ~(register_read & (address[8:0] == STATUS)));
+    end
+  end
+
   // read multiplexer
   always_comb begin
     register_value = '0;
@@ -186,7 +196,7 @@
       DELAY: register_value = {8'd0, delay_mu, 7'd0, delay_d};
       GAIN: register_value = {gain_q, gain_i};
       LOOPCFG: register_value = {12'd0, kg, 3'd0, ki, 4'd0, kp};
-      STATUS: register_value = {14'd0, held, complete_bank, banks};
+      STATUS: register_value = {13'd0, held_seen, held, complete_bank, banks};
       LAGIDX: register_value = {15'd0, lag_word[0], 7'd0, lag_word[9:1]};
       LOOPSTAT: register_value = {skipped, updates};
       default: register_value = '0;
