diff -ruN a/rtl/rot_ctrl.sv b/rtl/rot_ctrl.sv
--- a/rtl/rot_ctrl.sv	2026-12-25 23:45:20.112046884 +0000
+++ b/rtl/rot_ctrl.sv	2026-12-25 23:45:20.149442187 +0000
@@ -14,10 +14,12 @@
   output logic                   commit_ack,
   output logic                   clk_reset_flag,
   output logic                   cut_flag,
+  output logic                   tlast_flag,
 
   input  logic                   tile_start,
   input  logic                   tile_complete,
   input  logic                   tile_cut,
+  input  logic                   tlast_wrong,
   input  logic                   tile_buffer,
   output logic [1:0]             buffer_free,
 
@@ -85,6 +87,17 @@
     end
   end
 
+  // tlast out of place, kept in the same way
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      tlast_flag <= 1'b0;
+    end else if (tlast_wrong) begin
+      tlast_flag <= 1'b1;
+    end else if (take) begin
+      tlast_flag <= 1'b0;
+    end
+  end
+
   // parameters of the tile in each input buffer, copied from the active set once a commit at the tile start is in
   logic [1:0] params_load;
   param_set_t tile_params [2];
diff -ruN a/rtl/rot_in_pack.sv b/rtl/rot_in_pack.sv
--- a/rtl/rot_in_pack.sv	2026-12-25 23:45:20.106210483 +0000
+++ b/rtl/rot_in_pack.sv	2026-12-25 23:45:20.150051610 +0000
@@ -9,11 +9,13 @@
   input  logic                     s_axis_tvalid,
   output logic                     s_axis_tready,
   input  logic                     s_axis_tuser,
+  input  logic                     s_axis_tlast,
 
   input  logic [1:0]               buffer_free,
   output logic                     tile_start,
   output logic                     tile_complete,
   output logic                     tile_cut,
+  output logic                     tlast_wrong,
   output logic                     tile_buffer,
 
   output logic [1:0]               fill_valid,
@@ -28,6 +30,7 @@
   logic                  accept;
   logic                  beat_valid;
   logic                  beat_tuser;
+  logic                  beat_tlast;
   logic [PIXEL_BITS-1:0] beat_pixel;
 
   assign accept = s_axis_tvalid & s_axis_tready;
@@ -42,6 +45,7 @@
 
   always_ff @(posedge clk) begin
     beat_tuser <= s_axis_tuser;
+    beat_tlast <= s_axis_tlast;
     beat_pixel <= s_axis_tdata;
   end
 
@@ -71,6 +75,11 @@
     end
   end
 
+  // count is the index of a fill beat, and a TUSER beat is index 0
+  logic column_end;
+
+  assign column_end = &count[LOG2_POINTS-1:0];
+
   // tready also counts the beat on the port, so that it falls right after the last beat of a tile
   logic port_done;
   logic filling_next;
@@ -128,6 +137,7 @@
       tile_start <= 1'b0;
       tile_complete <= 1'b0;
       tile_cut <= 1'b0;
+      tlast_wrong <= 1'b0;
       tile_buffer <= 1'b0;
     end else begin
       fill_valid <= '0;
@@ -138,6 +148,7 @@
       tile_start <= beat_start;
       tile_complete <= beat_done;
       tile_cut <= beat_start & filling;
+      tlast_wrong <= beat_valid & (beat_tuser ? beat_tlast : (filling & (beat_tlast ^ column_end)));
       tile_buffer <= target;
     end
   end
diff -ruN a/rtl/rot_ring.sv b/rtl/rot_ring.sv
--- a/rtl/rot_ring.sv	2026-12-25 23:45:20.111188493 +0000
+++ b/rtl/rot_ring.sv	2026-12-25 23:45:20.150397038 +0000
@@ -14,7 +14,8 @@
   output logic        commit_req,
   input  logic        commit_ack,
   input  logic        clk_reset_flag,
-  input  logic        cut_flag
+  input  logic        cut_flag,
+  input  logic        tlast_flag
 );
 
   // ring word fields
@@ -72,6 +73,7 @@
   logic ack_sync;
   logic flag_sync;
   logic cut_sync;
+  logic tlast_sync;
 
   rot_sync #(.WIDTH(1)) u_ack_sync (
     .clk (ring_clk),
@@ -91,6 +93,12 @@
     .q   (cut_sync)
   );
 
+  rot_sync #(.WIDTH(1)) u_tlast_sync (
+    .clk (ring_clk),
+    .d   (tlast_flag),
+    .q   (tlast_sync)
+  );
+
   // register writes
   logic commit_write;
   logic commit_busy;
@@ -183,7 +191,7 @@
       ADDR_TRANS2: read_data = trans_read[1];
       ADDR_TRANS3: read_data = trans_read[2];
       ADDR_MARGIN: read_data = 16'(shadow.margin);
