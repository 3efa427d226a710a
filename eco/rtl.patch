diff -ru a/rtl/dpd_ahb.sv b/rtl/dpd_ahb.sv
--- a/rtl/dpd_ahb.sv
+++ b/rtl/dpd_ahb.sv
@@ -25,6 +25,7 @@
     output logic [3:0]  msg_mu_shift,
     output logic [19:0] msg_floor,
     output logic [2:0]  msg_cmd,
+    output logic        msg_hold,
     input  logic        msg_busy,
     input  logic        msg_done,
     output logic        read_issue,
@@ -67,6 +68,7 @@
     logic [23:0] tap_q_q;
     logic        resend_q;
     logic        synced_q;
+    logic        hold_q;
 
     logic        address_phase;
     logic        taken;
@@ -90,6 +92,9 @@
     logic [3:0]  mu_shift_next;
     logic [19:0] floor_next;
     logic [4:0]  tap_sel_next;
+    logic        hold_set;
+    logic        hold_written;
+    logic        hold_next;
     logic [3:0]  status;
     logic [31:0] local_word;
     logic [31:0] core_word;
@@ -127,11 +132,21 @@
     assign floor_next = (write_complete && data_index_q == REG_FLOOR) ? hwdata[19:0] : floor_q;
     assign tap_sel_next = (write_complete && data_index_q == REG_TAP_SEL) ? hwdata[4:0] : tap_sel_q;
 
+    // Load the hold request on every CMD write that ends OKAY
+    // HOLD (bit 3) sets it and RELEASE (bit 4) clears it, RELEASE winning. The load
+    // does not wait for the message, so a write that completes while the core goes
+    // into reset still loads it, and the resend carries it. Written as two NOR gates
+    // and two multiplexers, as the release 1.3 layout change builds it.
+    assign hold_set = !(!(hold_q | hwdata[3]) | hwdata[4]);
+    assign hold_written = write_complete ? hold_set : hold_q;
+    assign hold_next = cmd_write ? hold_written : hold_q;
+
     // Send the whole configuration with every message
     assign msg_issue = write_send | resend_send;
     assign msg_mu_shift = mu_shift_next;
     assign msg_floor = floor_next;
     assign msg_cmd = (write_send && cmd_write) ? hwdata[2:0] : 3'b000;
+    assign msg_hold = hold_next;
 
     // Count a message issued now as in flight for the next transfer
     assign busy_ahead = (msg_busy & !msg_done) | msg_issue;
