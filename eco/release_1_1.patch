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
index f04d934..76bff08 100644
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
@@ -250,6 +254,31 @@ module pcr_regs
 
   assign counters_settled = &counter_settled;
 
+  // ALARM COUNTER
+  // Both halves count at the same edge, so the count is whole in every cycle and the read handshake does not wait
+  // for it. alarms_low_full_q always equals the AND of the lower half, loaded from the lower half's next value,
+  // because synthesis otherwise draws that AND out of the lower adder's carry chain and the upper half ripples on
+  // behind it through all 32 bits.
+  logic        alarm_q;
+  logic [31:0] alarms_q;
+  logic [15:0] alarms_low_next;
+  logic        alarms_low_full_q;
+
+  assign alarms_low_next = alarms_q[15:0] + 16'(alarm_q);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      alarm_q <= 1'b0;
+      alarms_q <= '0;
+      alarms_low_full_q <= 1'b0;
+    end else begin
+      alarm_q <= evt_alarm;
+      alarms_q[15:0] <= alarms_low_next;
+      alarms_q[31:16] <= alarms_q[31:16] + 16'(alarm_q & alarms_low_full_q);
+      alarms_low_full_q <= &alarms_low_next;
+    end
+  end
+
   // BRIDGE HANDSHAKE
   // This state returns to idle on presetn alone. A command already taken by the stats pipeline still completes there.
   state_t      state_q;
@@ -325,11 +354,28 @@ module pcr_regs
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
@@ -343,6 +389,7 @@ module pcr_regs
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bucket_period_q <= 27'(BUCKET_PERIOD_RESET);
+      delay_alarm_q <= '1;
       bearer_enable_q <= '0;
       cmd_bearer_q <= '0;
       cmd_op_q <= '0;
@@ -351,6 +398,9 @@ module pcr_regs
       if (addr_q == WORD_BUCKET_PERIOD) begin
         bucket_period_q <= wdata_q[26:0];
       end
+      if (addr_q == WORD_DELAY_ALARM) begin
+        delay_alarm_q <= wdata_q;
+      end
       if (addr_q == WORD_STATS_CMD) begin
         cmd_bearer_q <= wdata_q[8:0];
         cmd_op_q <= wdata_q[13:12];
@@ -363,6 +413,7 @@ module pcr_regs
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
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 2de8519..e1fc00b 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -26,6 +26,7 @@ F_END = 0xFF
 # RECORD FLAGS
 R_OPTIONAL = 0x01
 R_LATENCY = 0x02
+R_ALARM_EITHER = 0x04  # left near a threshold write: bit 44 old threshold, bit 43 new, [47:45] write number
 R_END = 0xFF
 
 # CHECK KINDS
@@ -46,6 +47,7 @@ K_INIT_DONE = 0x10
 K_HOOK = 0x11
 K_SWEEP = 0x12
 K_FAULT = 0x13
+K_ALARMS = 0x14
 K_END = 0xFF
 K_DONE = 0xFE
 
@@ -54,6 +56,8 @@ HOOK_IDLE = 1
 HOOK_LATENCY = 2
 HOOK_CORE_RESET = 3
 HOOK_PCLK_RESET = 4
+HOOK_ALARM_RESET = 5
+HOOK_PCLK_PULSE = 6
 
 # Sweep walks in an idle chip. A walk to the last rows needs about 512 bank cycles, and the limit in core
 # cycles adds half of that again for the pipeline, the result slots and the polling.
@@ -195,6 +199,7 @@ class Case:
         self.params = [0, 0, 0, 0, 0]  # [1] watchdog in us, [3] and [4] steady load window
         self.row_free = {}
         self.totals = {}
+        self.alarm_writes = 0
         self.period = period or m.BUCKET_PERIOD_RESET
         self.disabled = set(disabled)
         if setup:
@@ -312,6 +317,7 @@ class Case:
             record = self.model.lookup(header.start, data, header.length, header.time)
             if record is not None:
                 record["cycles"] = header.cycles
+                record["write"] = self.alarm_writes
                 self.records.append((header.record_flags, record))
 
     def phase_now(self, t, items):
@@ -344,7 +350,15 @@ class Case:
                 elif address == m.STATS_CMD and not error:
                     op_code = (value >> 12) & 3
                     self.model.stats_command(op_code, value & 0x1FF, (value >> 16) & 0xF)
+                elif address == m.DELAY_ALARM:
+                    self.alarm_writes += 1
+                    if not error:
+                        self.model.set_delay_alarm(t, value)
                 self.check(K_WRITE, address, value, 0, error)
