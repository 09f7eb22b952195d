diff --git a/rtl/pcr_apb.sv b/rtl/pcr_apb.sv
index 5c98508..1aeb62b 100644
--- a/rtl/pcr_apb.sv
+++ b/rtl/pcr_apb.sv
@@ -124,8 +124,8 @@ module pcr_apb
     is_core_rw = 1'b0;
     case (word)
       6'd0, 6'd1: is_local = 1'b1;
-      6'd4, 6'd8: is_core_rw = 1'b1;
-      6'd5, 6'd9, 6'd10, 6'd11, 6'd12: is_core_ro = 1'b1;
+      6'd4, 6'd8, 6'd13: is_core_rw = 1'b1;
+      6'd5, 6'd9, 6'd10, 6'd11, 6'd12, 6'd48: is_core_ro = 1'b1;
       default: begin
         if (word >= 6'd16 && word <= 6'd31) begin
           is_core_rw = 1'b1;
diff --git a/rtl/pcr_clkctl.sv b/rtl/pcr_clkctl.sv
index 39c6f2d..cc2809c 100644
--- a/rtl/pcr_clkctl.sv
+++ b/rtl/pcr_clkctl.sv
@@ -51,7 +51,19 @@ module pcr_clkctl
 
   assign tap_a_fifo_rst_raw_n = core_rst_n & tap_a_rst_n;
   assign tap_b_fifo_rst_raw_n = core_rst_n & tap_b_rst_n;
-  assign apb_core_rst_raw_n = core_rst_n & presetn;
+  // presetn enters through a synchronizer first, so the bridge's core side is reset just after a core edge and a
+  // register write in flight is taken whole or not at all, rather than cut by a reset edge inside the cycle.
+  // Scan mode takes the pin, as the reset synchronizers do, so shifted data never resets the bridge.
+  logic presetn_sync;
+
+  pcr_sync #(.WIDTH(1)) u_sync_presetn (
+    .clk   (core_clk),
+    .rst_n (core_rst_n),
+    .d     (presetn),
+    .q     (presetn_sync)
+  );
+
+  assign apb_core_rst_raw_n = core_rst_n & (scan_mode ? presetn : presetn_sync);
 
   pcr_reset_sync u_reset_sync_core (
     .clk        (core_clk),
diff --git a/rtl/pcr_record.sv b/rtl/pcr_record.sv
index 9ed14dd..23fc9df 100644
--- a/rtl/pcr_record.sv
+++ b/rtl/pcr_record.sv
@@ -9,9 +9,11 @@ module pcr_record
   input  logic [BEARER_W-1:0] match_bearer,
   input  logic [DELAY_W-1:0]  match_delay,
   input  logic [1:0]          match_slice,
+  input  logic [DELAY_W-1:0]  delay_alarm,
 
   output logic                rec_tvalid,
   output logic [63:0]         rec_tdata,
+  output logic                alarm_event,
   output logic                busy
 );
 
@@ -20,6 +22,24 @@ module pcr_record
   logic [DELAY_W-1:0]  delay_q;
   logic [BEARER_W-1:0] bearer_q;
   logic [1:0]          slice_q;
+  logic                alarm_q;
+  logic                delay_over;
+  logic [3:0]          byte_over;
+  logic [3:0]          byte_equal;
+
+  // ALARM COMPARE
+  // Bytes are compared side by side and then joined, because one 32-bit compare maps to a carry chain of about
+  // thirty gates, which leaves too little of the cycle once the routed wires are added.
+  always_comb begin
+    for (int i = 0; i < 4; i++) begin
+      byte_over[i] = match_delay[8*i +: 8] > delay_alarm[8*i +: 8];
+      byte_equal[i] = match_delay[8*i +: 8] == delay_alarm[8*i +: 8];
+    end
+    delay_over = byte_over[3]
+               | (byte_equal[3] & byte_over[2])
+               | (byte_equal[3] & byte_equal[2] & byte_over[1])
+               | (byte_equal[3] & byte_equal[2] & byte_equal[1] & byte_over[0]);
+  end
 
   // The number starts at all ones, so the first record after reset carries 0.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -29,6 +49,7 @@ module pcr_record
       delay_q <= '0;
       bearer_q <= '0;
       slice_q <= 2'd0;
