`timescale 1ns/1ps

module ctrl_top_tb #(
  // 1 when the test model of the engine stands in for the real one
  parameter bit ENGINE_MODEL = 1'b0
);
  import rot_pkg::*;

  `include "cases.svh"

  localparam int N = POINTS;
  localparam int OUT = OUT_SIZE;
  localparam int TILE_BEATS = N * N;
  localparam int OUT_BEATS = OUT * OUT;
  localparam int REGISTERS = 7;
  localparam int PERIOD_LIMIT = 12900;

  localparam logic [7:0] ADDR_COMMIT = 8'h07;
  localparam logic [7:0] ADDR_STATUS = 8'h08;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  real  half_period = 0.4705;

  always #(half_period) clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  // design under test
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rubicon_rot dut (.*);

  // from a random start the design's outputs and assertions mean nothing until the reset has reached every flop
  logic checking = 1'b0;

  initial begin
    $assertoff;
    repeat (6) @(negedge clk);
    $asserton;
    checking = 1'b1;
  end

  // vectors, and for the engine model every margin with the shears of set 1
  localparam int MARGIN_SETS = MARGIN_MAX + 1;
  localparam int SETS = CASE_SETS + MARGIN_SETS;

  logic [11:0] tile_pixels [CASE_TILES * TILE_BEATS];
  logic [15:0] set_values [SETS * REGISTERS];
  logic [11:0] expect_pixels [SETS * CASE_TILES * OUT_BEATS];

  initial begin
    string folder;
    folder = $sformatf("tests/cases/p%0d", N);
    $readmemh({folder, "/tiles.hex"}, tile_pixels);
    $readmemh({folder, "/sets.hex"}, set_values, 0, CASE_SETS * REGISTERS - 1);
    for (int m = 0; m < MARGIN_SETS; m++) begin
      for (int r = 0; r < REGISTERS; r++) begin
        set_values[(CASE_SETS + m) * REGISTERS + r] = r == 6 ? 16'(m) : set_values[REGISTERS + r];
      end
    end
    if (ENGINE_MODEL) begin
      for (int s = 0; s < SETS; s++) begin
        for (int t = 0; t < CASE_TILES; t++) model_tile(t, s);
      end
    end else begin
      $readmemh({folder, "/expect.hex"}, expect_pixels, 0, CASE_SETS * CASE_TILES * OUT_BEATS - 1);
    end
  end

  // a loop bound held in a variable keeps the compiler from unrolling the model's loops
  int model_points = N;

  // the test model's three passes: line l of pass p is rotated by trans[15:8] + coef[15:8] * l samples
  function automatic int model_shift(input int set, input int pass, input int line);
    int shift;
    shift = $signed(set_values[set * REGISTERS + 3 + pass][15:8])
            + $signed(set_values[set * REGISTERS + pass][15:8]) * line;
    return ((shift % N) + N) % N;
  endfunction

  function automatic void model_tile(input int tile, input int set);
    int rows [N][N];
    int columns [N][N];
    int result [N][N];
    int margin;
    int size;
    size = model_points;
    for (int r = 0; r < size; r++) begin
      for (int n = 0; n < size; n++) begin
        rows[r][n] = tile_pixels[tile * TILE_BEATS + ((n - model_shift(set, 0, r) + N) % N) * N + r];
      end
    end
    for (int c = 0; c < size; c++) begin
      for (int n = 0; n < size; n++) begin
        columns[n][c] = rows[(n - model_shift(set, 1, c) + N) % N][c];
      end
    end
    for (int r = 0; r < size; r++) begin
      for (int n = 0; n < size; n++) begin
        result[r][n] = columns[r][(n - model_shift(set, 2, r) + N) % N];
      end
    end
    margin = set_values[set * REGISTERS + 6] > N / 8 ? N / 8 : set_values[set * REGISTERS + 6];
    for (int y = 0; y < size * 7 / 8; y++) begin
      for (int x = 0; x < size * 7 / 8; x++) begin
        expect_pixels[(set * CASE_TILES + tile) * OUT_BEATS + y * OUT + x] = 12'(result[y + margin][x + margin]);
      end
    end
  endfunction

  // checks
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  // test options
  string test_name = "workload";
  int    seed = 1;
  int    source_gap_pct = 0;
  int    sink_stall_pct = 0;

  // ports are driven and sampled at the falling edge, so that a transfer is decided by values that stay
  // put until the rising edge whatever order the simulator runs the processes in

  // sink: every beat is compared with the tile expected next
  typedef struct {
    int tile;
    int set;
  } job_t;

  job_t expected [$];
  int   out_beat = 0;
  int   tiles_out = 0;
  int   tile_start_cycles [$];

  logic [15:0] held_data;
  logic        held_last;
  logic        held_user;
  logic        holding = 1'b0;

  always @(negedge clk) begin
    if (checking && holding && !dut.rst && !(m_axis_tvalid && m_axis_tdata == held_data && m_axis_tlast == held_last
                     && m_axis_tuser == held_user)) begin
      fail("output changed while it waited");
    end

    // the beat on the port now moves at the next rising edge if the sink takes it
    m_axis_tready = $urandom_range(99) >= sink_stall_pct;
    holding = m_axis_tvalid && !m_axis_tready && !dut.rst;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;
    held_user = m_axis_tuser;

    if (checking && m_axis_tvalid && m_axis_tready) begin
      if (expected.size() == 0) begin
        fail("output beat with no tile expected");
      end else begin
        job_t job;
        int   want;
        job = expected[0];
        want = expect_pixels[(job.set * CASE_TILES + job.tile) * OUT_BEATS + out_beat];
        if (m_axis_tdata !== 16'(want)) begin
          fail($sformatf("tile %0d set %0d beat %0d: pixel %0h, expected %0h", job.tile, job.set, out_beat,
                         m_axis_tdata, want));
        end
        if (m_axis_tuser !== (out_beat == 0)) begin
          fail($sformatf("tile %0d beat %0d: tuser %b", job.tile, out_beat, m_axis_tuser));
        end
        if (m_axis_tlast !== (out_beat % OUT == OUT - 1)) begin
          fail($sformatf("tile %0d beat %0d: tlast %b", job.tile, out_beat, m_axis_tlast));
        end
        if (out_beat == 0) begin
          tile_start_cycles.push_back(cycle);
        end
        out_beat++;
        if (out_beat == OUT_BEATS) begin
          out_beat = 0;
          tiles_out++;
          void'(expected.pop_front());
        end
      end
    end
  end

  // no port takes a transfer in reset
  logic in_reset = 1'b0;

  always @(negedge clk) begin
    if (in_reset && (s_axis_tready || m_axis_tvalid)) begin
      fail("port active in reset");
    end
    in_reset = dut.rst;
  end

  // source
  int beats_sent = 0;

  task automatic send_beat(input logic [11:0] pixel, input logic user, input logic last);
    logic taken;
    while ($urandom_range(99) < source_gap_pct) begin
      s_axis_tvalid = 1'b0;
      @(negedge clk);
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = {4'($urandom), pixel};
    s_axis_tuser = user;
    s_axis_tlast = last;
    do begin
      taken = s_axis_tready;
      @(negedge clk);
    end while (!taken);
    s_axis_tvalid = 1'b0;
    beats_sent++;
  endtask

  // a tile, or its first beats when cut short; a clk reset on the way loses it
  int resets = 0;

  task automatic send_tile(input job_t job, input int beats = TILE_BEATS);
    int resets_before;
    resets_before = resets;
    for (int i = 0; i < beats; i++) begin
      send_beat(tile_pixels[job.tile * TILE_BEATS + i], i == 0, i % N == N - 1);
    end
    if (beats == TILE_BEATS && resets == resets_before) expected.push_back(job);
  endtask

  // register ring
  logic [31:0] ring_reply;

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {5'd0, write, 2'b00, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    while (!ring_out_valid) @(negedge ring_clk);
    ring_reply = ring_out_data;
    if (!ring_reply[25]) fail("ring word not executed");
  endtask

  int active_set = 0;

  // copy a set into the shadow registers and commit it, to be taken at the next tile start
  task automatic commit_set(input int set);
    do begin
      ring_access(1'b0, ADDR_STATUS, '0);
    end while (ring_reply[0]);
    for (int r = 0; r < REGISTERS; r++) begin
      ring_access(1'b1, 8'(r), set_values[set * REGISTERS + r]);
    end
    ring_access(1'b1, ADDR_COMMIT, '0);
    if (ring_reply[24]) fail("commit refused");
    repeat (8) @(negedge clk);
    active_set = set;
  endtask

  task automatic send_jobs(input job_t jobs [$]);
    foreach (jobs[j]) begin
      if (jobs[j].set != active_set) commit_set(jobs[j].set);
      send_tile(jobs[j]);
    end
  endtask

  task automatic reset_clk_domain();
    @(negedge clk);
    rst_n = 1'b0;
    resets++;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    expected.delete();
    out_beat = 0;
    active_set = 0;
  endtask

  task automatic wait_outputs(input int limit);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() != 0) fail($sformatf("%0d tiles never left", expected.size()));
  endtask

  // line latency: first read of the first line of a pass to its first word written
  int read_cycle = -1;
  int line_latency = -1;

  always @(negedge clk) begin
    if (checking && read_cycle < 0 && dut.u_buf_in_a.read_active && dut.u_buf_in_a.read_count == '0) begin
      read_cycle = cycle;
    end
    if (read_cycle >= 0 && line_latency < 0 && dut.u_buf_int_1.write_word) begin
      line_latency = cycle - read_cycle;
    end
  end

  // tests
  job_t jobs [$];

  initial begin
    int tile_period;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", half_period)) half_period = half_period / 2.0;
    void'($urandom(seed));
    if (CASE_POINTS != POINTS) begin
      $display("BENCH FAIL: vectors are for %0d points", CASE_POINTS);
      $finish;
    end

    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    case (test_name)
      "workload": begin
        // source always valid, sink always ready, a flat set and a rotation
        for (int s = 0; s < 2; s++) begin
          for (int t = 0; t < CASE_TILES; t++) jobs.push_back('{tile: t, set: s});
        end
        send_jobs(jobs);
        wait_outputs(4 * PERIOD_LIMIT);
        tile_period = 0;
        for (int i = 1; i < CASE_TILES; i++) begin
          tile_period = max(tile_period, tile_start_cycles[i] - tile_start_cycles[i - 1]);
        end
        $display("line latency %0d, tile period %0d, ideal %0d", line_latency, tile_period,
                 3 * N * N - 14 + 2 * line_latency);
        $display("FIGURE tile_cycles %0d", tile_period);
        if (tile_period != 3 * N * N - 14 + 2 * line_latency) fail("tile period is not the ideal one");
        if (tile_period > PERIOD_LIMIT) fail("tile period over the limit");
        if (line_latency > 176) fail("line latency over 176");
      end
      "stalls": begin
        // random gaps at the source and stalls at the sink, sets changed between tiles
        source_gap_pct = 30;
        sink_stall_pct = 40;
        for (int i = 0; i < 8; i++) jobs.push_back('{tile: $urandom_range(CASE_TILES - 1), set: (i / 3) + 1});
        send_jobs(jobs);
        wait_outputs(8 * PERIOD_LIMIT);
      end
      "hold": begin
        // a sink that stops for longer than a tile period backs up into the input
        sink_stall_pct = 100;
        for (int i = 0; i < 4; i++) jobs.push_back('{tile: i, set: 2});
        fork
          send_jobs(jobs);
          begin
            repeat (5 * PERIOD_LIMIT) @(negedge clk);
            if (expected.size() != 2 || s_axis_tready) fail("input not held back by the output");
            sink_stall_pct = 0;
          end
        join
        wait_outputs(4 * PERIOD_LIMIT);
      end
      "framing": begin
        // beats before TUSER are dropped, TUSER inside a tile restarts it, TLAST is ignored
        for (int i = 0; i < 300; i++) send_beat(12'($urandom), 1'b0, 1'($urandom));
        send_tile('{tile: 1, set: 0}, 777);
        send_tile('{tile: 2, set: 0}, TILE_BEATS - 1);
        send_tile('{tile: 3, set: 0});
        for (int i = 0; i < 100; i++) send_beat(12'($urandom), 1'b0, 1'b1);
        commit_set(1);
        send_tile('{tile: 4, set: 1});
        wait_outputs(4 * PERIOD_LIMIT);
      end
      "reset": begin
        // a clk reset in mid-traffic drops the tiles inside, and the source carries on mid-tile
        sink_stall_pct = 20;
        commit_set(3);
        fork
          begin
            send_tile('{tile: 0, set: 3});
            send_tile('{tile: 5, set: 3});
            send_tile('{tile: 2, set: 3});
          end
          begin
            wait (tiles_out == 1);
            repeat (1000) @(negedge clk);
            reset_clk_domain();
          end
        join_any
        wait fork;
        send_tile('{tile: 4, set: 0});
        send_tile('{tile: 1, set: 0});
        wait_outputs(4 * PERIOD_LIMIT);
      end
      "margins": begin
        // every margin, whose output rows start at every lane of a word; only the engine model gives the results
        if (!ENGINE_MODEL) fail("the margins test needs the engine model");
        sink_stall_pct = 10;
        for (int m = 0; m < MARGIN_SETS; m++) jobs.push_back('{tile: m % CASE_TILES, set: CASE_SETS + m});
        send_jobs(jobs);
        wait_outputs(4 * PERIOD_LIMIT);
      end
      default: fail($sformatf("no test %s", test_name));
    endcase

    repeat (20) @(negedge clk);
    if (expected.size() != 0 || out_beat != 0) fail("output incomplete");
    $display("%0d tiles out, %0d beats sent, %0d cycles", tiles_out, beats_sent, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  function automatic int max(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // watchdog
  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