+            elif op == "alarm_write":
+                self.check(K_WRITE, m.DELAY_ALARM, item[1], 0, 0)
+            elif op == "alarms":
+                self.check(K_ALARMS, m.ALARMS, *self.model.alarms_range())
             elif op == "stats":
                 _, bearer, op_code = item
                 words = self.model.stats_command(op_code, bearer)
@@ -395,6 +409,26 @@ class Case:
                 raise ValueError(op)
         self.check(K_END)
 
+    def phases_end(self):
+        """Estimated end of the phases so far, each starting when the one before it has ended."""
+        end = 0.0
+        for t, _, kind, payload in sorted(self.events, key=lambda e: (e[0], e[1])):
+            if kind == "phase":
+                end = max(end, t) + phase_cost(payload[0])
+        return end
+
+    def alarm_write(self, t, value):
+        """A threshold write at t in running traffic.
+
+        The model takes the write before every lookup whose record can leave during the access, so
+        those records carry both thresholds."""
+        def early(_):
+            self.alarm_writes += 1
+            self.model.set_delay_alarm(t, value)
+
+        self.event(t - self.model.latency_ns - 1, "model", early)
+        self.phase(t, [("alarm_write", value)], busy=True)
+
     def counters(self):
         items = [("read", a) for a in (m.INSERTS, m.LOOKUPS, m.DISABLED_DROP, m.LOOKUP_MISS,
                                         m.PARITY_ERRORS, m.RECORDS, m.TAP_A_DROP, m.TAP_B_DROP)]
@@ -410,8 +444,14 @@ class Case:
             self.write_file(suffix, lines)
         lines = []
         for flags, record in self.records:
+            old, new = record["alarm"]
+            if old != new:
+                flags |= R_ALARM_EITHER
+                alarm = ((record["write"] & 7) << 45) | (old << 44) | (new << 43)
+            else:
+                alarm = new << 43
             lines.append(format((flags << 56) | (record.get("cycles", 0) << 50) | (record["slice"] << 48)
-                                | (record["bearer"] << 32) | record["delay"], "016x"))
+                                | alarm | (record["bearer"] << 32) | record["delay"], "016x"))
         lines.append(format(R_END << 56, "016x"))
         self.write_file("records", lines)
         lines = [format((kind << 120) | (address << 96) | ((v0 & m.MASK32) << 64)
@@ -516,8 +556,9 @@ def add_stats(total, stats):
 ACCESS_NS = 230
 COSTS = {"read": 1, "write": 1, "base": 1, "delta": 1, "range": 1, "sum": 2, "stats": 4, "accumulate": 4,
          "total": 4, "optional": 4, "loss_plus": 5, "records": 4, "init_done": 20, "model": 0, "sweep": 40,
-         "fault": 0}
-HOOK_NS = {HOOK_LATENCY: 0, HOOK_CORE_RESET: 4000, HOOK_PCLK_RESET: 3000}
+         "fault": 0, "alarm_write": 1, "alarms": 1}
+HOOK_NS = {HOOK_LATENCY: 0, HOOK_CORE_RESET: 4000, HOOK_PCLK_RESET: 3000, HOOK_ALARM_RESET: 4000,
+           HOOK_PCLK_PULSE: 200}
 
 
 def phase_cost(items):
@@ -1204,9 +1245,9 @@ def same_row():
     return case
 
 
-def apb():
+def apb(alarm=False):
     disabled = 511
-    case = Case("apb", 12, setup=False, disabled=[disabled], first_header=44000)
+    case = Case("apb_alarm" if alarm else "apb", 12, setup=False, disabled=[disabled], first_header=44000)
 
     # reset values before any write
     reset_values = [("read", m.ID, m.ID_VALUE), ("read", m.STATUS, 0),
@@ -1215,6 +1256,8 @@ def apb():
                     ("read", m.STATS_DELAY_SUM, 0), ("read", m.STATS_LOSS_MAX, 0), ("read", m.STATS_SHIFT, 0)]
     reset_values += [("read", m.BEARER_EN + 4 * w, 0) for w in range(16)]
     reset_values += case.counters()
+    if alarm:
+        reset_values += [("read", m.DELAY_ALARM, m.DELAY_ALARM_RESET), ("alarms",)]
     case.phase(0, reset_values, busy=True)
 
     # access rights
@@ -1223,13 +1266,20 @@ def apb():
                  m.STATS_SHIFT, m.TAP_A_DROP, m.TAP_B_DROP, m.INSERTS, m.LOOKUPS, m.DISABLED_DROP,
                  m.LOOKUP_MISS, m.PARITY_ERRORS, m.RECORDS]
     read_only += [m.SLICE_DUP + 8 * s for s in range(4)] + [m.SLICE_COLLISION + 8 * s for s in range(4)]