-      ADDR_STATUS: read_data = {12'd0, cut_sync, refused, flag_sync, commit_busy};
+      ADDR_STATUS: read_data = {11'd0, tlast_sync, cut_sync, refused, flag_sync, commit_busy};
       default: read_data = 16'd0;
     endcase
   end
diff -ruN a/rtl/rubicon_rot.sv b/rtl/rubicon_rot.sv
--- a/rtl/rubicon_rot.sv	2026-12-25 23:45:20.111658670 +0000
+++ b/rtl/rubicon_rot.sv	2026-12-25 23:45:20.150770639 +0000
@@ -58,6 +58,7 @@
   logic       commit_ack;
   logic       clk_reset_flag;
   logic       cut_flag;
+  logic       tlast_flag;
 
   rot_ring u_ring (
     .ring_clk       (ring_clk),
@@ -71,7 +72,8 @@
     .commit_req     (commit_req),
     .commit_ack     (commit_ack),
     .clk_reset_flag (clk_reset_flag),
-    .cut_flag       (cut_flag)
+    .cut_flag       (cut_flag),
+    .tlast_flag     (tlast_flag)
   );
 
   // input unit
@@ -79,6 +81,7 @@
   logic                     tile_start;
   logic                     tile_complete;
   logic                     tile_cut;
+  logic                     tlast_wrong;
   logic                     tile_buffer;
   logic [1:0]               fill_valid;
   logic [BUF_ADDR_BITS-1:0] fill_addr;
@@ -92,10 +95,12 @@
     .s_axis_tvalid (s_axis_tvalid),
     .s_axis_tready (s_axis_tready),
     .s_axis_tuser  (s_axis_tuser),
+    .s_axis_tlast  (s_axis_tlast),
     .buffer_free   (buffer_free),
     .tile_start    (tile_start),
     .tile_complete (tile_complete),
     .tile_cut      (tile_cut),
+    .tlast_wrong   (tlast_wrong),
     .tile_buffer   (tile_buffer),
     .fill_valid    (fill_valid),
     .fill_addr     (fill_addr),
@@ -126,9 +131,11 @@
     .commit_ack     (commit_ack),
     .clk_reset_flag (clk_reset_flag),
     .cut_flag       (cut_flag),
+    .tlast_flag     (tlast_flag),
     .tile_start     (tile_start),
     .tile_complete  (tile_complete),
     .tile_cut       (tile_cut),
+    .tlast_wrong    (tlast_wrong),
     .tile_buffer    (tile_buffer),
     .buffer_free    (buffer_free),
     .result_valid   (engine_out_valid),
@@ -430,7 +437,7 @@
   // ignored inputs, and outputs that only the input buffers drive
   logic unused_signals;
 
-  assign unused_signals = ^{s_axis_tdata[15:PIXEL_BITS], s_axis_tlast, scan_in, engine_out_first, engine_busy,
+  assign unused_signals = ^{s_axis_tdata[15:PIXEL_BITS], scan_in, engine_out_first, engine_busy,
                             engine_out_cmd.coef, engine_out_cmd.trans,
                             line_written[3:2], drain_grant[3:2], drain_word_valid[3:2],
                             drain_word[BUF_INT_1], drain_word[BUF_INT_2]};
diff -ruN a/tb/rubicon_rot_tb.sv b/tb/rubicon_rot_tb.sv
--- a/tb/rubicon_rot_tb.sv	2026-12-25 23:45:20.112267082 +0000
+++ b/tb/rubicon_rot_tb.sv	2026-12-25 23:46:48.875595674 +0000
@@ -38,8 +38,15 @@
   localparam logic [15:0] STATUS_CLK_RESET = 16'h0002;
   localparam logic [15:0] STATUS_REFUSED = 16'h0004;
   localparam logic [15:0] STATUS_CUT = 16'h0008;
+  localparam logic [15:0] STATUS_TLAST = 16'h0010;
 
-  // replies registered at these ring_clk edges after the clk edge that changes the tile cut flag are the first
+  // flags of the clk domain that STATUS shows from bit 3 up
+  localparam int FLAG_CUT = 0;
+  localparam int FLAG_TLAST = 1;
+  localparam int FLAGS = 2;
+  localparam int FLAG_LSB = 3;
+
+  // replies registered at these ring_clk edges after the clk edge that changes a flag are the first
   // that may carry the new value and the first that must
   localparam int STATUS_LAG_MIN = 3;
   localparam int STATUS_LAG_MAX = 4;
@@ -263,27 +270,31 @@
   bit commit_in_flight = 1'b0;
   real commit_ready_time = 0.0;
 
-  // tile cut flag, as the ring shows it in STATUS bit 3. A value of -1 is unknown.
+  // flags as the ring shows them in STATUS. A value of -1 is unknown.
   typedef struct {
     int value;
     int first_edge;
     int sure_edge;
   } flag_change_t;
 
-  flag_change_t cut_changes [$];
-  int cut_value = -1;
+  flag_change_t flag_changes [FLAGS][$];
+  int flag_value [FLAGS] = '{-1, -1};
+
+  // lag of each flag's latest known change, from the replies around it, and the range over the measured ones
+  typedef struct {
+    int changes;
+    int base_edge;
+    real lead;
+    int old_value;
+    int new_value;
+    int last_old;
+    int first_new;
+    int measured;
+    int first_low;
+    int first_high;
+  } flag_lag_t;
 
-  // lag of the latest known change, from the replies around it
-  int lag_changes = 0;
-  int lag_base_edge = 0;
-  real lag_lead = 0.0;
-  int lag_old = -1;
-  int lag_new = -1;
-  int lag_last_old = 0;
-  int lag_first_new = 0;
-  int lag_first_low = 0;
-  int lag_first_high = 0;
-  int lag_measured = 0;
+  flag_lag_t lag [FLAGS] = '{'{0, 0, 0.0, -1, -1, 0, 0, 0, 0, 0}, '{0, 0, 0.0, -1, -1, 0, 0, 0, 0, 0}};
 
   // clk side
   int clk_cycle = 0;
@@ -349,61 +360,70 @@
     return RING_PHASE + RING_PERIOD / 2.0 + ring_edges_by(moment) * RING_PERIOD;
   endfunction
 
-  // the flag changes two clk edges after the one that causes it, and the ring reads it through two flip-flops
-  function automatic void cut_change(int value, real moment);
+  // a flag changes two clk edges after the one that causes it, and the ring reads it through two flip-flops
+  function automatic void flag_change(int flag, int value, real moment);
     int base = ring_edges_by(moment);
 
-    if (value == cut_value) return;
-    if (value >= 0 && cut_value >= 0) begin
-      lag_changes++;
-      lag_base_edge = base;
-      lag_lead = ring_edge_after(moment) - moment;
-      lag_old = cut_value;
-      lag_new = value;
-      lag_last_old = -1000;
-      lag_first_new = 1000;
-    end
-    cut_value = value;
-    cut_changes.push_back('{value, base + STATUS_LAG_MIN, base + STATUS_LAG_MAX});
-  endfunction
-
-  // a TUSER beat inside a tile sets the flag, and one that takes a commit otherwise clears it
-  function automatic void track_cut();
-    int value = cut_value;
-
-    if (filling) value = 1;
-    else if (pending_set >= 0 && pending_certain) value = 0;
-    else if (pending_set >= 0 && value != 0) value = -1;
-    cut_change(value, $realtime);
+    if (value == flag_value[flag]) return;
+    if (value >= 0 && flag_value[flag] >= 0) begin
+      lag[flag].changes++;
+      lag[flag].base_edge = base;
+      lag[flag].lead = ring_edge_after(moment) - moment;
+      lag[flag].old_value = flag_value[flag];
+      lag[flag].new_value = value;
+      lag[flag].last_old = -1000;
+      lag[flag].first_new = 1000;
+    end
+    flag_value[flag] = value;
+    flag_changes[flag].push_back('{value, base + STATUS_LAG_MIN, base + STATUS_LAG_MAX});
+  endfunction
+
+  // a beat of a tile that sets a flag wins, and otherwise a TUSER beat that takes a commit clears it
+  function automatic void track_flag(int flag, bit set, bit start);
+    int value = flag_value[flag];
+
+    if (set) value = 1;
+    else if (start && pending_set >= 0 && pending_certain) value = 0;
+    else if (start && pending_set >= 0 && value != 0) value = -1;
+    flag_change(flag, value, $realtime);
+  endfunction
+
+  // a TUSER beat inside a tile cuts it, and TLAST belongs on the last row of every column, so never on a TUSER beat
+  function automatic void track_beat();
+    bit start = s_axis_tuser;
+    bit column_end = !start && fill_count % N == N - 1;
+
+    if (start) track_flag(FLAG_CUT, filling, 1'b1);
+    track_flag(FLAG_TLAST, s_axis_tlast !== column_end, start);
   endfunction
 
-  function automatic int cut_expected(int reply_edge);
+  function automatic int flag_expected(int flag, int reply_edge);
     int settled = -1;
     int value = -1;
 
-    foreach (cut_changes[index]) begin
-      if (reply_edge >= cut_changes[index].sure_edge) settled = index;
+    for (int index = 0; index < flag_changes[flag].size(); index++) begin
+      if (reply_edge >= flag_changes[flag][index].sure_edge) settled = index;
     end
-    if (settled >= 0) value = cut_changes[settled].value;
-    for (int index = settled + 1; index < cut_changes.size(); index++) begin
-      if (reply_edge >= cut_changes[index].first_edge && cut_changes[index].value != value) value = -1;
+    if (settled >= 0) value = flag_changes[flag][settled].value;
+    for (int index = settled + 1; index < flag_changes[flag].size(); index++) begin
+      if (reply_edge >= flag_changes[flag][index].first_edge && flag_changes[flag][index].value != value) value = -1;
     end
 
     // replies come in edge order, so older changes are done with
-    repeat (settled) cut_changes.delete(0);
+    repeat (settled) flag_changes[flag].delete(0);
     return value;
   endfunction
 
-  function automatic void check_cut_bit(int reply_edge, logic got);
-    int expected = cut_expected(reply_edge);
-    int lag = reply_edge - lag_base_edge;
+  function automatic void check_flag_bit(int flag, int reply_edge, logic got);
+    int expected = flag_expected(flag, reply_edge);
+    int since = reply_edge - lag[flag].base_edge;
 
     if (expected >= 0 && got !== 1'(expected)) begin
-      report_error($sformatf("STATUS bit 3 reads %b, expected %0d (reply at ring_clk edge %0d after the clk edge that last changed the flag)",
-                             got, expected, lag));
+      report_error($sformatf("STATUS bit %0d reads %b, expected %0d (reply at ring_clk edge %0d after the clk edge that last changed the flag)",
+                             FLAG_LSB + flag, got, expected, since));
     end
-    if (lag_new >= 0 && got === 1'(lag_new) && lag < lag_first_new) lag_first_new = lag;
-    if (lag_old >= 0 && got === 1'(lag_old) && lag > lag_last_old) lag_last_old = lag;
+    if (lag[flag].new_value >= 0 && got === 1'(lag[flag].new_value) && since < lag[flag].first_new) lag[flag].first_new = since;
+    if (lag[flag].old_value >= 0 && got === 1'(lag[flag].old_value) && since > lag[flag].last_old) lag[flag].last_old = since;
   endfunction
 
   function automatic void track_clk_reset();
@@ -411,8 +431,8 @@
       clk_in_reset = 1'b1;
       clk_reset_start = clk_cycle;
 
-      // the first clk edge that samples rst_n low acts like an accepting edge for the flag
-      cut_change(0, $realtime);
+      // the first clk edge that samples rst_n low acts like an accepting edge for the flags
+      for (int flag = 0; flag < FLAGS; flag++) flag_change(flag, 0, $realtime);
     end else if (rst_n === 1'b1 && clk_in_reset) begin
       clk_in_reset = 1'b0;
       clk_reset_end = clk_cycle;
@@ -549,10 +569,11 @@
 
     beats_accepted++;
     if (s_axis_tuser) begin
-      if (!clk_in_reset) track_cut();
+      if (!clk_in_reset) track_beat();
       start_tile();
     end else if (filling) begin
       if (source_tile != fill_tile || source_beat != fill_count) report_error("bench: the source broke a tile");
+      if (!clk_in_reset) track_beat();
       fill_count++;
     end else begin
       beats_discarded++;
@@ -618,17 +639,18 @@
     endcase
   endfunction
 
-  task automatic send_tile(int tile, int length = TILE_BEATS);
+  // TLAST is inverted on beat `wrong`
+  task automatic send_tile(int tile, int length = TILE_BEATS, int wrong = -1);
     source_busy = 1'b1;
     for (int beat = 0; beat < length; beat++) begin
-      offer_beat(tile, beat, beat == 0, last_of_beat(beat));
+      offer_beat(tile, beat, beat == 0, last_of_beat(beat) ^ (beat == wrong));
     end
     source_busy = 1'b0;
   endtask
 
-  task automatic send_filler(int count);
+  task automatic send_filler(int count, int last_percent = 3);
     source_busy = 1'b1;
-    for (int beat = 0; beat < count; beat++) offer_beat(-1, 0, 1'b0, chance(3));
+    for (int beat = 0; beat < count; beat++) offer_beat(-1, 0, 1'b0, chance(last_percent));
     source_busy = 1'b0;
   endtask
 
@@ -638,8 +660,8 @@
     source_tile = -1;
   endtask
 
-  task automatic send_tile_alone(int tile, int length = TILE_BEATS);
-    send_tile(tile, length);
+  task automatic send_tile_alone(int tile, int length = TILE_BEATS, int wrong = -1);
+    send_tile(tile, length, wrong);
     source_idle();
   endtask
 
@@ -752,8 +774,8 @@
       if (!write) begin
         expected[15:0] = 16'h0000;
         if (address == ADDRESS_STATUS) begin
-          mask[3:0] = 4'b0000;
-          check_cut_bit(ring_edge - 1, got[3]);
+          mask[FLAG_LSB+FLAGS-1:0] = '0;
+          for (int flag = 0; flag < FLAGS; flag++) check_flag_bit(flag, ring_edge - 1, got[FLAG_LSB + flag]);
         end else if (sample.zone == ZONE_NORMAL) expected[15:0] = model_read(address);
         else mask[15:0] = '0;
       end
@@ -1012,27 +1034,37 @@
   // STATUS is polled on every ring_clk edge, so the change shows between two neighbouring replies. The first
   // reply with the new value comes at STATUS_LAG_MIN when the first ring_clk edge after the accepting clk edge
   // is more than two clk periods away, at STATUS_LAG_MAX otherwise.
-  task automatic measure_lag(string what, int changes);
+  task automatic measure_lag(int flag, string what, int changes);
     int expected;
+    int status_bit = FLAG_LSB + flag;
 
-    wait (lag_changes >= changes);
-    if (lag_changes != changes) report_error($sformatf("bench: %0d changes of the flag, expected %0d", lag_changes, changes));
-    while (ring_edge < lag_base_edge + STATUS_LAG_MAX + 3) @(posedge ring_clk);
-
-    expected = lag_lead > 2.0 * clk_period ? STATUS_LAG_MIN : STATUS_LAG_MAX;
-    if (lag_last_old < 1 || lag_first_new != lag_last_old + 1) begin
-      report_error($sformatf("bench: no reply on every ring_clk edge around the %s (old value up to edge %0d, new from %0d)",
-                             what, lag_last_old, lag_first_new));
-    end else if (lag_first_new != expected) begin
-      report_error($sformatf("STATUS bit 3 changed in the reply at ring_clk edge %0d after the %s, expected %0d with the first edge %0.3f ns after it",
-                             lag_first_new, what, expected, lag_lead));
-    end
-    $display("%0.3f ns: %s, STATUS bit 3 %0d up to ring_clk edge %0d and %0d from edge %0d, first edge %0.3f ns after the accepting clk edge",
-             $realtime, what, lag_old, lag_last_old, lag_new, lag_first_new, lag_lead);
-
-    if (lag_measured == 0 || lag_first_new < lag_first_low) lag_first_low = lag_first_new;
-    if (lag_measured == 0 || lag_first_new > lag_first_high) lag_first_high = lag_first_new;
-    lag_measured++;
+    wait (lag[flag].changes >= changes);
+    if (lag[flag].changes != changes) report_error($sformatf("bench: %0d changes of bit %0d, expected %0d", lag[flag].changes, status_bit, changes));
+    while (ring_edge < lag[flag].base_edge + STATUS_LAG_MAX + 3) @(posedge ring_clk);
+
+    expected = lag[flag].lead > 2.0 * clk_period ? STATUS_LAG_MIN : STATUS_LAG_MAX;
+    if (lag[flag].first_new == 1000) begin
+      report_error($sformatf("STATUS bit %0d never read %0d after the %s", status_bit, lag[flag].new_value, what));
+    end else if (lag[flag].last_old == -1000) begin
+      report_error($sformatf("STATUS bit %0d never read %0d before the %s", status_bit, lag[flag].old_value, what));
+    end else if (lag[flag].last_old < 1 || lag[flag].first_new != lag[flag].last_old + 1) begin
+      report_error($sformatf("bench: no reply on every ring_clk edge around the %s (bit %0d old value up to edge %0d, new from %0d)",
+                             what, status_bit, lag[flag].last_old, lag[flag].first_new));
+    end else if (lag[flag].first_new != expected) begin
+      report_error($sformatf("STATUS bit %0d changed in the reply at ring_clk edge %0d after the %s, expected %0d with the first edge %0.3f ns after it",
+                             status_bit, lag[flag].first_new, what, expected, lag[flag].lead));
+    end
+    $display("%0.3f ns: %s, STATUS bit %0d %0d up to ring_clk edge %0d and %0d from edge %0d, first edge %0.3f ns after the accepting clk edge",
+             $realtime, what, status_bit, lag[flag].old_value, lag[flag].last_old, lag[flag].new_value, lag[flag].first_new, lag[flag].lead);
+
+    if (lag[flag].measured == 0 || lag[flag].first_new < lag[flag].first_low) lag[flag].first_low = lag[flag].first_new;
+    if (lag[flag].measured == 0 || lag[flag].first_new > lag[flag].first_high) lag[flag].first_high = lag[flag].first_new;
+    lag[flag].measured++;
+  endtask
+
+  task automatic report_lag(int flag);
+    $display("STATUS bit %0d lag over %0d changes: first new value at ring_clk edge %0d to %0d after the accepting clk edge",
+             FLAG_LSB + flag, lag[flag].measured, lag[flag].first_low, lag[flag].first_high);
   endtask
 
   // tests
@@ -1442,17 +1474,17 @@
     expect_status(16'h0000);
 
     step = "cut at beat 1";
-    changes = lag_changes + 1;
+    changes = lag[FLAG_CUT].changes + 1;
     wait_ready_idle();
     align_to_ring(0.6, 1);
     send_tile(2, 1);
     fork send_tile_alone(3); join_none
-    measure_lag("cut at beat 1", changes);
+    measure_lag(FLAG_CUT, "cut at beat 1", changes);
     expect_status(STATUS_CUT);
     commit_set(2);
 
     step = "take after a cut";
-    changes = lag_changes + 1;
+    changes = lag[FLAG_CUT].changes + 1;
     wait_ready_idle();
     align_to_ring(0.6);
     fork
@@ -1461,21 +1493,21 @@
         source_idle();
       end
     join_none
-    measure_lag("take", changes);
+    measure_lag(FLAG_CUT, "take", changes);
     wait_commit_done();
     expect_status(16'h0000);
 
     step = "cut mid-tile";
-    changes = lag_changes + 1;
+    changes = lag[FLAG_CUT].changes + 1;
     while (source_busy) @(posedge clk);
     align_to_ring(3.0);
     fork send_tile_alone(5); join_none
-    measure_lag("cut at beat 2048", changes);
+    measure_lag(FLAG_CUT, "cut at beat 2048", changes);
     expect_status(STATUS_CUT);
     commit_set(3);
 
     step = "take after a cut, late phase";
-    changes = lag_changes + 1;
+    changes = lag[FLAG_CUT].changes + 1;
     wait_ready_idle();
     align_to_ring(3.0);
     fork
@@ -1484,21 +1516,21 @@
         source_idle();
       end
     join_none
-    measure_lag("take", changes);
+    measure_lag(FLAG_CUT, "take", changes);
     wait_commit_done();
     expect_status(16'h0000);
 
     step = "cut at beat 4,095";
-    changes = lag_changes + 1;
+    changes = lag[FLAG_CUT].changes + 1;
     while (source_busy) @(posedge clk);
     align_to_ring(0.6);
     fork send_tile_alone(1); join_none
-    measure_lag("cut at beat 4095", changes);
+    measure_lag(FLAG_CUT, "cut at beat 4095", changes);
     expect_status(STATUS_CUT);
     commit_set(1);
 
     step = "take after the last cut";
-    changes = lag_changes + 1;
+    changes = lag[FLAG_CUT].changes + 1;
     wait_ready_idle();
     align_to_ring(3.0);
     fork
@@ -1507,7 +1539,7 @@
         source_idle();
       end
     join_none
-    measure_lag("take", changes);
+    measure_lag(FLAG_CUT, "take", changes);
     wait_commit_done();
     expect_status(16'h0000);
 
@@ -1516,15 +1548,14 @@
     while (source_busy) @(posedge clk);
     commit_set(2);
     wait_commit_ready();
-    changes = lag_changes + 1;
+    changes = lag[FLAG_CUT].changes + 1;
     align_to_ring(0.6);
     fork send_tile_alone(3); join_none
-    measure_lag("cut that takes a commit", changes);
+    measure_lag(FLAG_CUT, "cut that takes a commit", changes);
     wait_commit_done();
     expect_status(STATUS_CUT);
     wait_tiles_out(6);
-    $display("STATUS bit 3 lag over %0d changes: first new value at ring_clk edge %0d to %0d after the accepting clk edge",
-             lag_measured, lag_first_low, lag_first_high);
+    report_lag(FLAG_CUT);
   endtask
 
   task automatic test_status_resets();
@@ -1624,6 +1655,245 @@
     expect_status(STATUS_CLK_RESET);
   endtask
 
+  // every change of bit 4 is timed against the ring replies, sets and clears at both phases of ring_clk
+  // both resets at their minimum length once every complete tile is out, so that two tests share one run; the second
+  // starts from the state after the first reset, with the tile counts that it waits on back at zero
+  task automatic reset_between_tests();
+    real hold = CLK_RESET_CYCLES * clk_period > RING_RESET_CYCLES * RING_PERIOD ?
+                CLK_RESET_CYCLES * clk_period : RING_RESET_CYCLES * RING_PERIOD;
+    int first;
+
+    step = "both resets between tests";
+    source_idle();
+    while (source_busy) @(posedge clk);
+    while (expected_tiles.size() != 0) @(posedge clk);
+    set_clk_reset(1'b0);
+    set_ring_reset(1'b0);
+    #(hold / 2.0);
+    first = queue_first_access();
+    #(hold / 2.0);
+    set_clk_reset(1'b1);
+    set_ring_reset(1'b1);
+    check_first_access(first, STATUS_CLK_RESET, 16'hffff);
+    expect_reset_values();
+    tiles_started = 0;
+    tiles_complete = 0;
+    tiles_out = 0;
+  endtask
+
+  task automatic test_tlast();
+    int changes;
+
+    status_polling = 1'b1;
+
+    // no commit is pending, so the TUSER beat sets the flag and takes nothing
+    step = "TLAST on discarded beats, then on TUSER";
+    send_filler(N, 100);
+    source_idle();
+    repeat (STATUS_LAG_MAX) @(posedge ring_clk);
+    expect_status(STATUS_CLK_RESET);
+    changes = lag[FLAG_TLAST].changes + 1;
+    align_to_ring(0.6);
+    fork send_tile_alone(0, TILE_BEATS, 0); join_none
+    measure_lag(FLAG_TLAST, "TLAST on a TUSER beat", changes);
+    expect_status(STATUS_CLK_RESET | STATUS_TLAST);
+
+    step = "take, then TLAST in place over three tiles";
+    commit_set(1);
+    wait_ready_idle();
+    wait_commit_ready();
+    changes = lag[FLAG_TLAST].changes + 1;
+    align_to_ring(3.0);
+    fork
+      begin
+        send_tile(1);
+        send_tile(2);
+        send_tile(3);
+        source_idle();
+      end
+    join_none
+    measure_lag(FLAG_TLAST, "take", changes);
+    wait_commit_done();
+    while (source_busy) @(posedge clk);
+    repeat (STATUS_LAG_MAX) @(posedge ring_clk);
+    expect_status(16'h0000);
+
+    step = "TLAST missing on beat 63";
+    changes = lag[FLAG_TLAST].changes + 1;
+    wait_ready_idle();
+    align_to_ring(0.6, N - 1);
+    fork send_tile_alone(4, TILE_BEATS, N - 1); join_none
+    measure_lag(FLAG_TLAST, "TLAST missing on beat 63", changes);
+    expect_status(STATUS_TLAST);
+
+    step = "take after TLAST missing";
+    commit_set(2);
+    wait_ready_idle();
+    wait_commit_ready();
+    changes = lag[FLAG_TLAST].changes + 1;
+    align_to_ring(0.6);
+    fork send_tile_alone(5); join_none
+    measure_lag(FLAG_TLAST, "take", changes);
+    wait_commit_done();
+    expect_status(16'h0000);
+
+    step = "TLAST early on beat 10";
+    changes = lag[FLAG_TLAST].changes + 1;
+    wait_ready_idle();
+    align_to_ring(3.0, 10);
+    fork send_tile_alone(0, TILE_BEATS, 10); join_none
+    measure_lag(FLAG_TLAST, "TLAST early on beat 10", changes);
+    expect_status(STATUS_TLAST);
+
+    step = "take after TLAST early";
+    commit_set(3);
+    wait_ready_idle();
+    wait_commit_ready();
+    changes = lag[FLAG_TLAST].changes + 1;
+    align_to_ring(3.0);
+    fork send_tile_alone(1); join_none
+    measure_lag(FLAG_TLAST, "take", changes);
+    wait_commit_done();
+    expect_status(16'h0000);
+
+    // the take goes ahead and the flag is set all the same
+    step = "TLAST on a TUSER beat that takes a commit";
+    commit_set(1);
+    wait_ready_idle();
+    wait_commit_ready();
+    changes = lag[FLAG_TLAST].changes + 1;
+    align_to_ring(0.6);
+    fork send_tile_alone(2, TILE_BEATS, 0); join_none
+    measure_lag(FLAG_TLAST, "TLAST on a TUSER beat that takes a commit", changes);
+    wait_commit_done();
+    expect_status(STATUS_TLAST);
+    wait_tiles_out(9);
+    report_lag(FLAG_TLAST);
+  endtask
+
+  task automatic test_tlast_resets();
+    real hold = CLK_RESET_CYCLES * clk_period > RING_RESET_CYCLES * RING_PERIOD ?
+                CLK_RESET_CYCLES * clk_period : RING_RESET_CYCLES * RING_PERIOD;
+    int tag;
+    int out;
+
+    status_polling = 1'b1;
+    ring_traffic_percent = 30;
+    step = "commit";
+    commit_set(1);
+    wait_commit_ready();
+
+    // a TUSER beat in place of beat 63 starts a tile, so it needs TLAST low whatever it cuts
+    step = "cuts on beat 63, TLAST low then high";
+    send_tile(0, N - 1);
+    send_tile(1, N - 1);
+    source_idle();
+    wait_commit_done();
+    repeat (STATUS_LAG_MAX) @(posedge ring_clk);
+    expect_status(STATUS_CUT);
+    fork send_tile_alone(2, TILE_BEATS, 0); join_none
+    wait (tiles_started == 3);
+    repeat (STATUS_LAG_MAX) @(posedge ring_clk);
+    expect_status(STATUS_CUT | STATUS_TLAST);
+
+    step = "take clears both bits";
+    commit_set(2);
+    wait_ready_idle();
+    wait_commit_ready();
+    fork send_tile_alone(3); join_none
+    wait (tiles_started == 4);
+    wait_commit_done();
+    repeat (STATUS_LAG_MAX) @(posedge ring_clk);
+    expect_status(16'h0000);
+
+    step = "TLAST missing on beat 4,095";
+    wait_ready_idle();
+    fork send_tile_alone(4, TILE_BEATS, TILE_BEATS - 1); join_none
+    wait (tiles_started == 5);
+    while (source_busy) @(posedge clk);
+    repeat (STATUS_LAG_MAX) @(posedge ring_clk);
+    expect_status(STATUS_TLAST);
+
+    step = "ring reset with bit 4 set";
+    set_ring_reset(1'b0);
+    #(RING_RESET_CYCLES / 2 * RING_PERIOD);
+    tag = queue_first_access();
+    #(RING_RESET_CYCLES / 2 * RING_PERIOD);
+    set_ring_reset(1'b1);
+    check_first_access(tag, STATUS_TLAST, 16'hffff);
+    expect_reset_values();
+    expect_status(STATUS_TLAST);
+
+    step = "take after the ring reset";
+    commit_set(3);
+    wait_ready_idle();
+    wait_commit_ready();
+    fork send_tile_alone(5); join_none
+    wait (tiles_started == 6);
+    wait_commit_done();
+    repeat (STATUS_LAG_MAX) @(posedge ring_clk);
+    expect_status(16'h0000);
+
+    // the synchronizer samples through the ring reset
+    step = "TLAST early in ring reset";
+    wait_ready_idle();
+    set_ring_reset(1'b0);
+    #(2.0 * RING_PERIOD);
+    fork send_tile_alone(0, 200, 10); join_none
+    #(RING_RESET_CYCLES / 2 * RING_PERIOD);
+    if (tiles_started != 7 || fill_count <= 10) report_error("bench: beat 10 was not taken while the ring was in reset");
+    tag = queue_first_access();
+    #(RING_RESET_CYCLES / 2 * RING_PERIOD);
+    set_ring_reset(1'b1);
+    check_first_access(tag, STATUS_TLAST, 16'hffff);
+
+    // the source carries on through the reset, with TLAST wrong on beats that are then discarded
+    step = "clk reset in mid-tile";
+    while (source_busy) @(posedge clk);
+    fork
+      begin
+        send_tile(1, TILE_BEATS, 3000);
+        send_filler(16, 100);
+        send_tile(2, 300);
+        source_idle();
+      end
+    join_none
+    wait (tiles_started == 8);
+    repeat (STATUS_LAG_MAX) @(posedge ring_clk);
+    expect_status(STATUS_CUT | STATUS_TLAST);
+    while (fill_count < TILE_BEATS / 2) @(posedge clk);
+    clk_reset_pulse();
+    repeat (STATUS_LAG_MAX) @(posedge ring_clk);
+    expect_status(STATUS_CLK_RESET);
+    wait (tiles_started == 9);
+    while (source_busy) @(posedge clk);
+    repeat (STATUS_LAG_MAX) @(posedge ring_clk);
+    expect_status(STATUS_CLK_RESET);
+
+    step = "both resets with bits 0 to 4 set";
+    fork send_tile_alone(3, N, N - 1); join_none
+    wait (tiles_started == 10);
+    while (source_busy) @(posedge clk);
+    commit_set(1);
+    commit(-1, 1'b1);
+    expect_status(STATUS_PENDING | STATUS_CLK_RESET | STATUS_REFUSED | STATUS_CUT | STATUS_TLAST);
+    set_clk_reset(1'b0);
+    set_ring_reset(1'b0);
+    #(hold / 2.0);
+    tag = queue_first_access();
+    #(hold / 2.0);
+    set_clk_reset(1'b1);
+    set_ring_reset(1'b1);
+    check_first_access(tag, STATUS_CLK_RESET, 16'hffff);
+    expect_reset_values();
+
+    step = "tile after both resets";
+    out = tiles_out;
+    fork send_tile_alone(4); join_none
+    wait_tiles_out(out + 1);
+    expect_status(STATUS_CLK_RESET);
+  endtask
+
   // watchdog
   task automatic watchdog(int tiles);
     int limit = (tiles + 3) * TILE_PERIOD_BOUND;
@@ -1658,6 +1928,10 @@
       "extremes": tiles = 4;
       "status": tiles = 6;
       "status_resets": tiles = 1;
+      "tlast": tiles = 9;
+      "tlast_resets": tiles = 5;
+      "status_tlast": tiles = 18;
+      "status_tlast_resets": tiles = 9;
       default: begin
         report_error($sformatf("unknown test %s", test_name));
         tiles = 0;
@@ -1689,6 +1963,18 @@
       "extremes": test_extremes();
       "status": test_status();
       "status_resets": test_status_resets();
+      "tlast": test_tlast();
+      "tlast_resets": test_tlast_resets();
+      "status_tlast": begin
+        test_status();
+        reset_between_tests();
+        test_tlast();
+      end
+      "status_tlast_resets": begin
+        test_status_resets();
+        reset_between_tests();
+        test_tlast_resets();
+      end
       default: ;
     endcase
 
