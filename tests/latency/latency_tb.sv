`timescale 1ns/1ps

module latency_tb;

  localparam int N = rot_pkg::POINTS;
  localparam int GROUPS = N / 8;
  localparam int TILES = 2;
  localparam int PASSES = 3;
  localparam int TILE_BEATS = N * N;
  localparam int OUT_BEATS = (N * 7 / 8) * (N * 7 / 8);
  localparam int TIMEOUT_CYCLES = 25 * N * N;

  // clocks
  localparam realtime CLK_HIGH = 0.470;
  localparam realtime CLK_LOW = 0.471;
  localparam realtime RING_HALF = 2.0;
  localparam int RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 10;

  // buffers in the order IN_A, IN_B, INT_1, INT_2
  localparam int BUFFERS = 4;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tuser;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [15:0] scan_out;

  rubicon_rot dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  always begin
    #(CLK_LOW) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  always #(RING_HALF) ring_clk = ~ring_clk;

  // resets and cycle count
  int cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= cycle >= RESET_CYCLES;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_rst_n <= ring_cycle >= RING_RESET_CYCLES;
  end

  // two tiles of random pixels, back to back
  int          beats_in = 0;
  logic [31:0] noise = 32'h1f2e_3d4c;

  assign s_axis_tvalid = rst_n && beats_in < TILES * TILE_BEATS;
  assign s_axis_tuser = beats_in % TILE_BEATS == 0;
  assign s_axis_tdata = {4'h0, noise[11:0]};

  function automatic logic [31:0] next_noise(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      beats_in <= beats_in + 1;
      noise <= next_noise(noise);
    end
  end

  int beats_out = 0;

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid) beats_out <= beats_out + 1;
  end

  // SRAM pins of every buffer
  logic [1:0] ram_ce [BUFFERS];
  logic [1:0] ram_we [BUFFERS];
  logic [7:0] ram_addr [BUFFERS][2];

`define LATENCY_PROBE(index, path) \
  assign ram_ce[index] = {dut.path.u_sram_hi.u_ram.ce_in, dut.path.u_sram_lo.u_ram.ce_in}; \
  assign ram_we[index] = {dut.path.u_sram_hi.u_ram.we_in, dut.path.u_sram_lo.u_ram.we_in}; \
  assign ram_addr[index][0] = dut.path.u_sram_lo.u_ram.addr_in; \
  assign ram_addr[index][1] = dut.path.u_sram_hi.u_ram.addr_in;

  `LATENCY_PROBE(0, u_buf_in_a)
  `LATENCY_PROBE(1, u_buf_in_b)
  `LATENCY_PROBE(2, u_buf_int_1)
  `LATENCY_PROBE(3, u_buf_int_2)

