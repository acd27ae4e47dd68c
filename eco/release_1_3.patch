Release 1.3 against release 1.2 (commit 2db89d9), written by make release-patch.

diff --git a/rtl/dfe_config.sv b/rtl/dfe_config.sv
index 3466e80..b196a1b 100644
--- a/rtl/dfe_config.sv
+++ b/rtl/dfe_config.sv
@@ -53,6 +53,7 @@ module dfe_config #(
   localparam logic [6:0] PREAMBLE_BLOCK = 7'h02;   // word indices 0x10 to 0x17
 
   localparam logic [23:0] ID_CODE = 24'h464401;
+  localparam logic [3:0] REVISION = 4'd1;       // 0 in releases 1.0 to 1.2
   localparam logic [2:0] CURSOR_RESET = 3'd2;
   localparam logic [3:0] MU_TRAIN_RESET = 4'd4;
   localparam logic [3:0] MU_TRACK_RESET = 4'd8;
@@ -355,7 +356,7 @@ module dfe_config #(
   always_comb begin
     register_data = 32'd0;
     case (axi_address)
-      INDEX_ID: register_data = {ID_CODE, 4'(FFE_TAPS), 4'd0};
+      INDEX_ID: register_data = {ID_CODE, 4'(FFE_TAPS), REVISION};
       INDEX_CTRL: register_data = ctrl_word;
       INDEX_CHAN_EN: register_data = {16'd0, chan_enable};
       INDEX_STATUS: register_data = {15'd0, init_busy, overflow};
diff --git a/rtl/dfe_decision_out.sv b/rtl/dfe_decision_out.sv
index e9b25a4..6113e21 100644
--- a/rtl/dfe_decision_out.sv
+++ b/rtl/dfe_decision_out.sv
@@ -29,12 +29,14 @@ module dfe_decision_out
   logic              word_first;
   logic              word_last;
   logic [3:0]        word_channel;
+  logic              word_training;
   logic signed [7:0] error_i;
   logic signed [7:0] error_q;
 
   assign word_first = dw_data[30];
   assign word_last = dw_data[29];
   assign word_channel = dw_data[28:25];
+  assign word_training = dw_data[24];
   assign error_i = dw_data[7:0];
   assign error_q = dw_data[15:8];
 
@@ -77,6 +79,7 @@ module dfe_decision_out
   logic [TERM_BITS-1:0]        term_d;
   logic [TERM_BITS-1:0]        term;
   logic                        term_first;
+  logic                        term_training;     // the term's symbol lies in the preamble
   logic                        term_clock;
   logic                        pending_clock;
 
@@ -96,10 +99,12 @@ module dfe_decision_out
       term <= '0;
       term_channel <= '0;
       term_first <= 1'b0;
+      term_training <= 1'b0;
     end else begin
       term <= term_d;
       term_channel <= word_channel;
       term_first <= word_first;
+      term_training <= word_training;
     end
   end
 
@@ -138,7 +143,10 @@ module dfe_decision_out
 
   assign sum_channel = (term_valid | energy_pending) ? term_channel : abort_channel;
   assign sum_base = (term_valid & term_first) ? {SUM_BITS{1'b0}} : energy_sum[sum_channel];
-  assign sum_addend = term_valid ? SUM_BITS'(term) : {SUM_BITS{1'b0}};
+  // A training symbol's term is not added, so that the sum counts the symbols
+  // after the preamble only. Its word still clears the sum if it is the
+  // burst's first, so a burst that ends inside its preamble sums to 0.
+  assign sum_addend = (term_valid & ~term_training) ? SUM_BITS'(term) : {SUM_BITS{1'b0}};
   assign sum_wide = {1'b0, sum_base} + {1'b0, sum_addend};
   assign sum_next = sum_wide[SUM_BITS] ? {SUM_BITS{1'b1}} : sum_wide[SUM_BITS-1:0];
   assign energy_d = core_reset ? {SUM_BITS{1'b0}} : sum_next;