+    if alarm:
+        read_only.append(m.ALARMS)
     for address in read_only:
         rights.append(("write", address, 0x5A5A5A5A, 1))
     rights += [("read", m.ID, m.ID_VALUE), ("read", m.STATS_SHIFT, 0), ("read", m.INSERTS, 0),
                ("read", m.SLICE_COLLISION + 24, 0)]
     unmapped = [0x008, 0x00C, 0x018, 0x01C, 0x034, 0x038, 0x03C, 0x0C0, 0x0FC, 0x100, 0x800, 0xFFFC]
     for address in unmapped:
-        rights += [("read", address, 0, 0, 1), ("write", address, 0xFFFFFFFF, 1)]
+        if alarm and address == m.DELAY_ALARM:
+            rights += [("read", address, m.DELAY_ALARM_RESET), ("write", address, 0xFFFFFFFF, 0)]
+        elif alarm and address == m.ALARMS:
+            rights += [("read", address, 0), ("write", address, 0xFFFFFFFF, 1)]
+        else:
+            rights += [("read", address, 0, 0, 1), ("write", address, 0xFFFFFFFF, 1)]
     rights += [("write", 0x011, 5000, 1), ("read", 0x011, 0, 0, 1), ("write", 0x042, 0xFFFFFFFF, 1),
                ("read", 0x08A, 0, 0, 1), ("read", 0x001, 0, 0, 1),
                ("read", m.BUCKET_PERIOD, m.BUCKET_PERIOD_RESET), ("read", m.BEARER_EN, 0),
@@ -1255,12 +1305,122 @@ def apb():
         case.phase(start, items, busy=True)
 
     end = first + count * HEADER_NS + 3000
-    case.phase(end, [("records", 5000)] + [("total", b) for b in bearers] + case.counters(), busy=True)
+    items = [("records", 5000)] + [("total", b) for b in bearers] + case.counters()
+    case.phase(end, items, busy=True)
+    if alarm:
+        delay_alarm(case, case.phases_end() + 5000, disabled)
     return case
 
 
+def delay_alarm(case, t, disabled):
+    """Delay alarm steps from t on, after the steps of the apb run."""
+    bearers = iter(range(200, 500))
+
+    def pair(t, delay, slice_=None):
+        packet = case.fresh(t, t + 1000, slice_)
+        time = case.tuser_time(t)
+        bearer = next(bearers)
+        case.send(0, t, packet, bearer, time=time)
+        case.send(1, t + 1000, packet, bearer, time=(time + delay) & ((1 << 48) - 1))
+        return t + 1500
+
+    # read back
+    items = []
+    for value in (0x00000000, 0xFFFFFFFE, 0x5A5AA5A5, 0xA5A55A5A, 0x80000000, 0x7FFFFFFF, 0x00000001,
+                  m.DELAY_ALARM_RESET):
+        items += [("write", m.DELAY_ALARM, value, 0), ("read", m.DELAY_ALARM, value)]
+    items += [("write", m.ALARMS, 0x00000001, 1), ("alarms",), ("read", m.ALARMS, 0)]
+    case.phase(t, items)
+    t += phase_cost(items) + 2000
+
+    # Large delays at the reset threshold, which no delay exceeds. Each slice sees them.
+    for k, delay in enumerate((0xFFFFFFFF, 0xFFFFFFFE, 0x80000000, 0x7FFFFFFF, 0x80000001, 0xFFFF0000,
+                               0x00010000, 0x00000000)):
+        t = pair(t, delay, k % 4)
+    items = [("records", 5000), ("alarms",), ("read", m.DELAY_ALARM, m.DELAY_ALARM_RESET)]
+    case.phase(t + 1000, items)
+    t += 1000 + phase_cost(items) + 2000
+
+    # One below, at and one above each threshold in every slice, with the last record of each group left
+    # on rec_tdata while the next threshold is written. Its bit 43 must not follow the new threshold.
+    groups = [
+        (0x00012345, [0x00012344, 0x00012345, 0x00012346] * 4
+         + [0x80000000, 0x00000000, 0xFFFFFFFF, 0x00012346]),
+        (0x80000010, [0x8000000F, 0x80000010, 0x80000011] * 4 + [0xFFFFFFFF, 0x00000020]),
+        (0x00000000, [0x00000000, 0x00000001] * 4 + [0x00000000, 0x00000001]),
+        (0xFFFFFFFE, [0xFFFFFFFD, 0xFFFFFFFE, 0xFFFFFFFF] * 4),
+    ]
+    for threshold, delays in groups:
+        items = [("write", m.DELAY_ALARM, threshold, 0), ("read", m.DELAY_ALARM, threshold)]
+        case.phase(t, items)
+        t += phase_cost(items) + 2000
+        for k, delay in enumerate(delays):
+            t = pair(t, delay, k % 4)
+        items = [("records", 5000), ("alarms",)]
+        case.phase(t + 1000, items)
+        t += 1000 + phase_cost(items) + 2000
+
+    # Threshold writes in running traffic. Every delay lies between the two thresholds, so each record
+    # shows which one it met. One-beat lookups every two core cycles from well before each access to well
+    # after it leave several records inside the access, and some in the few cycles after the write.
+    low, high = 1500, 6000
+    items = [("write", m.DELAY_ALARM, low, 0)]
+    case.phase(t, items)
+    t += phase_cost(items) + 2000
+    spacing = 2 * m.CORE_PERIOD_NS
+    writes = [t + 4500 + 6000 * j for j in range(8)]
+    for j, at in enumerate(writes):
+        k = 0
+        while k * spacing < 2400:
+            tb = at - 1200 + k * spacing
+            packet = case.fresh(tb - 3000, tb, short=True)
+            bearer = 100 + k % 64
+            case.send(0, tb - 3000, packet, bearer)
+            case.send(1, tb, packet, bearer)
+            k += 1
+        case.alarm_write(at, high if j % 2 == 0 else low)
+    end = writes[-1] + 1200
+    t = end + 3000 + 2000
+    items = [("records", 5000), ("alarms",), ("read", m.DELAY_ALARM, low), ("alarms",),
+             ("hook", HOOK_PCLK_PULSE), ("read", m.DELAY_ALARM, low), ("alarms",)]
+    case.phase(t, items)
+    t += phase_cost(items) + 2000
+
+    # Core reset in running traffic. Flagged records lead up to it, inserts of a disabled bearer run across
+    # it and lookups that miss run into it.
+    items = [("write", m.DELAY_ALARM, high, 0)]
+    case.phase(t, items)
+    t += phase_cost(items) + 2000
+    for k in range(12):
+        t = pair(t, high + 1 + 977 * k, k % 4)
+    reset_at = round(t + 2000)
+    width = 1000
+    release = reset_at + width
+    junk = t - 3000
+    while junk < release + 3000:
+        case.send(0, junk, case.fresh(junk, case.hold_until(junk)), disabled, in_model=False)
+        if junk + HEADER_NS + 9 * TAP_NS < release:
+            case.send(1, junk + HEADER_NS, case.fresh(junk, junk + 1), disabled, in_model=False)
+        junk += 2 * HEADER_NS
+    case.phase(reset_at - 1000, [("hook", HOOK_ALARM_RESET, reset_at, width)], busy=True)
+    case.event(release, "model", lambda _: case.model.core_reset(release))
+    t = release + 4000
+    case.setup(t, busy=True)
+    t += 12000
+
+    # after the reset: the reset threshold again, then a written one
+    for k, delay in enumerate((0xFFFFFFFF, 0x80000000, 0x00000100, 0x00000101)):
+        t = pair(t, delay, k % 4)
+    items = [("records", 5000), ("alarms",), ("write", m.DELAY_ALARM, 0x100, 0)]
+    case.phase(t + 1000, items)
+    t += 1000 + phase_cost(items) + 2000
+    for k, delay in enumerate((0x000000FF, 0x00000100, 0x00000101, 0x80000000)):
+        t = pair(t, delay, k % 4)
+    case.phase(t + 1000, [("records", 5000), ("alarms",), ("read", m.RECORDS), ("read", m.DELAY_ALARM, 0x100)])
+
+
 RUNS = [workload, latency, reset_core, reset_taps, reset_pclk, credits, duplicates, window, saturation,
-        signature, same_row, apb]
+        signature, same_row, apb, lambda: apb(alarm=True)]
 
 
 def main():
