diff --git a/rtl/common/ibe_channel_input.sv b/rtl/common/ibe_channel_input.sv
index 47e6e11..7ccd3a2 100644
--- a/rtl/common/ibe_channel_input.sv
+++ b/rtl/common/ibe_channel_input.sv
@@ -110,16 +110,18 @@ module ibe_channel_input
     sample <= in_sample;
   end
 
-  // Hold the shot's code and number with its bank
+  // Hold the shot's code and number with its bank. The bank toggles at
+  // every shot start and not with the shot number, because a restart numbers
+  // from 0 again while the last shot's passes may still read its bank.
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       window_bank <= 1'b0;
       bank_code <= '0;
       bank_number <= '0;
     end else if (shot_started) begin
-      window_bank <= started_number[0];
-      bank_code[started_number[0]] <= started_code;
-      bank_number[started_number[0]] <= started_number;
+      window_bank <= !window_bank;
+      bank_code[!window_bank] <= started_code;
+      bank_number[!window_bank] <= started_number;
     end
   end
 