+      alarm_q <= 1'b0;
     end else begin
       tvalid_q <= match_valid;
       if (match_valid) begin
@@ -36,13 +57,15 @@ module pcr_record
         delay_q <= match_delay;
         bearer_q <= match_bearer;
         slice_q <= match_slice;
+        alarm_q <= delay_over;
       end
     end
   end
 
   // OUTPUT BEAT
   assign rec_tvalid = tvalid_q;
-  assign rec_tdata = {sequence_q, 5'd0, slice_q, bearer_q, delay_q};
+  assign rec_tdata = {sequence_q, 4'd0, alarm_q, slice_q, bearer_q, delay_q};
+  assign alarm_event = tvalid_q & alarm_q;
   assign busy = tvalid_q;
 
 endmodule
diff --git a/rtl/pcr_regs.sv b/rtl/pcr_regs.sv
index f04d934..d2c3ead 100644
--- a/rtl/pcr_regs.sv
+++ b/rtl/pcr_regs.sv
@@ -14,6 +14,7 @@ module pcr_regs
   output logic [31:0]         bridge_rdata,
 
   output logic [26:0]         bucket_period,
+  output logic [DELAY_W-1:0]  delay_alarm,
   output logic [BEARERS-1:0]  bearer_enable,
   input  logic [1:0]          ctl_bucket,
   input  logic [SLICES-1:0]   sweep_done,
@@ -36,6 +37,7 @@ module pcr_regs
   input  logic                evt_lookup,
   input  logic                evt_disabled_drop,
   input  logic                evt_record,
+  input  logic                evt_alarm,
   input  logic [SLICES-1:0]   evt_duplicate,
   input  logic [SLICES-1:0]   evt_collision,
   input  logic [SLICES-1:0]   evt_miss,
@@ -54,6 +56,7 @@ module pcr_regs
   localparam logic [5:0] WORD_STATS_DELAY_SUM = 6'd10;
   localparam logic [5:0] WORD_STATS_LOSS_MAX = 6'd11;
   localparam logic [5:0] WORD_STATS_SHIFT = 6'd12;
+  localparam logic [5:0] WORD_DELAY_ALARM = 6'd13;
   localparam logic [5:0] WORD_BEARER_EN = 6'd16;
   localparam logic [5:0] WORD_TAP_A_DROP = 6'd32;
   localparam logic [5:0] WORD_TAP_B_DROP = 6'd33;
@@ -64,6 +67,7 @@ module pcr_regs
   localparam logic [5:0] WORD_PARITY_ERRORS = 6'd38;
   localparam logic [5:0] WORD_RECORDS = 6'd39;
   localparam logic [5:0] WORD_SLICE = 6'd40;
+  localparam logic [5:0] WORD_ALARMS = 6'd48;
 
   // Wait after taking a request, so the drop counter synchronizers have run since the gate opened
   localparam logic [2:0] SETTLE_CYCLES = 3'd4;
@@ -250,6 +254,22 @@ module pcr_regs
 
   assign counters_settled = &counter_settled;
 
+  // ALARM COUNTER
+  // A plain 32-bit counter, so it is settled in every cycle and the read handshake does not wait for it.
+  // Its event is a record that also counts in RECORDS, and record_q keeps the gate open for it.
+  logic        alarm_q;
+  logic [31:0] alarms_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      alarm_q <= 1'b0;
+      alarms_q <= '0;
+    end else begin
+      alarm_q <= evt_alarm;
+      alarms_q <= alarms_q + 32'(alarm_q);
+    end
+  end
+
   // BRIDGE HANDSHAKE
   // This state returns to idle on presetn alone. A command already taken by the stats pipeline still completes there.
   state_t      state_q;
@@ -325,11 +345,28 @@ module pcr_regs
   end
 
   assign bridge_ack = ack_q;
-  assign bridge_rdata = rdata_q;
+  // ALARM READ DATA
+  // The two alarm words are held in a register of their own beside rdata_q, so the read multiplexer of the
+  // other words stays as it is in the routed design and the change is made there as a small ECO.
+  logic        alarm_read_q;
+  logic [31:0] alarm_rdata_q;
+
+  always_ff @(posedge clk or negedge bridge_rst_n) begin
+    if (!bridge_rst_n) begin
+      alarm_read_q <= 1'b0;
+      alarm_rdata_q <= '0;
+    end else if (state_q == STATE_EXECUTE && counters_settled) begin
+      alarm_read_q <= (addr_q == WORD_DELAY_ALARM) | (addr_q == WORD_ALARMS);
+      alarm_rdata_q <= (addr_q == WORD_ALARMS) ? alarms_q : delay_alarm_q;
+    end
+  end
+
+  assign bridge_rdata = alarm_read_q ? alarm_rdata_q : rdata_q;
   assign busy = (state_q != STATE_IDLE) | events_pending | ~counters_settled;
 
   // CONFIGURATION REGISTERS
   logic [26:0]                        bucket_period_q;
+  logic [DELAY_W-1:0]                 delay_alarm_q;
   logic [BEARER_WORDS-1:0][31:0]      bearer_enable_q;
   logic [BEARER_W-1:0]                cmd_bearer_q;
   logic [1:0]                         cmd_op_q;
@@ -343,6 +380,7 @@ module pcr_regs
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bucket_period_q <= 27'(BUCKET_PERIOD_RESET);
+      delay_alarm_q <= '1;
       bearer_enable_q <= '0;
       cmd_bearer_q <= '0;
       cmd_op_q <= '0;
@@ -351,6 +389,9 @@ module pcr_regs
       if (addr_q == WORD_BUCKET_PERIOD) begin
         bucket_period_q <= wdata_q[26:0];
       end
+      if (addr_q == WORD_DELAY_ALARM) begin
+        delay_alarm_q <= wdata_q;
+      end
       if (addr_q == WORD_STATS_CMD) begin
         cmd_bearer_q <= wdata_q[8:0];
         cmd_op_q <= wdata_q[13:12];
@@ -363,6 +404,7 @@ module pcr_regs
   end
 
   assign bucket_period = bucket_period_q;
+  assign delay_alarm = delay_alarm_q;
   assign bearer_enable = bearer_enable_q;
 
   assign stats_cmd_valid = (state_q == STATE_STATS_SEND) & stats_cmd_ready;
diff --git a/rtl/pcr_top.sv b/rtl/pcr_top.sv
index 3e6c8b6..c073dfb 100644
--- a/rtl/pcr_top.sv
+++ b/rtl/pcr_top.sv
@@ -385,6 +385,8 @@ module pcr_top
   logic [1:0]          match_slice;
   logic                stats_pipe_busy;
   logic                record_busy;
+  logic [DELAY_W-1:0]  delay_alarm;
+  logic                alarm_event;
 
   pcr_stats u_stats (
     .clk            (core_stats_clk),
@@ -419,8 +421,10 @@ module pcr_top
     .match_bearer (match_bearer),
     .match_delay  (match_delay),
     .match_slice  (match_slice),
+    .delay_alarm  (delay_alarm),
     .rec_tvalid   (rec_tvalid),
     .rec_tdata    (rec_tdata),
+    .alarm_event  (alarm_event),
     .busy         (record_busy)
   );
 
@@ -468,6 +472,7 @@ module pcr_top
     .bridge_ack        (bridge_ack),
     .bridge_rdata      (bridge_rdata),
     .bucket_period     (bucket_period),
+    .delay_alarm       (delay_alarm),
     .bearer_enable     (bearer_enable),
     .ctl_bucket        (ctl_bucket),
     .sweep_done        (sweep_done),
@@ -488,6 +493,7 @@ module pcr_top
     .evt_lookup        (evt_lookup),
     .evt_disabled_drop (evt_disabled_drop),
     .evt_record        (rec_tvalid),
+    .evt_alarm         (alarm_event),
     .evt_duplicate     (evt_duplicate),
     .evt_collision     (evt_collision),
     .evt_miss          (evt_miss),
