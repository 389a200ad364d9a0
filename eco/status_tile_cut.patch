diff -ruN a/rtl/rot_ctrl.sv b/rtl/rot_ctrl.sv
--- a/rtl/rot_ctrl.sv	2026-12-25 14:12:47.814985178 +0000
+++ b/rtl/rot_ctrl.sv	2026-12-25 14:12:47.972964353 +0000
@@ -13,9 +13,11 @@
   input  logic                   commit_req,
   output logic                   commit_ack,
   output logic                   clk_reset_flag,
+  output logic                   cut_flag,
 
   input  logic                   tile_start,
   input  logic                   tile_complete,
+  input  logic                   tile_cut,
   input  logic                   tile_buffer,
   output logic [1:0]             buffer_free,
 
@@ -72,6 +74,17 @@
     end
   end
 
+  // tile cut short, kept until a commit is taken; a cut in the beat that takes a commit wins
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cut_flag <= 1'b0;
+    end else if (tile_cut) begin
+      cut_flag <= 1'b1;
+    end else if (take) begin
+      cut_flag <= 1'b0;
+    end
+  end
+
   // parameters of the tile in each input buffer, copied from the active set once a commit at the tile start is in
   logic [1:0] params_load;
   param_set_t tile_params [2];
diff -ruN a/rtl/rot_in_pack.sv b/rtl/rot_in_pack.sv
--- a/rtl/rot_in_pack.sv	2026-12-25 14:12:47.815272246 +0000
+++ b/rtl/rot_in_pack.sv	2026-12-25 14:12:47.972732699 +0000
@@ -13,6 +13,7 @@
   input  logic [1:0]               buffer_free,
   output logic                     tile_start,
   output logic                     tile_complete,
+  output logic                     tile_cut,
   output logic                     tile_buffer,
 
   output logic [1:0]               fill_valid,
@@ -126,6 +127,7 @@
       fill_addr <= '0;
       tile_start <= 1'b0;
       tile_complete <= 1'b0;
+      tile_cut <= 1'b0;
       tile_buffer <= 1'b0;
     end else begin
       fill_valid <= '0;
@@ -135,6 +137,7 @@
       end
       tile_start <= beat_start;
       tile_complete <= beat_done;
+      tile_cut <= beat_start & filling;
       tile_buffer <= target;
     end
   end
diff -ruN a/rtl/rot_ring.sv b/rtl/rot_ring.sv
--- a/rtl/rot_ring.sv	2026-12-25 14:12:47.815502940 +0000
+++ b/rtl/rot_ring.sv	2026-12-25 14:12:47.973122754 +0000
@@ -13,7 +13,8 @@
   output param_set_t  commit_set,
   output logic        commit_req,
   input  logic        commit_ack,
-  input  logic        clk_reset_flag
+  input  logic        clk_reset_flag,
+  input  logic        cut_flag
 );
 
   // ring word fields
@@ -70,6 +71,7 @@
   // clock crossings
   logic ack_sync;
   logic flag_sync;
+  logic cut_sync;
 
   rot_sync #(.WIDTH(1)) u_ack_sync (
     .clk (ring_clk),
@@ -83,6 +85,12 @@
     .q   (flag_sync)
   );
 
+  rot_sync #(.WIDTH(1)) u_cut_sync (
+    .clk (ring_clk),
+    .d   (cut_flag),
+    .q   (cut_sync)
+  );
+
   // register writes
   logic commit_write;
   logic commit_busy;
@@ -175,7 +183,7 @@
       ADDR_TRANS2: read_data = trans_read[1];
       ADDR_TRANS3: read_data = trans_read[2];
       ADDR_MARGIN: read_data = 16'(shadow.margin);
