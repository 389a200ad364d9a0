module fft_fwd_tb;
  import rot_pkg::*;

  `include "cases.svh"

  localparam int SAMPLES = CASE_LINES * POINTS;
  localparam int LONG_GAP = 169;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic signed [SAMPLE_BITS-1:0] in_re = '0;
  logic out_valid;
  logic signed [SAMPLE_BITS-1:0] out_re;
  logic signed [SAMPLE_BITS-1:0] out_im;

  rot_fft_fwd dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .out_valid (out_valid),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  always #5 clk = ~clk;

  // vectors
  logic [SAMPLE_BITS-1:0] samples [SAMPLES];
  logic [SAMPLE_BITS-1:0] spectra [2 * SAMPLES];
  string folder;

  initial begin
    if (!$value$plusargs("cases=%s", folder))
      $fatal(1, "no +cases=FOLDER given");
    if (CASE_POINTS != POINTS)
      $fatal(1, "vectors are for %0d points, the design has %0d", CASE_POINTS, POINTS);
    $readmemh({folder, "/lines_in.hex"}, samples);
    $readmemh({folder, "/lines_fwd.hex"}, spectra);
  end

  // monitor and checker
  int cycle = 0;
  int queued [$];
  int pending [$];
  int starts [$];
  int input_count = 0;
  int output_count = 0;
  int checked = 0;
  int errors = 0;

  logic was_reset = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    was_reset <= rst;
    if (rst) begin
      pending.delete();
      starts.delete();
      input_count = 0;
      output_count = 0;
      if (out_valid && was_reset)
        report("output valid during reset");
    end else begin
      if (in_valid) begin
        if (input_count == 0) begin
          if (queued.size() == 0)
            report("input line without a case");
          else
            pending.push_back(queued.pop_front());
          starts.push_back(cycle);
        end
        input_count = (input_count + 1) % POINTS;
      end
      if (out_valid)
        check_output();
    end
  end

  task automatic check_output();
    int line;
    int position;
    if (pending.size() == 0) begin
      report("output valid with no line in flight");
      return;
    end
    line = pending[0];
    if (output_count == 0 && cycle - starts[0] != dut.FWD_LATENCY)
      report($sformatf("line %0d left after %0d clocks, FWD_LATENCY is %0d",
                       line, cycle - starts[0], dut.FWD_LATENCY));
    position = line * POINTS + output_count;
    if (out_re !== spectra[2 * position] || out_im !== spectra[2 * position + 1])
      report($sformatf("line %0d index %0d: got %0d %0d, expected %0d %0d", line, output_count,
                       out_re, out_im, $signed(spectra[2 * position]),
                       $signed(spectra[2 * position + 1])));
    checked++;
    output_count++;
    if (output_count == POINTS) begin
      output_count = 0;
      void'(pending.pop_front());
      void'(starts.pop_front());
    end
  endtask

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // stimulus changes on the falling edge, away from the sampling edge
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_re = SAMPLE_BITS'($urandom);
    end
  endtask

  task automatic send_line(int line, int length);
    queued.push_back(line);
    for (int n = 0; n < length; n++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_re = samples[line * POINTS + n];
    end
  endtask

  task automatic reset(int cycles);
    @(negedge clk);
    rst = 1'b1;
    in_valid = 1'b0;
    queued.delete();
    idle(cycles);
    @(negedge clk);
    rst = 1'b0;
  endtask

  function automatic int random_gap();
    int choice;
    choice = $urandom_range(9);
    if (choice < 4)
      return 0;
    if (choice < 7)
      return $urandom_range(1, 4);
    if (choice < 9)
      return $urandom_range(5, 2 * POINTS);
    return LONG_GAP;
  endfunction

  int seed = 1;
  int expected = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset(16);

    // lines back to back
    for (int line = 0; line < CASE_LINES; line++)
      send_line(line, POINTS);
    idle(LONG_GAP);

    // random gaps between lines
    for (int line = 0; line < CASE_LINES; line++) begin
      send_line(line, POINTS);
      idle(random_gap());
    end

    // a partial line cut by a reset leaves nothing behind
    idle(dut.FWD_LATENCY + POINTS);
    send_line(0, POINTS / 2 + 3);
    reset(2);
    for (int line = CASE_LINES - 1; line >= CASE_LINES - 4; line--)
      send_line(line, POINTS);
    expected = (2 * CASE_LINES + 4) * POINTS;

    idle(dut.FWD_LATENCY + POINTS);
    if (pending.size() != 0)
      report($sformatf("%0d lines still in flight", pending.size()));
    if (checked != expected)
      report($sformatf("%0d samples checked, expected %0d", checked, expected));
    $display("fft_fwd_tb p%0d: latency %0d, %0d samples checked, %0d errors",
             POINTS, dut.FWD_LATENCY, checked, errors);
    if (errors != 0)
      $fatal(1, "fft_fwd_tb failed");
    $finish;
  end

endmodule
