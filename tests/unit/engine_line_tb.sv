module engine_line_tb;
  import rot_pkg::*;

  `include "cases.svh"

  localparam int SAMPLES = CASE_LINES * POINTS;
  localparam int FIRST_START = 24;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_LINE = CASE_LINES / 2;
  localparam int WATCHDOG = CASE_LINES * (POINTS + 260) + 2000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // vectors
  logic [15:0] inputs [SAMPLES];
  logic [15:0] commands [3 * CASE_LINES];
  logic [15:0] spectra [2 * SAMPLES];
  logic [15:0] rotated [2 * SAMPLES];
  logic [15:0] results [SAMPLES];

  string folder;

  initial begin
    folder = $sformatf("tests/cases/p%0d", POINTS);
    $readmemh({folder, "/lines_in.hex"}, inputs);
    $readmemh({folder, "/lines_cmd.hex"}, commands);
    $readmemh({folder, "/lines_fwd.hex"}, spectra);
    $readmemh({folder, "/lines_rot.hex"}, rotated);
    $readmemh({folder, "/lines_out.hex"}, results);
  end

  // device under test
  logic                          in_valid;
  logic                          in_first;
  logic signed [SAMPLE_BITS-1:0] in_sample;
  line_cmd_t                     in_cmd;
  logic                          out_valid;
  logic                          out_first;
  logic [LOG2_POINTS-1:0]        out_index;
  logic signed [SAMPLE_BITS-1:0] out_sample;
  line_cmd_t                     out_cmd;
  logic                          busy;

  rot_engine u_dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_sample  (in_sample),
    .in_cmd     (in_cmd),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_index  (out_index),
    .out_sample (out_sample),
    .out_cmd    (out_cmd),
    .busy       (busy)
  );

  // latencies of the stages that are checked
  int forward_latency = u_dut.FORWARD_LATENCY;
  int rotated_latency = u_dut.FORWARD_LATENCY + u_dut.ROTATOR_LATENCY;
  int engine_latency = u_dut.ENGINE_LATENCY;

  // schedule: line starts, back to back or with random gaps, and an optional reset
  int unsigned seed;
  int start_cycle [CASE_LINES];
  int end_cycle [CASE_LINES];
  bit lost [CASE_LINES];
  line_cmd_t line_cmd [CASE_LINES];
  int reset_start;
  int reset_end;

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int draw_gap();
    int unsigned value;
    value = next_random();
    case (value % 8)
      0, 1, 2: return 0;
      3: return 1;
      4, 5: return int'((value >> 3) % 16);
      6: return int'((value >> 3) % 64);
      default: return 100 + int'((value >> 3) % 150);
    endcase
  endfunction

  initial begin
    int gaps;
    int reset_mode;
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 0;
    end
    if (!$value$plusargs("reset=%d", reset_mode)) begin
      reset_mode = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed = seed * 32'h9E3779B9 + 1;

    reset_start = -1;
    reset_end = -1;
    for (int k = 0; k < CASE_LINES; k++) begin
      if (k == 0) begin
        start_cycle[k] = FIRST_START;
      end else begin
        start_cycle[k] = start_cycle[k-1] + POINTS + (gaps != 0 ? draw_gap() : 0);
      end

      // the reset cuts off the end of one line and ends just before the next may start
      if (reset_mode != 0 && k == RESET_LINE) begin
        reset_start = start_cycle[k] + POINTS - RESET_CYCLES;
        reset_end = start_cycle[k] + POINTS;
      end
      line_cmd[k] = line_cmd_t'({next_random(), next_random()});
      line_cmd[k].coef = commands[3 * k];
      line_cmd[k].trans = commands[3 * k + 1];
      line_cmd[k].line = LINE_BITS'(commands[3 * k + 2]);
    end

    // lines in flight while the reset is asserted are dropped
    for (int k = 0; k < CASE_LINES; k++) begin
      end_cycle[k] = start_cycle[k] + engine_latency + POINTS - 1;
      lost[k] = reset_start >= 0 && start_cycle[k] < reset_end && end_cycle[k] >= reset_start;
      if (lost[k]) begin
        end_cycle[k] = reset_start;
      end
    end
  end

  function automatic int line_at(int cycle, int latency);
    for (int k = 0; k < CASE_LINES; k++) begin
      if (cycle >= start_cycle[k] + latency && cycle < start_cycle[k] + latency + POINTS) begin
        return k;
      end
    end
    return -1;
  endfunction

  // stimulus, set one cycle ahead
  int cycle = 0;
  int in_case = 0;

  always @(posedge clk) begin
    int next;
    int sample;
    cycle <= cycle + 1;
    next = cycle + 1;
    rst <= next < 4 || (next >= reset_start && next < reset_end);

    in_valid <= 1'b0;
    in_first <= 1'(next_random());
    in_sample <= 16'(next_random());
    in_cmd <= line_cmd_t'({next_random(), next_random()});
    if (in_case < CASE_LINES && next >= start_cycle[in_case]) begin
      sample = next - start_cycle[in_case];
      if (!(reset_start >= 0 && next >= reset_start && start_cycle[in_case] < reset_end)) begin
        in_valid <= 1'b1;
        in_first <= sample == 0;
        in_sample <= inputs[in_case * POINTS + sample];
        if (sample == 0) begin
          in_cmd <= line_cmd[in_case];
        end
      end
      if (sample == POINTS - 1) begin
        in_case <= in_case + 1;
      end
    end
  end

  // checks
  int errors = 0;
  int forward_count = 0;
  int rotated_count = 0;
  int out_count = 0;
  int expected_count = 0;
  int gated_edges = 0;
  int enabled_edges = 0;

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // the engine returns the line's pass, index, destination and last flag; the
  // coefficient and translation are used up by the phase ramp and leave as zero
  function automatic bit same_tag(line_cmd_t got, line_cmd_t sent);
    return got.pass == sent.pass && got.line == sent.line && got.dest == sent.dest && got.last == sent.last
           && got.coef == '0 && got.trans == '0;
  endfunction

  // true when a sample of line k in a stream may appear at this cycle
  function automatic bit expected_at(int k, int cycle);
    return k >= 0 && (!lost[k] || cycle <= reset_start);
  endfunction

  always @(posedge u_dut.gclk) begin
    gated_edges <= gated_edges + 1;
  end

  always @(posedge clk) begin
    int k;
    int n;
    int index;
    bit in_flight;

    // busy and the clock gate
    in_flight = 1'b0;
    for (int j = 0; j < CASE_LINES; j++) begin
      in_flight |= cycle > start_cycle[j] && cycle <= end_cycle[j];
    end
    if (!rst && busy !== in_flight) begin
      fail($sformatf("busy %0b, lines in flight %0b", busy, in_flight));
    end
    if (!rst && $isunknown({out_valid, out_first})) begin
      fail($sformatf("out_valid %0b, out_first %0b", out_valid, out_first));
    end
    enabled_edges <= enabled_edges + int'(rst || in_valid || in_flight);

    // forward transform
    if (!rst && u_dut.forward_valid) begin
      k = line_at(cycle, forward_latency);
      n = cycle - start_cycle[k] - forward_latency;
      index = 2 * (k * POINTS + n);
      if (!expected_at(k, cycle)) begin
        fail("forward sample outside a line");
      end else if (!lost[k]) begin
        if (u_dut.forward_re != spectra[index] || u_dut.forward_im != spectra[index + 1]) begin
          fail($sformatf("line %0d forward bin %0d: (%0d, %0d), expected (%0d, %0d)",
                         k, n, u_dut.forward_re, u_dut.forward_im,
                         $signed(spectra[index]), $signed(spectra[index + 1])));
        end
        forward_count <= forward_count + 1;
      end
    end

    // rotation
    if (!rst && u_dut.rotated_valid) begin
      k = line_at(cycle, rotated_latency);
      n = cycle - start_cycle[k] - rotated_latency;
      index = 2 * (k * POINTS + n);
      if (!expected_at(k, cycle)) begin
        fail("rotated sample outside a line");
      end else if (!lost[k]) begin
        if (u_dut.rotated_re != rotated[index] || u_dut.rotated_im != rotated[index + 1]) begin
          fail($sformatf("line %0d rotated bin %0d: (%0d, %0d), expected (%0d, %0d)",
                         k, n, u_dut.rotated_re, u_dut.rotated_im,
                         $signed(rotated[index]), $signed(rotated[index + 1])));
        end
        rotated_count <= rotated_count + 1;
      end
    end

    // engine output
    if (!rst && out_valid) begin
      k = line_at(cycle, engine_latency);
      n = cycle - start_cycle[k] - engine_latency;
      if (!expected_at(k, cycle)) begin
        fail("output sample outside a line");
      end else if (!lost[k]) begin
        if (out_index != LOG2_POINTS'(n) || out_first != (n == 0)
            || out_sample != results[k * POINTS + n] || !same_tag(out_cmd, line_cmd[k])) begin
          fail($sformatf("line %0d sample %0d: index %0d first %0b %0d cmd %h, expected %0d cmd %h",
                         k, n, out_index, out_first, out_sample, out_cmd,
                         $signed(results[k * POINTS + n]), line_cmd[k]));
        end
        out_count <= out_count + 1;
      end
    end
    if (!rst && out_first && !out_valid) begin
      fail("out_first without out_valid");
    end
  end

  // end of run
  initial begin
    int lost_lines;
    if (CASE_POINTS != POINTS) begin
      $error("vectors for %0d points, design has %0d", CASE_POINTS, POINTS);
      $display("BENCH FAIL");
      $finish;
    end
    @(posedge clk);
    lost_lines = 0;
    for (int k = 0; k < CASE_LINES; k++) begin
      lost_lines += int'(lost[k]);
    end
    expected_count = (CASE_LINES - lost_lines) * POINTS;

    wait (cycle == end_cycle[CASE_LINES-1] + 40 || cycle == WATCHDOG);
    if (forward_count != expected_count || rotated_count != expected_count || out_count != expected_count) begin
      fail($sformatf("%0d forward, %0d rotated and %0d output samples, expected %0d",
                     forward_count, rotated_count, out_count, expected_count));
    end
    if (gated_edges != enabled_edges) begin
      fail($sformatf("%0d gated clock edges, expected %0d", gated_edges, enabled_edges));
    end
    $display("lines %0d (%0d lost in reset), latency %0d, cycles %0d, gated edges %0d, samples %0d, errors %0d",
             CASE_LINES, lost_lines, engine_latency, cycle, gated_edges, out_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