@@ -162,7 +177,7 @@
             REG_ID: local_word = ID_VALUE;
             REG_CTRL: local_word = {28'd0, mu_shift_next};
             REG_FLOOR: local_word = {12'd0, floor_next};
-            REG_STATUS: local_word = {28'd0, status};
+            REG_STATUS: local_word = {27'd0, hold_next, status};
             REG_TAP_SEL: local_word = {27'd0, tap_sel_next};
             REG_TAP_Q: local_word = {{8{tap_q_q[23]}}, tap_q_q};
             default: local_word = 32'd0;
@@ -180,7 +195,9 @@
             tap_q_q <= 24'd0;
             resend_q <= 1'b1;
             synced_q <= 1'b0;
+            hold_q <= 1'b0;
         end else begin
+            hold_q <= hold_next;
             mu_shift_q <= mu_shift_next;
             floor_q <= floor_next;
             tap_sel_q <= tap_sel_next;
diff -ru a/rtl/dpd_cdc_msg.sv b/rtl/dpd_cdc_msg.sv
--- a/rtl/dpd_cdc_msg.sv
+++ b/rtl/dpd_cdc_msg.sv
@@ -10,6 +10,7 @@
     input  logic [3:0]  issue_mu_shift,
     input  logic [19:0] issue_floor,
     input  logic [2:0]  issue_cmd,
+    input  logic        issue_hold,
     output logic        busy,
     output logic        done,
     input  logic        clk,
@@ -18,6 +19,7 @@
     input  logic        core_armed,
     output logic [3:0]  cfg_mu_shift,
     output logic [19:0] cfg_floor,
+    output logic        cfg_hold,
     output logic        cmd_start,
     output logic        cmd_stop,
     output logic        cmd_tap_init
@@ -26,12 +28,13 @@
     logic        req_q;
     logic        ack_sync;
     logic        busy_q;
-    logic [26:0] hold_word_msg;
+    logic [27:0] hold_word_msg;
     logic        req_sync;
     logic        ack_q;
     logic        take;
     logic [3:0]  mu_shift_q;
     logic [19:0] floor_q;
+    logic        hold_q;
     logic        tap_init_q;
     logic        stop_wait_q;
     logic        stop_q;
@@ -71,7 +74,7 @@
     // Hold the word until the next message
     always_ff @(posedge hclk) begin
         if (issue) begin
-            hold_word_msg <= {issue_cmd, issue_floor, issue_mu_shift};
+            hold_word_msg <= {issue_hold, issue_cmd, issue_floor, issue_mu_shift};
         end
     end
 
@@ -124,6 +127,16 @@
         end
     end
 
+    // Copy the hold request with the configuration
+    // No reset: the copy is loaded by the resend that follows either reset, before
+    // a START can begin a window.
+    always_ff @(posedge clk) begin
+        if (take) begin
+            hold_q <= hold_word_msg[27];
+        end
+    end
+
+    assign cfg_hold = hold_q;
     assign cfg_mu_shift = mu_shift_q;
     assign cfg_floor = floor_q;
     assign cmd_tap_init = tap_init_q;
diff -ru a/rtl/dpd_est.sv b/rtl/dpd_est.sv
--- a/rtl/dpd_est.sv
+++ b/rtl/dpd_est.sv
@@ -62,6 +62,7 @@
 
     logic [3:0]  cfg_mu_shift;
     logic [19:0] cfg_floor;
+    logic        cfg_hold;
     logic        cmd_start;
     logic        cmd_stop;
     logic        cmd_tap_init;
@@ -82,6 +83,7 @@
     logic [3:0]  msg_mu_shift;
     logic [19:0] msg_floor;
     logic [2:0]  msg_cmd;
+    logic        msg_hold;
     logic        msg_busy;
     logic        msg_done;
     logic        running_seen;
@@ -176,6 +178,7 @@
         .fb_rd_data(fb_rd_data),
         .cfg_mu_shift(cfg_mu_shift),
         .cfg_floor(cfg_floor),
+        .cfg_hold(cfg_hold),
         .cmd_start(cmd_start),
         .cmd_stop(cmd_stop),
         .cmd_tap_init(cmd_tap_init),
@@ -229,6 +232,7 @@
         .issue_mu_shift(msg_mu_shift),
         .issue_floor(msg_floor),
         .issue_cmd(msg_cmd),
+        .issue_hold(msg_hold),
         .busy(msg_busy),
         .done(msg_done),
         .clk(clk),
@@ -237,6 +241,7 @@
         .core_armed(core_armed),
         .cfg_mu_shift(cfg_mu_shift),
         .cfg_floor(cfg_floor),
+        .cfg_hold(cfg_hold),
         .cmd_start(cmd_start),
         .cmd_stop(cmd_stop),
         .cmd_tap_init(cmd_tap_init)
@@ -298,6 +303,7 @@
         .msg_mu_shift(msg_mu_shift),
         .msg_floor(msg_floor),
         .msg_cmd(msg_cmd),
+        .msg_hold(msg_hold),
         .msg_busy(msg_busy),
         .msg_done(msg_done),
         .read_issue(read_issue),
diff -ru a/rtl/dpd_estimator.sv b/rtl/dpd_estimator.sv
--- a/rtl/dpd_estimator.sv
+++ b/rtl/dpd_estimator.sv
@@ -22,6 +22,7 @@
 
     input  logic [3:0]  cfg_mu_shift,
     input  logic [19:0] cfg_floor,
+    input  logic        cfg_hold,
     input  logic        cmd_start,
     input  logic        cmd_stop,
     input  logic        cmd_tap_init,
@@ -45,6 +46,7 @@
     // Sequencer to basis, projection unit, solver, taps and lanes
     logic [3:0]             mu_shift;
     logic [19:0]            floor_level;
+    logic                   hold;
     logic                   clear;
     logic                   z_valid;
     logic [31:0]            z_data;
@@ -99,6 +101,7 @@
         .fb_rd_data      (fb_rd_data),
         .cfg_mu_shift    (cfg_mu_shift),
         .cfg_floor       (cfg_floor),
+        .cfg_hold        (cfg_hold),
         .cmd_start       (cmd_start),
         .cmd_stop        (cmd_stop),
         .cmd_tap_init    (cmd_tap_init),
@@ -110,6 +113,7 @@
         .err_power       (err_power),
         .mu_shift        (mu_shift),
         .floor_level     (floor_level),
+        .hold            (hold),
         .clear           (clear),
         .z_valid         (z_valid),
         .z_data          (z_data),
@@ -213,6 +217,7 @@
         .rst_n        (rst_n),
         .scan_en      (scan_en),
         .mu_shift     (mu_shift),
+        .hold         (hold),
         .newest_sign  (line_sign[7 +: 7]),
         .hist_shift   (hist_shift),
         .h            (h),
diff -ru a/rtl/dpd_seq.sv b/rtl/dpd_seq.sv
--- a/rtl/dpd_seq.sv
+++ b/rtl/dpd_seq.sv
@@ -21,6 +21,7 @@
 
     input  logic [3:0]              cfg_mu_shift,
     input  logic [19:0]             cfg_floor,
+    input  logic                    cfg_hold,
     input  logic                    cmd_start,
     input  logic                    cmd_stop,
     input  logic                    cmd_tap_init,
@@ -33,6 +34,7 @@
 
     output logic [3:0]              mu_shift,
     output logic [19:0]             floor_level,
+    output logic                    hold,
 
     output logic                    clear,
     output logic                    z_valid,
@@ -259,6 +261,14 @@
         end
     end
 
+    // Take the hold request with the window
+    // No reset: a window starts only after a message has loaded the core copy.
+    always_ff @(posedge clk) begin
+        if (take) begin
+            hold <= cfg_hold;
+        end
+    end
+
     // Count the streamed windows
     logic count_clk;
 
diff -ru a/rtl/dpd_taps.sv b/rtl/dpd_taps.sv
--- a/rtl/dpd_taps.sv
+++ b/rtl/dpd_taps.sv
@@ -7,6 +7,7 @@
     input  logic                    rst_n,
     input  logic                    scan_en,
     input  logic [3:0]              mu_shift,
+    input  logic                    hold,
     input  logic [6:0]              newest_sign,
     input  logic                    hist_shift,
     input  logic [8*14-1:0]         h,
@@ -100,7 +101,7 @@
             sign_apply <= 1'b0;
             sign_group_q <= '0;
         end else begin
-            sign_apply <= sign_en && apply;
+            sign_apply <= sign_en && apply && !hold;
             sign_group_q <= sign_group;
         end
     end