diff --git a/model/pcr_model.py b/model/pcr_model.py
index 1a0186f..a1f32b1 100644
--- a/model/pcr_model.py
+++ b/model/pcr_model.py
@@ -22,6 +22,7 @@ STATS_MATCHED = 0x024
 STATS_DELAY_SUM = 0x028
 STATS_LOSS_MAX = 0x02C
 STATS_SHIFT = 0x030
+DELAY_ALARM = 0x034
 BEARER_EN = 0x040
 TAP_A_DROP = 0x080
 TAP_B_DROP = 0x084
@@ -33,7 +34,9 @@ PARITY_ERRORS = 0x098
 RECORDS = 0x09C
 SLICE_DUP = 0x0A0
 SLICE_COLLISION = 0x0A4
+ALARMS = 0x0C0
 ID_VALUE = 0x50435201
+DELAY_ALARM_RESET = MASK32
 
 OP_SNAPSHOT = 0
 OP_SNAPSHOT_CLEAR = 1
@@ -171,9 +174,10 @@ class Correlator:
     keep clear of such cases.
     """
 
-    def __init__(self, latency_ns=1200.0, skew_ns=500.0):
+    def __init__(self, latency_ns=1200.0, skew_ns=500.0, write_ns=1500.0):
         self.latency_ns = latency_ns
         self.skew_ns = skew_ns
+        self.write_ns = write_ns
         self.tap_drops = [0, 0]
         self.core_reset(0.0)
 
@@ -188,8 +192,11 @@ class Correlator:
         self.records = []
         self.counters = {
             INSERTS: 0, LOOKUPS: 0, DISABLED_DROP: 0, LOOKUP_MISS: 0,
-            PARITY_ERRORS: 0, RECORDS: 0,
+            PARITY_ERRORS: 0, RECORDS: 0, ALARMS: 0,
         }
+        self.delay_alarm = DELAY_ALARM_RESET
+        self.alarm_change = None
+        self.alarms_open = 0
         for s in range(SLICES):
             self.counters[SLICE_DUP + 8 * s] = 0
             self.counters[SLICE_COLLISION + 8 * s] = 0
@@ -204,6 +211,27 @@ class Correlator:
         self.period = period
         return True
 
+    def set_delay_alarm(self, at_ns, value):
+        """A threshold write whose access starts at at_ns and ends within write_ns."""
+        self.alarm_change = (at_ns, at_ns + self.write_ns, self.delay_alarm, value & MASK32)
+        self.delay_alarm = value & MASK32
+
+    def threshold_for(self, t_ns):
+        """Old and new threshold for a record of a header that starts at t_ns, equal where only one applies."""
+        if self.alarm_change is None:
+            return self.delay_alarm, self.delay_alarm
+        start, end, old, new = self.alarm_change
+        if t_ns + self.latency_ns < start:
+            return old, old
+        if t_ns > end:
+            return new, new
+        return old, new
+
+    def alarms_range(self):
+        """Lowest and highest possible ALARMS count."""
+        count = self.counters[ALARMS]
+        return count & MASK32, (count + self.alarms_open) & MASK32
+
     def enable_bearers(self, bearers, enable=True):
         for b in bearers:
             self.enables[b] = enable
@@ -217,6 +245,8 @@ class Correlator:
             return self.shift
         if address == BUCKET_PERIOD:
             return self.period
+        if address == DELAY_ALARM:
+            return self.delay_alarm
         if BEARER_EN <= address < BEARER_EN + 64:
             word = (address - BEARER_EN) // 4
             return sum(1 << i for i in range(32) if self.enables[32 * word + i])
@@ -326,8 +356,14 @@ class Correlator:
         delay = (time - entry.time) & MASK32
         self.stats[entry.bearer].match(delay, self.shift)
         self.counters[RECORDS] += 1
+        old, new = self.threshold_for(t_ns)
+        alarm = (delay > old, delay > new)
+        if alarm[0] and alarm[1]:
+            self.counters[ALARMS] += 1
+        elif alarm[0] != alarm[1]:
+            self.alarms_open += 1
         record = {"slice": slice_, "bearer": entry.bearer, "delay": delay,
-                  "sequence": self.sequence}
+                  "sequence": self.sequence, "alarm": alarm}
         self.sequence = (self.sequence + 1) & MASK16
         self.records.append(record)
         return record
diff --git a/model/test_model.py b/model/test_model.py
index 09c2f34..eead5b2 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -203,3 +203,68 @@ def test_gate_windows_of_a_hit_and_a_bucket_advance():
     assert advance == 2074
     gate.bucket(advance)
     assert [gate.record_cycles(advance + k) for k in (-1, 0, 8, 9)] == [10, 9, 9, 10]
+
+
+def test_alarm_only_above_the_threshold():
+    model = chip()
+    model.set_delay_alarm(0, 5000)
+    data = [packet(0x100 + k) for k in range(3)]
+    for k, d in enumerate(data):
+        model.insert(1000 + 100 * k, d, len(d), 0, 1)
+    flags = [model.lookup(9000 + 100 * k, d, len(d), delay)["alarm"]
+             for k, (d, delay) in enumerate(zip(data, (4999, 5000, 5001)))]
+    assert flags == [(False, False), (False, False), (True, True)]
+    assert model.register(m.ALARMS) == 1
+    assert model.alarms_range() == (1, 1)
+
+
+def test_reset_threshold_never_flags():
+    model = chip()
+    assert model.register(m.DELAY_ALARM) == 0xFFFFFFFF
+    delays = (0xFFFFFFFF, 0xFFFFFFFE, 0x80000000, 0x7FFFFFFF)
+    data = [packet(0x200 + k) for k in range(len(delays))]
+    for k, d in enumerate(data):
+        model.insert(1000 + 100 * k, d, len(d), 0x10, 1)
+    for k, (d, delay) in enumerate(zip(data, delays)):
+        record = model.lookup(5000 + 100 * k, d, len(d), 0x10 + delay)
+        assert record["delay"] == delay and record["alarm"] == (False, False)
+    assert model.register(m.ALARMS) == 0
+
+
+def test_alarm_compare_is_unsigned():
+    model = chip()
+    model.set_delay_alarm(0, 0x80000010)
+    delays = (0x20, 0x80000010, 0x80000011)
+    data = [packet(0x300 + k) for k in range(len(delays))]
+    for k, d in enumerate(data):
+        model.insert(1000 + 100 * k, d, len(d), 0, 1)
+    for k, (d, delay) in enumerate(zip(data, delays)):
+        model.lookup(5000 + 100 * k, d, len(d), delay)
+    assert [r["alarm"][0] for r in model.records] == [False, False, True]
+
+
+def test_threshold_write_against_records():
+    model = chip()
+    model.set_delay_alarm(0, 1000)
+    data = [packet(0x400 + k) for k in range(4)]
+    for k, d in enumerate(data):
+        model.insert(1000 + 10 * k, d, len(d), 0, 1)
+    model.set_delay_alarm(20000, 9000)
+    assert model.register(m.DELAY_ALARM) == 9000
+    starts = (20000 - model.latency_ns - 1, 20000 - 100, 20000 + model.write_ns, 20000 + model.write_ns + 1)
+    flags = [model.lookup(t, d, len(d), 5000)["alarm"] for t, d in zip(starts, data)]
+    assert flags == [(True, True), (True, False), (True, False), (False, False)]
+    assert model.alarms_range() == (1, 3)
+
+
+def test_core_reset_restores_threshold_and_clears_alarms():
+    model = chip()
+    model.set_delay_alarm(0, 10)
+    data = packet()
+    model.insert(1000, data, len(data), 0, 1)
+    model.lookup(2000, data, len(data), 11)
+    assert model.register(m.ALARMS) == 1
+    model.core_reset(5000)
+    assert model.register(m.DELAY_ALARM) == 0xFFFFFFFF
+    assert model.register(m.ALARMS) == 0
+    assert model.alarms_range() == (0, 0)
diff --git a/tb/pcr_tb.sv b/tb/pcr_tb.sv
index 399b7bc..b15799e 100644
--- a/tb/pcr_tb.sv
+++ b/tb/pcr_tb.sv
@@ -31,6 +31,7 @@ module pcr_tb;
   // RECORD FLAGS
   localparam logic [7:0] R_OPTIONAL = 8'h01;
   localparam logic [7:0] R_LATENCY = 8'h02;
+  localparam logic [7:0] R_ALARM_EITHER = 8'h04;
   localparam logic [7:0] R_END = 8'hFF;
 
   // CHECK KINDS
@@ -51,6 +52,7 @@ module pcr_tb;
   localparam logic [7:0] K_HOOK = 8'h11;
   localparam logic [7:0] K_SWEEP = 8'h12;
   localparam logic [7:0] K_FAULT = 8'h13;
+  localparam logic [7:0] K_ALARMS = 8'h14;
   localparam logic [7:0] K_END = 8'hFF;
   localparam logic [7:0] K_DONE = 8'hFE;
 
@@ -64,7 +66,9 @@ module pcr_tb;
   localparam logic [15:0] A_STATS_DELAY_SUM = 16'h028;
   localparam logic [15:0] A_STATS_LOSS_MAX = 16'h02C;
   localparam logic [15:0] A_STATS_SHIFT = 16'h030;
+  localparam logic [15:0] A_DELAY_ALARM = 16'h034;
   localparam logic [15:0] A_INSERTS = 16'h088;
+  localparam logic [15:0] A_ALARMS = 16'h0C0;
   localparam logic [31:0] ID_VALUE = 32'h5043_5201;
   localparam logic [31:0] PERIOD_RESET = 32'd120000;
 
@@ -151,8 +155,9 @@ module pcr_tb;
   // [651:644] tkeep of the last beat, [643:612] start in ns after the reset release (with F_AT_EDGE the
   // core edge number after which beat 0 is written into the FIFO), [611:588] repeat spacing in ps,
   // [587:576] repeats less one, [568:512] tuser, [511:0] header bytes with byte 0 lowest.
-  // Record line: [63:56] flags, [55:50] exact latency in core cycles or 0, [49:48] slice, [40:32] bearer,
-  // [31:0] delay.
+  // Record line: [63:56] flags, [55:50] exact latency in core cycles or 0, [49:48] slice, [43] alarm,
+  // [40:32] bearer, [31:0] delay. With R_ALARM_EITHER, [47:45] numbers the DELAY_ALARM write that the record
+  // meets, modulo 8, and [44] and [43] are its alarm under the old and the new threshold.
   // Check line: [127:120] kind, [111:96] address or bearer (with the command op in [13:12]), then three
   // 32-bit values.
   string test_name = "";
@@ -189,6 +194,16 @@ module pcr_tb;
   logic [31:0] total_sum [512];
   logic [31:0] total_loss [512];
   logic [31:0] total_max [512];
+  logic [31:0] alarms_seen = '0;  // records with bit 43 since the last core reset
+  int alarm_writes = 0;  // DELAY_ALARM writes started
+  logic alarm_active = 1'b0;
+  logic alarm_switched = 1'b0;
+  realtime alarm_start_at = 0.0;
+  realtime alarm_ready_at = 0.0;
+  int alarm_before [8] = '{default: 0};
+  int alarm_during_old [8] = '{default: 0};
+  int alarm_during_new [8] = '{default: 0};
+  int alarm_after [8] = '{default: 0};
 
   task automatic fail(input string message);
     errors++;
@@ -401,7 +416,8 @@ module pcr_tb;
     if (record[63:48] !== expected_sequence)
       fail($sformatf("record sequence %0d, expected %0d", record[63:48], expected_sequence));
     expected_sequence = record[63:48] + 16'd1;
-    if (record[47:43] !== 5'b0) fail($sformatf("record reserved bits set: %016h", record));
+    if (record[47:44] !== 4'b0) fail($sformatf("record reserved bits set: %016h", record));
+    if (record[43] === 1'b1) alarms_seen++;
     slice_index = int'(record[42:41]);
     matched = 1'b0;
     while (slice_head[slice_index] < slice_tail[slice_index]) begin
@@ -409,6 +425,7 @@ module pcr_tb;
       slice_head[slice_index]++;
       if (expected[40:0] == record[40:0]) begin
         matched = 1'b1;
+        check_alarm(expected, record);
         if (expected[56]) begin
           seen_optional[record[40:32]] = 1'b1;
           seen_delay[record[40:32]] = record[31:0];
@@ -442,6 +459,62 @@ module pcr_tb;
     if (!matched) fail($sformatf("unexpected record %016h", record));
   endtask
 
+  // THRESHOLD WRITES AGAINST RECORDS
+  // A record near a DELAY_ALARM write is judged by when it was loaded, one core edge before the monitor
+  // sees it. Loaded before the access started it meets the old threshold, after apb_pready the new one,
+  // and in between the threshold changes once, so no record meets the old value after one met the new.
+  task automatic check_alarm(input logic [63:0] expected, input logic [63:0] record);
+    realtime loaded_at;
+    int number;
+    string where;
+    if (!expected[58]) begin  // R_ALARM_EITHER
+      if (record[43] !== expected[43])
+        fail($sformatf("slice %0d bearer %0d delay %08h: alarm %0b, expected %0b", record[42:41], record[40:32],
+                       record[31:0], record[43], expected[43]));
+      return;
+    end
+    loaded_at = $realtime - core_period_ns;
+    number = int'(expected[47:45]);
+    where = $sformatf("slice %0d bearer %0d delay %08h alarm %0b", record[42:41], record[40:32], record[31:0],
+                      record[43]);
+    if (alarm_writes % 8 != number || loaded_at < alarm_start_at) begin
+      alarm_before[number]++;
+      if (record[43] !== expected[44])
+        fail($sformatf("%s left before DELAY_ALARM write %0d started, expected the old threshold's %0b", where,
+                       number, expected[44]));
+    end else if (alarm_ready_at > alarm_start_at && loaded_at > alarm_ready_at) begin
+      alarm_after[number]++;
+      if (record[43] !== expected[43])
+        fail($sformatf("%s left after apb_pready of DELAY_ALARM write %0d, expected the new threshold's %0b",
+                       where, number, expected[43]));
+    end else if (record[43] === expected[43]) begin
+      alarm_during_new[number]++;
+      alarm_switched = 1'b1;
+    end else begin
+      alarm_during_old[number]++;
+      if (alarm_switched)
+        fail($sformatf("%s during DELAY_ALARM write %0d met the old threshold after a record met the new one",
+                       where, number));
+      if (record[43] !== expected[44]) fail($sformatf("%s during DELAY_ALARM write %0d is unknown", where, number));
+    end
+  endtask
+
+  task automatic alarm_summary();
+    int during;
+    for (int number = 0; number < 8; number++) begin
+      during = alarm_during_old[number] + alarm_during_new[number];
+      if (alarm_before[number] + during + alarm_after[number] > 0) begin
+        $display("DELAY_ALARM write %0d (modulo 8): %0d records before, %0d during (%0d old then %0d new), %0d after",
+                 number, alarm_before[number], during, alarm_during_old[number], alarm_during_new[number],
+                 alarm_after[number]);
+        if (alarm_before[number] == 0 || during == 0 || alarm_after[number] == 0)
+          fail($sformatf("DELAY_ALARM write %0d (modulo 8) lacks records before, during or after it", number));
+      end
+    end
+  endtask
+
+  always @(posedge apb_pready) if (alarm_active) alarm_ready_at = $realtime;
+
   // Between records rec_tdata holds the last beat, and the reset value after a core reset.
   always @(posedge core_clk) begin
     if (monitor_armed) begin
@@ -459,7 +532,10 @@ module pcr_tb;
     end
   end
 
-  always @(negedge core_rst_n) record_held = RECORD_AT_RESET;
+  always @(negedge core_rst_n) begin
+    record_held = RECORD_AT_RESET;
+    alarms_seen = '0;
+  end
 
   // APB OUTPUT MONITOR
   // Sampled mid-cycle. Outside the cycle that completes an access apb_prdata holds the data of the last
@@ -501,6 +577,13 @@ module pcr_tb;
     apb_pwrite = write;
     apb_paddr = address;
     apb_pwdata = data;
+    if (write && address == A_DELAY_ALARM) begin
+      alarm_writes++;
+      alarm_start_at = $realtime;
+      alarm_ready_at = 0.0;
+      alarm_switched = 1'b0;
+      alarm_active = 1'b1;
+    end
     apb_edge();
     apb_penable = 1'b1;
     cycles = 0;
@@ -523,6 +606,7 @@ module pcr_tb;
         break;
       end
     end
+    alarm_active = 1'b0;
     #(APB_INPUT_DELAY);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -782,6 +866,30 @@ module pcr_tb;
     end
   endtask
 
+  // The reset falls between accesses while tap headers flow. Core registers answer again once STATUS[0]
+  // reads 0, and the first core access after that reads the threshold.
+  task automatic hook_alarm_reset(input logic [31:0] reset_at, input logic [31:0] width);
+    wait_until(real'(reset_at));
+    core_rst_n = 1'b0;
+    expected_sequence = 16'h0;
+    wait_status(1'b1);
+    read_expect(A_DELAY_ALARM, 32'h0, 32'h0, 1'b1);
+    read_expect(A_ALARMS, 32'h0, 32'h0, 1'b1);
+    wait_until(real'(reset_at + width));
+    core_rst_n = 1'b1;
+    wait_status(1'b0);
+    read_expect(A_DELAY_ALARM, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 1'b0);
+    read_expect(A_ALARMS, 32'h0, 32'hFFFF_FFFF, 1'b0);
+  endtask
+
+  // presetn alone, between accesses
+  task automatic hook_pclk_pulse();
+    apb_edge();
+    presetn = 1'b0;
+    repeat (3) apb_edge();
+    presetn = 1'b1;
+  endtask
+
   // CHECKS
   task automatic run_checks();
     logic [127:0] line;
@@ -862,6 +970,12 @@ module pcr_tb;
                            loss_max[31:16], v1[15:0], other, v0));
         end
         K_RECORDS: wait_records(real'(v0), int'(v1));
+        K_ALARMS: begin
+          read_value(A_ALARMS, data);
+          if (data !== alarms_seen)
+            fail($sformatf("ALARMS %0d, but %0d records were sent with bit 43", data, alarms_seen));
+          if (data < v0 || data > v1) fail($sformatf("ALARMS %0d, expected %0d to %0d", data, v0, v1));
+        end
         K_INIT_DONE: wait_init_done();
         K_SWEEP: sweep_time(v0[1:0], v1, v2[3:0]);
         K_FAULT: flip_row_bit(address[8:0], {v0, v1}, int'(v2[5:0]));
@@ -871,6 +985,8 @@ module pcr_tb;
             16'd2: hook_latency();
             16'd3: hook_core_reset(v0, v1);
             16'd4: hook_pclk_reset(v0);
+            16'd5: hook_alarm_reset(v0, v1);
+            16'd6: hook_pclk_pulse();
             default: fail($sformatf("unknown hook %0d", address));
           endcase
         end
@@ -966,6 +1082,7 @@ module pcr_tb;
       end
     end
     if (!taps_done[0] || !taps_done[1]) fail("checks ended before the taps were done");
+    alarm_summary();
     $display("records %0d, errors %0d", records_seen, errors);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