-      ADDR_STATUS: read_data = {13'd0, refused, flag_sync, commit_busy};
+      ADDR_STATUS: read_data = {12'd0, cut_sync, refused, flag_sync, commit_busy};
       default: read_data = 16'd0;
     endcase
   end
diff -ruN a/rtl/rubicon_rot.sv b/rtl/rubicon_rot.sv
--- a/rtl/rubicon_rot.sv	2026-12-25 14:12:47.815758183 +0000
+++ b/rtl/rubicon_rot.sv	2026-12-25 14:12:47.973300608 +0000
@@ -57,6 +57,7 @@
   logic       commit_req;
   logic       commit_ack;
   logic       clk_reset_flag;
+  logic       cut_flag;
 
   rot_ring u_ring (
     .ring_clk       (ring_clk),
@@ -69,13 +70,15 @@
     .commit_set     (commit_set),
     .commit_req     (commit_req),
     .commit_ack     (commit_ack),
-    .clk_reset_flag (clk_reset_flag)
+    .clk_reset_flag (clk_reset_flag),
+    .cut_flag       (cut_flag)
   );
 
   // input unit
   logic [1:0]               buffer_free;
   logic                     tile_start;
   logic                     tile_complete;
+  logic                     tile_cut;
   logic                     tile_buffer;
   logic [1:0]               fill_valid;
   logic [BUF_ADDR_BITS-1:0] fill_addr;
@@ -92,6 +95,7 @@
     .buffer_free   (buffer_free),
     .tile_start    (tile_start),
     .tile_complete (tile_complete),
+    .tile_cut      (tile_cut),
     .tile_buffer   (tile_buffer),
     .fill_valid    (fill_valid),
     .fill_addr     (fill_addr),
@@ -121,8 +125,10 @@
     .commit_req     (commit_req),
     .commit_ack     (commit_ack),
     .clk_reset_flag (clk_reset_flag),
+    .cut_flag       (cut_flag),
     .tile_start     (tile_start),
     .tile_complete  (tile_complete),
+    .tile_cut       (tile_cut),
     .tile_buffer    (tile_buffer),
     .buffer_free    (buffer_free),
     .result_valid   (engine_out_valid),
diff -ruN a/tb/rubicon_rot_tb.sv b/tb/rubicon_rot_tb.sv
--- a/tb/rubicon_rot_tb.sv	2026-12-25 14:12:47.815986794 +0000
+++ b/tb/rubicon_rot_tb.sv	2026-12-25 14:25:50.845509933 +0000
@@ -37,6 +37,12 @@
   localparam logic [15:0] STATUS_PENDING = 16'h0001;
   localparam logic [15:0] STATUS_CLK_RESET = 16'h0002;
   localparam logic [15:0] STATUS_REFUSED = 16'h0004;
+  localparam logic [15:0] STATUS_CUT = 16'h0008;
+
+  // replies registered at these ring_clk edges after the clk edge that changes the tile cut flag are the first
+  // that may carry the new value and the first that must
+  localparam int STATUS_LAG_MIN = 3;
+  localparam int STATUS_LAG_MAX = 4;
 
   // bits that a translation register holds
   // kept at module level, since a local parameter inside read_back gave wrong read-back values in both simulators
@@ -257,6 +263,28 @@
   bit commit_in_flight = 1'b0;
   real commit_ready_time = 0.0;
 
+  // tile cut flag, as the ring shows it in STATUS bit 3. A value of -1 is unknown.
+  typedef struct {
+    int value;
+    int first_edge;
+    int sure_edge;
+  } flag_change_t;
+
+  flag_change_t cut_changes [$];
+  int cut_value = -1;
+
+  // lag of the latest known change, from the replies around it
+  int lag_changes = 0;
+  int lag_base_edge = 0;
+  real lag_lead = 0.0;
+  int lag_old = -1;
+  int lag_new = -1;
+  int lag_last_old = 0;
+  int lag_first_new = 0;
+  int lag_first_low = 0;
+  int lag_first_high = 0;
+  int lag_measured = 0;
+
   // clk side
   int clk_cycle = 0;
   bit clk_in_reset = 1'b0;
@@ -309,10 +337,82 @@
   bit sink_stalls = 1'b0;
   int sink_stall = 0;
 
+  // ring_clk edges up to a moment, counted as the ring monitor counts them
+  function automatic int ring_edges_by(real moment);
+    real first = RING_PHASE + RING_PERIOD / 2.0;
+
+    if (moment < first - 0.0005) return 0;
+    return int'($floor((moment - first + 0.0005) / RING_PERIOD)) + 1;
+  endfunction
+
+  function automatic real ring_edge_after(real moment);
+    return RING_PHASE + RING_PERIOD / 2.0 + ring_edges_by(moment) * RING_PERIOD;
+  endfunction
+
+  // the flag changes two clk edges after the one that causes it, and the ring reads it through two flip-flops
+  function automatic void cut_change(int value, real moment);
+    int base = ring_edges_by(moment);
+
+    if (value == cut_value) return;
+    if (value >= 0 && cut_value >= 0) begin
+      lag_changes++;
+      lag_base_edge = base;
+      lag_lead = ring_edge_after(moment) - moment;
+      lag_old = cut_value;
+      lag_new = value;
+      lag_last_old = -1000;
+      lag_first_new = 1000;
+    end
+    cut_value = value;
+    cut_changes.push_back('{value, base + STATUS_LAG_MIN, base + STATUS_LAG_MAX});
+  endfunction
+
+  // a TUSER beat inside a tile sets the flag, and one that takes a commit otherwise clears it
+  function automatic void track_cut();
+    int value = cut_value;
+
+    if (filling) value = 1;
+    else if (pending_set >= 0 && pending_certain) value = 0;
+    else if (pending_set >= 0 && value != 0) value = -1;
+    cut_change(value, $realtime);
+  endfunction
+
+  function automatic int cut_expected(int reply_edge);
+    int settled = -1;
+    int value = -1;
+
+    foreach (cut_changes[index]) begin
+      if (reply_edge >= cut_changes[index].sure_edge) settled = index;
+    end
+    if (settled >= 0) value = cut_changes[settled].value;
+    for (int index = settled + 1; index < cut_changes.size(); index++) begin
+      if (reply_edge >= cut_changes[index].first_edge && cut_changes[index].value != value) value = -1;
+    end
+
+    // replies come in edge order, so older changes are done with
+    repeat (settled) cut_changes.delete(0);
+    return value;
+  endfunction
+
+  function automatic void check_cut_bit(int reply_edge, logic got);
+    int expected = cut_expected(reply_edge);
+    int lag = reply_edge - lag_base_edge;
+
+    if (expected >= 0 && got !== 1'(expected)) begin
+      report_error($sformatf("STATUS bit 3 reads %b, expected %0d (reply at ring_clk edge %0d after the clk edge that last changed the flag)",
+                             got, expected, lag));
+    end
+    if (lag_new >= 0 && got === 1'(lag_new) && lag < lag_first_new) lag_first_new = lag;
+    if (lag_old >= 0 && got === 1'(lag_old) && lag > lag_last_old) lag_last_old = lag;
+  endfunction
+
   function automatic void track_clk_reset();
     if (rst_n !== 1'b1 && !clk_in_reset) begin
       clk_in_reset = 1'b1;
       clk_reset_start = clk_cycle;
+
+      // the first clk edge that samples rst_n low acts like an accepting edge for the flag
+      cut_change(0, $realtime);
     end else if (rst_n === 1'b1 && clk_in_reset) begin
       clk_in_reset = 1'b0;
       clk_reset_end = clk_cycle;
@@ -449,6 +549,7 @@
 
     beats_accepted++;
     if (s_axis_tuser) begin
+      if (!clk_in_reset) track_cut();
       start_tile();
     end else if (filling) begin
       if (source_tile != fill_tile || source_beat != fill_count) report_error("bench: the source broke a tile");
@@ -569,6 +670,7 @@
   int ring_reset_start = 0;
   int ring_reset_end = -100;
   int ring_traffic_percent = 0;
+  bit status_polling = 1'b0;
   int ring_words_checked = 0;
   logic [15:0] shadow_model [REGISTERS];
   ring_sample_t ring_stage_1 = '{1'b0, 32'h0, -1, ZONE_UNCHECKED};
@@ -649,8 +751,10 @@
       if (write && address == ADDRESS_COMMIT) mask[24] = 1'b0;
       if (!write) begin
         expected[15:0] = 16'h0000;
-        if (address == ADDRESS_STATUS) mask[2:0] = 3'b000;
-        else if (sample.zone == ZONE_NORMAL) expected[15:0] = model_read(address);
+        if (address == ADDRESS_STATUS) begin
+          mask[3:0] = 4'b0000;
+          check_cut_bit(ring_edge - 1, got[3]);
+        end else if (sample.zone == ZONE_NORMAL) expected[15:0] = model_read(address);
         else mask[15:0] = '0;
       end
       if (write && sample.zone == ZONE_NORMAL) model_write(address, sample.word[15:0]);
@@ -718,6 +822,7 @@
     ring_entry_t entry;
 
     ring_edge++;
+    if (ring_edges_by($realtime) != ring_edge) report_error($sformatf("bench: ring_clk edge %0d counted as %0d", ring_edge, ring_edges_by($realtime)));
     track_ring_reset();
     sample = '{ring_in_valid === 1'b1, ring_in_data, ring_tag_on_bus, ring_zone()};
     if (sample.valid && sample.tag >= 0) ring_taken_edge[sample.tag] = ring_edge;
@@ -730,6 +835,9 @@
       if (ring_in_reset && ring_reset_queue.size() < 2) ring_reset_queue.push_back('{random_ring_word(1'b1), -1});
       if (!ring_in_reset && ring_queue.size() < 2) ring_queue.push_back('{random_ring_word(1'b0), -1});
     end
+    if (status_polling && !ring_in_reset && ring_queue.size() < 2) begin
+      ring_queue.push_back('{ring_word(0, 1'b0, 1'b0, 1'b0, ADDRESS_STATUS, random_below(65536)), -1});
+    end
     ring_in_valid <= next_ring_entry(entry);
     ring_in_data <= entry.word;
     ring_tag_on_bus <= entry.tag;
@@ -886,6 +994,47 @@
     do @(posedge clk); while (s_axis_tready !== 1'b1);
   endtask
 
+  // the next beat is taken at the first clk edge, or the edge `later` cycles after it, that comes lead ns
+  // (within half a clk period) before a ring_clk edge
+  task automatic align_to_ring(real lead, int later = 0);
+    real moment;
+    real ahead;
+
+    while (near_edge(clk_first_edge, clk_period)) #(0.05);
+    forever begin
+      moment = clk_first_edge + ($floor(($realtime - clk_first_edge) / clk_period) + 1.0 + later) * clk_period;
+      ahead = ring_edge_after(moment) - moment;
+      if (ahead >= lead - clk_period / 2.0 && ahead < lead + clk_period / 2.0) return;
+      idle_cycle();
+    end
+  endtask
+
+  // STATUS is polled on every ring_clk edge, so the change shows between two neighbouring replies. The first
+  // reply with the new value comes at STATUS_LAG_MIN when the first ring_clk edge after the accepting clk edge
+  // is more than two clk periods away, at STATUS_LAG_MAX otherwise.
+  task automatic measure_lag(string what, int changes);
+    int expected;
+
+    wait (lag_changes >= changes);
+    if (lag_changes != changes) report_error($sformatf("bench: %0d changes of the flag, expected %0d", lag_changes, changes));
+    while (ring_edge < lag_base_edge + STATUS_LAG_MAX + 3) @(posedge ring_clk);
+
+    expected = lag_lead > 2.0 * clk_period ? STATUS_LAG_MIN : STATUS_LAG_MAX;
+    if (lag_last_old < 1 || lag_first_new != lag_last_old + 1) begin
+      report_error($sformatf("bench: no reply on every ring_clk edge around the %s (old value up to edge %0d, new from %0d)",
+                             what, lag_last_old, lag_first_new));
+    end else if (lag_first_new != expected) begin
+      report_error($sformatf("STATUS bit 3 changed in the reply at ring_clk edge %0d after the %s, expected %0d with the first edge %0.3f ns after it",
+                             lag_first_new, what, expected, lag_lead));
+    end
+    $display("%0.3f ns: %s, STATUS bit 3 %0d up to ring_clk edge %0d and %0d from edge %0d, first edge %0.3f ns after the accepting clk edge",
+             $realtime, what, lag_old, lag_last_old, lag_new, lag_first_new, lag_lead);
+
+    if (lag_measured == 0 || lag_first_new < lag_first_low) lag_first_low = lag_first_new;
+    if (lag_measured == 0 || lag_first_new > lag_first_high) lag_first_high = lag_first_new;
+    lag_measured++;
+  endtask
+
   // tests
   task automatic test_workload();
     int interval;
@@ -1273,6 +1422,208 @@
     wait_tiles_out(sets.size());
   endtask
 
+  // every TUSER beat that changes the flag is timed against the ring replies, at both phases of ring_clk
+  task automatic test_status();
+    int changes;
+
+    status_polling = 1'b1;
+    step = "commit";
+    commit_set(1);
+    wait_commit_ready();
+
+    // beats discarded before a tile, a take, and a TUSER straight after beat 4,095 of a complete tile
+    step = "TUSER while waiting";
+    send_filler(20);
+    send_tile(0);
+    send_tile(1);
+    source_idle();
+    wait_commit_done();
+    repeat (STATUS_LAG_MAX) @(posedge ring_clk);
+    expect_status(16'h0000);
+
+    step = "cut at beat 1";
+    changes = lag_changes + 1;
+    wait_ready_idle();
+    align_to_ring(0.6, 1);
+    send_tile(2, 1);
+    fork send_tile_alone(3); join_none
+    measure_lag("cut at beat 1", changes);
+    expect_status(STATUS_CUT);
+    commit_set(2);
+
+    step = "take after a cut";
+    changes = lag_changes + 1;
+    wait_ready_idle();
+    align_to_ring(0.6);
+    fork
+      begin
+        send_tile(4, TILE_BEATS / 2);
+        source_idle();
+      end
+    join_none
+    measure_lag("take", changes);
+    wait_commit_done();
+    expect_status(16'h0000);
+
+    step = "cut mid-tile";
+    changes = lag_changes + 1;
+    while (source_busy) @(posedge clk);
+    align_to_ring(3.0);
+    fork send_tile_alone(5); join_none
+    measure_lag("cut at beat 2048", changes);
+    expect_status(STATUS_CUT);
+    commit_set(3);
+
+    step = "take after a cut, late phase";
+    changes = lag_changes + 1;
+    wait_ready_idle();
+    align_to_ring(3.0);
+    fork
+      begin
+        send_tile(0, TILE_BEATS - 1);
+        source_idle();
+      end
+    join_none
+    measure_lag("take", changes);
+    wait_commit_done();
+    expect_status(16'h0000);
+
+    step = "cut at beat 4,095";
+    changes = lag_changes + 1;
+    while (source_busy) @(posedge clk);
+    align_to_ring(0.6);
+    fork send_tile_alone(1); join_none
+    measure_lag("cut at beat 4095", changes);
+    expect_status(STATUS_CUT);
+    commit_set(1);
+
+    step = "take after the last cut";
+    changes = lag_changes + 1;
+    wait_ready_idle();
+    align_to_ring(3.0);
+    fork
+      begin
+        send_tile(2, 100);
+        source_idle();
+      end
+    join_none
+    measure_lag("take", changes);
+    wait_commit_done();
+    expect_status(16'h0000);
+
+    // the take goes ahead and the flag is still set
+    step = "cut and take in one beat";
+    while (source_busy) @(posedge clk);
+    commit_set(2);
+    wait_commit_ready();
+    changes = lag_changes + 1;
+    align_to_ring(0.6);
+    fork send_tile_alone(3); join_none
+    measure_lag("cut that takes a commit", changes);
+    wait_commit_done();
+    expect_status(STATUS_CUT);
+    wait_tiles_out(6);
+    $display("STATUS bit 3 lag over %0d changes: first new value at ring_clk edge %0d to %0d after the accepting clk edge",
+             lag_measured, lag_first_low, lag_first_high);
+  endtask
+
+  task automatic test_status_resets();
+    real hold = CLK_RESET_CYCLES * clk_period > RING_RESET_CYCLES * RING_PERIOD ?
+                CLK_RESET_CYCLES * clk_period : RING_RESET_CYCLES * RING_PERIOD;
+    int tag;
+
+    status_polling = 1'b1;
+    ring_traffic_percent = 30;
+    step = "commit";
+    commit_set(1);
+    wait_commit_ready();
+
+    // the source carries on through the reset, and its next TUSER comes while the unit waits
+    step = "clk reset in mid-traffic";
+    fork
+      begin
+        send_tile(0, 500);
+        send_tile(1);
+        send_filler(16);
+        send_tile(2, 300);
+        source_idle();
+      end
+    join_none
+    wait (tiles_started == 2);
+    repeat (STATUS_LAG_MAX) @(posedge ring_clk);
+    expect_status(STATUS_CUT);
+    while (beats_accepted < 500 + TILE_BEATS / 2) @(posedge clk);
+    #(0.2);
+    clk_reset_pulse();
+    repeat (STATUS_LAG_MAX) @(posedge ring_clk);
+    expect_status(STATUS_CLK_RESET);
+    wait (tiles_started == 3);
+    repeat (STATUS_LAG_MAX) @(posedge ring_clk);
+    expect_status(STATUS_CLK_RESET);
+
+    step = "ring reset with the flag set";
+    while (source_busy) @(posedge clk);
+    fork send_tile_alone(3); join_none
+    wait (tiles_started == 4);
+    repeat (STATUS_LAG_MAX) @(posedge ring_clk);
+    expect_status(STATUS_CLK_RESET | STATUS_CUT);
+    set_ring_reset(1'b0);
+    #(RING_RESET_CYCLES / 2 * RING_PERIOD);
+    tag = queue_first_access();
+    #(RING_RESET_CYCLES / 2 * RING_PERIOD);
+    set_ring_reset(1'b1);
+    check_first_access(tag, STATUS_CLK_RESET | STATUS_CUT, 16'hffff);
+    expect_reset_values();
+    expect_status(STATUS_CLK_RESET | STATUS_CUT);
+
+    step = "take after the ring reset";
+    commit_set(2);
+    wait_ready_idle();
+    fork
+      begin
+        send_tile(4, 200);
+        source_idle();
+      end
+    join_none
+    wait (tiles_started == 5);
+    wait_commit_done();
+    repeat (STATUS_LAG_MAX) @(posedge ring_clk);
+    expect_status(16'h0000);
+
+    // the synchronizer samples through the ring reset
+    step = "cut in ring reset";
+    while (source_busy) @(posedge clk);
+    set_ring_reset(1'b0);
+    #(2.0 * RING_PERIOD);
+    fork send_tile_alone(5); join_none
+    #((RING_RESET_CYCLES / 2 - 2) * RING_PERIOD);
+    if (tiles_started != 6) report_error("bench: the tile was not cut while the ring was in reset");
+    tag = queue_first_access();
+    #(RING_RESET_CYCLES / 2 * RING_PERIOD);
+    set_ring_reset(1'b1);
+    check_first_access(tag, STATUS_CUT, 16'hffff);
+
+    step = "both resets with bits 0, 2 and 3 set";
+    commit_set(3);
+    commit(-1, 1'b1);
+    expect_status(STATUS_PENDING | STATUS_REFUSED | STATUS_CUT);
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
+    while (source_busy) @(posedge clk);
+    fork send_tile_alone(0); join_none
+    wait_tiles_out(1);
+    expect_status(STATUS_CLK_RESET);
+  endtask
+
   // watchdog
   task automatic watchdog(int tiles);
     int limit = (tiles + 3) * TILE_PERIOD_BOUND;
@@ -1305,6 +1656,8 @@
       "both_resets": tiles = 3;
       "framing": tiles = 5;
       "extremes": tiles = 4;
+      "status": tiles = 6;
+      "status_resets": tiles = 1;
       default: begin
         report_error($sformatf("unknown test %s", test_name));
         tiles = 0;
@@ -1334,6 +1687,8 @@
       "both_resets": test_both_resets();
       "framing": test_framing();
       "extremes": test_extremes();
+      "status": test_status();
+      "status_resets": test_status_resets();
       default: ;
     endcase
 