`undef LATENCY_PROBE

  // line records, -1 until seen
  int read_cycle [TILES][PASSES][N];
  int write_cycle [TILES][PASSES][N];
  int lines_started [PASSES];
  int lines_written [PASSES][N];
  int errors = 0;

  initial begin
    foreach (read_cycle[t, p, l]) begin
      read_cycle[t][p][l] = -1;
      write_cycle[t][p][l] = -1;
    end
    foreach (lines_started[p]) lines_started[p] = 0;
    foreach (lines_written[p, l]) lines_written[p][l] = 0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // Input buffers are written by the input unit before pass 1 and by pass 3 after it, and are also
  // read by the output unit, so each one's place in that cycle tells the accesses apart.
  typedef enum {FILLING, PASS_1, AWAITING_PASS_3} in_phase_t;

  in_phase_t in_phase [2] = '{FILLING, FILLING};
  int        in_lines [2] = '{0, 0};
  int        line_reads_left [BUFFERS] = '{0, 0, 0, 0};
  int        line_group [BUFFERS];
  int        line_position [BUFFERS];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        automatic logic access;
        automatic logic write;
        automatic int   word;
        automatic int   pass;

        access = |ram_ce[b];
        if (ram_ce[b] === 2'b11) fail($sformatf("buffer %0d enables both SRAMs", b));
        if (access) begin
          write = ram_ce[b][1] ? ram_we[b][1] : ram_we[b][0];
          word = ram_ce[b][1] ? N * GROUPS / 2 + int'(ram_addr[b][1]) : int'(ram_addr[b][0]);

          // A line's first read is at word line / 8, followed by one read a cycle N / 8 words apart.
          // The output unit starts at the margin row, 4 after reset, so it never reads the row 0 words
          // that mark a line start.
          if (!write) begin
            pass = b < 2 ? 0 : b - 1;
            if (line_reads_left[b] > 0) begin
              line_position[b]++;
              line_reads_left[b]--;
              if (word != line_position[b] * GROUPS + line_group[b]) begin
                fail($sformatf("pass %0d read word %0d, expected %0d", pass + 1, word,
                               line_position[b] * GROUPS + line_group[b]));
              end
            end else if (word < GROUPS && (b >= 2 || in_phase[b] != AWAITING_PASS_3)) begin
              automatic int tile = lines_started[pass] / N;
              automatic int line = lines_started[pass] % N;

              if (word != line / 8) fail($sformatf("pass %0d line %0d starts at word %0d", pass + 1, line, word));
              if (tile < TILES) read_cycle[tile][pass][line] = cycle;
              lines_started[pass]++;
              line_reads_left[b] = N - 1;
              line_group[b] = word;
              line_position[b] = 0;
              if (b < 2) begin
                in_phase[b] = PASS_1;
                in_lines[b]++;
                if (in_lines[b] == N) begin
                  in_phase[b] = AWAITING_PASS_3;
                  in_lines[b] = 0;
                end
              end
            end else if (b >= 2) begin
              fail($sformatf("buffer %0d read word %0d outside a line", b, word));
            end
          end

          // writes: a line's result starts with word line * N / 8
          if (write && (b >= 2 || in_phase[b] == AWAITING_PASS_3)) begin
            pass = b < 2 ? 2 : b - 2;
            if (word % GROUPS == 0) begin
              automatic int line = word / GROUPS;
              automatic int tile = lines_written[pass][line];

              if (tile < TILES) begin
                if (read_cycle[tile][pass][line] < 0) begin
                  fail($sformatf("pass %0d wrote line %0d of tile %0d before reading it", pass + 1, line, tile));
                end
                write_cycle[tile][pass][line] = cycle;
              end
              lines_written[pass][line]++;
              if (b < 2) begin
                in_lines[b]++;
                if (in_lines[b] == N) begin
                  in_phase[b] = FILLING;
                  in_lines[b] = 0;
                end
              end
            end
          end
        end
      end
    end
  end

  // report
  int limit = 176;
  int period_limit = 12900;

  initial begin
    automatic int worst = 0;
    automatic int period;

    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("period_limit=%d", period_limit));

    // the trim drops the last rows, so the output can finish before pass 3 has written them
    wait ((beats_out == TILES * OUT_BEATS && lines_written[PASSES - 1][N - 1] == TILES) || cycle == TIMEOUT_CYCLES);
    if (beats_out != TILES * OUT_BEATS) fail($sformatf("%0d of %0d output beats by the timeout", beats_out, TILES * OUT_BEATS));

    $display("pass  tile  lines  min  max");
    for (int p = 0; p < PASSES; p++) begin
      for (int t = 0; t < TILES; t++) begin
        automatic int low = 1 << 30;
        automatic int high = -1;
        automatic int lines = 0;

        for (int l = 0; l < N; l++) begin
          if (read_cycle[t][p][l] < 0 || write_cycle[t][p][l] < 0) begin
            fail($sformatf("pass %0d tile %0d line %0d: read at %0d, written at %0d", p + 1, t, l,
                           read_cycle[t][p][l], write_cycle[t][p][l]));
          end else begin
            automatic int latency = write_cycle[t][p][l] - read_cycle[t][p][l];

            lines++;
            if (latency < low) low = latency;
            if (latency > high) high = latency;
            if (latency > limit) fail($sformatf("pass %0d tile %0d line %0d: latency %0d over %0d", p + 1, t, l, latency, limit));
          end
        end
        $display("%4d  %4d  %5d  %3d  %3d", p + 1, t, lines, lines > 0 ? low : -1, high);
        if (high > worst) worst = high;
      end
    end

    period = read_cycle[1][0][0] - read_cycle[0][0][0];
    $display("FIGURE line_latency_max %0d", worst);
    $display("FIGURE tile_period %0d", period);
    $display("tile period from the worst latency: %0d", 3 * N * N - 14 + 2 * worst);
    if (read_cycle[0][0][0] < 0 || read_cycle[1][0][0] < 0) fail("pass 1 of a tile never started");
    else if (period > period_limit) fail($sformatf("tile period %0d over %0d", period, period_limit));

    if (errors == 0) begin
      $display("LATENCY PASS");
      $finish;
    end else begin
      $display("LATENCY FAIL, %0d errors", errors);
      $fatal(1, "line latency check failed");
    end
  end

endmodule
