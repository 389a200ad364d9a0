module engine_rotate_tb;
  import rot_pkg::*;

  `include "cases.svh"

  parameter int LEAD = 75;

  localparam int ROTATOR_LATENCY = 4;
  localparam int RANDOM_LINES = 256;
  localparam int LINES = CASE_LINES + RANDOM_LINES;
  localparam int CASE_BINS = CASE_LINES * POINTS;
  localparam int BINS = LINES * POINTS;
  localparam int FIRST_START = 8;
  localparam int WATCHDOG = LINES * (POINTS + 260) + 1000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // vectors
  logic [15:0] case_commands [3 * CASE_LINES];
  logic [15:0] spectra [2 * CASE_BINS];
  logic [15:0] case_phases [CASE_BINS];
  logic [15:0] rotated [2 * CASE_BINS];

  // shift and phase as the specification defines them, for the random commands
  function automatic longint rne(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient++;
    end
    return quotient;
  endfunction

  function automatic longint modulo(longint value, longint divisor);
    longint rest;
    rest = value % divisor;
    return rest < 0 ? rest + divisor : rest;
  endfunction

  function automatic int reference_phase(logic [15:0] coef, logic [15:0] trans, int line, int bin);
    longint shift;
    longint frequency;
    longint points;
    points = longint'(POINTS);
    shift = rne(longint'($signed(coef)) * (2 * longint'(line) - (points - 1)), COEF_FRACTION + 1 - TRANS_FRACTION);
    shift = modulo(shift + longint'($signed(trans)), 256 * points);
    frequency = 0;
    for (int i = 0; i < LOG2_POINTS; i++) begin
      if (bin[i]) begin
        frequency |= longint'(1) << (LOG2_POINTS - 1 - i);
      end
    end
    if (frequency >= points / 2) begin
      frequency -= points;
    end
    return int'(modulo(rne(-frequency * shift, LOG2_POINTS - 2), 1 << PHASE_BITS));
  endfunction

  // random number source
  int unsigned seed;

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

  // the vector cases, then random commands; a quarter of them put the shift on a rounding tie
  logic [15:0] line_coef [LINES];
  logic [15:0] line_trans [LINES];
  int          line_index [LINES];
  int          phases [BINS];
  int          start_cycle [LINES];

  initial begin
    string folder;
    int gaps;

    folder = $sformatf("tests/cases/p%0d", POINTS);
    $readmemh({folder, "/lines_cmd.hex"}, case_commands);
    $readmemh({folder, "/lines_fwd.hex"}, spectra);
    $readmemh({folder, "/lines_phase.hex"}, case_phases);
    $readmemh({folder, "/lines_rot.hex"}, rotated);

    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed = seed * 32'h9E3779B9 + 1;

    for (int k = 0; k < LINES; k++) begin
      if (k < CASE_LINES) begin
        line_coef[k] = case_commands[3 * k];
        line_trans[k] = case_commands[3 * k + 1];
        line_index[k] = int'(case_commands[3 * k + 2]);
        for (int bin = 0; bin < POINTS; bin++) begin
          phases[k * POINTS + bin] = int'(case_phases[k * POINTS + bin]);
          if (phases[k * POINTS + bin] != reference_phase(line_coef[k], line_trans[k], line_index[k], bin)) begin
            $error("line %0d bin %0d: vector phase %0d differs from the formula", k, bin, phases[k * POINTS + bin]);
          end
        end
      end else begin
        line_coef[k] = 16'(next_random());
        if (k % 4 == 0) begin
          line_coef[k][6:0] = 7'h40;
        end
        line_trans[k] = 16'(next_random());
        line_index[k] = int'(next_random() % POINTS);
        for (int bin = 0; bin < POINTS; bin++) begin
          phases[k * POINTS + bin] = reference_phase(line_coef[k], line_trans[k], line_index[k], bin);
        end
      end
      start_cycle[k] = k == 0 ? FIRST_START : start_cycle[k-1] + POINTS + (gaps != 0 ? draw_gap() : 0);
    end
  end

  // devices under test
  logic                          cmd_valid;
  logic [COEF_BITS-1:0]          cmd_coef;
  logic [TRANS_BITS-1:0]         cmd_trans;
  logic [LINE_BITS-1:0]          cmd_line;
  logic                          phase_nyquist;
  logic signed [SAMPLE_BITS-1:0] phase_cosine;
  logic signed [SAMPLE_BITS-1:0] phase_sine;

  rot_phase_gen #(
    .LEAD (LEAD)
  ) u_phase_gen (
    .clk         (clk),
    .rst         (rst),
    .cmd_valid   (cmd_valid),
    .cmd_coef    (cmd_coef),
    .cmd_trans   (cmd_trans[SHIFT_BITS-1:0]),
    .cmd_line    (cmd_line),
    .out_nyquist (phase_nyquist),
    .out_cosine  (phase_cosine),
    .out_sine    (phase_sine)
  );

  logic                          fwd_valid;
  logic [LOG2_POINTS-1:0]        fwd_index;
  logic signed [SAMPLE_BITS-1:0] fwd_re;
  logic signed [SAMPLE_BITS-1:0] fwd_im;
  logic                          rot_valid;
  logic signed [SAMPLE_BITS-1:0] rot_re;
  logic signed [SAMPLE_BITS-1:0] rot_im;

  rot_rotator u_rotator (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (fwd_valid),
    .in_re      (fwd_re),
    .in_im      (fwd_im),
    .in_cosine  (phase_cosine),
    .in_sine    (phase_sine),
    .in_nyquist (phase_nyquist),
    .out_valid  (rot_valid),
    .out_re     (rot_re),
    .out_im     (rot_im)
  );

  // stimulus, set one cycle ahead; random lines carry random spectra
  int cycle = 0;
  int cmd_case = 0;
  int fwd_case = 0;

  always @(posedge clk) begin
    int next;
    int bin;
    cycle <= cycle + 1;
    next = cycle + 1;
    rst <= next < 4;

    cmd_valid <= 1'b0;
    cmd_coef <= 16'(next_random());
    cmd_trans <= 16'(next_random());
    cmd_line <= LINE_BITS'(next_random());
    if (cmd_case < LINES && next == start_cycle[cmd_case]) begin
      cmd_valid <= 1'b1;
      cmd_coef <= line_coef[cmd_case];
      cmd_trans <= line_trans[cmd_case];
      cmd_line <= LINE_BITS'(line_index[cmd_case]);
      cmd_case <= cmd_case + 1;
    end

    fwd_valid <= 1'b0;
    fwd_index <= LOG2_POINTS'(next_random());
    fwd_re <= 16'(next_random());
    fwd_im <= 16'(next_random());
    if (fwd_case < LINES && next >= start_cycle[fwd_case] + LEAD) begin
      bin = next - start_cycle[fwd_case] - LEAD;
      fwd_valid <= 1'b1;
      fwd_index <= LOG2_POINTS'(bin);
      if (fwd_case < CASE_LINES) begin
        fwd_re <= spectra[2 * (fwd_case * POINTS + bin)];
        fwd_im <= spectra[2 * (fwd_case * POINTS + bin) + 1];
      end
      if (bin == POINTS - 1) begin
        fwd_case <= fwd_case + 1;
      end
    end
  end

  // checks
  int errors = 0;
  int phase_count = 0;
  int rot_count = 0;

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    int k;
    int bin;
    int due;

    if (!rst && phase_nyquist != (fwd_valid && fwd_index == 1)) begin
      fail($sformatf("nyquist flag %0b, forward valid %0b at bin %0d", phase_nyquist, fwd_valid, fwd_index));
    end

    if (!rst && phase_count < BINS) begin
      k = phase_count / POINTS;
      bin = phase_count % POINTS;
      due = start_cycle[k] + LEAD + bin - 1;
      if (cycle == due) begin
        if (int'(u_phase_gen.phase) != phases[phase_count]) begin
          fail($sformatf("line %0d bin %0d: phase %0d at cycle %0d, expected %0d",
                         k, bin, u_phase_gen.phase, cycle, phases[phase_count]));
        end
        phase_count <= phase_count + 1;
      end
    end

    if (!rst && rot_valid) begin
      k = rot_count / POINTS;
      bin = rot_count % POINTS;
      due = start_cycle[k] + LEAD + bin + ROTATOR_LATENCY;
      if (cycle != due) begin
        fail($sformatf("line %0d bin %0d at cycle %0d, expected at %0d", k, bin, cycle, due));
      end else if (k < CASE_LINES
                   && (rot_re != rotated[2 * rot_count] || rot_im != rotated[2 * rot_count + 1])) begin
        fail($sformatf("line %0d bin %0d: (%0d, %0d), expected (%0d, %0d)", k, bin, rot_re, rot_im,
                       $signed(rotated[2 * rot_count]), $signed(rotated[2 * rot_count + 1])));
      end else if (bin == 1 && rot_im != 0) begin
        fail($sformatf("line %0d: nyquist bin has imaginary part %0d", k, rot_im));
      end
      rot_count <= rot_count + 1;
    end
  end

  // end of run
  initial begin
    if (CASE_POINTS != POINTS) begin
      $error("vectors for %0d points, design has %0d", CASE_POINTS, POINTS);
      $display("BENCH FAIL");
      $finish;
    end
    wait (rot_count == BINS || cycle == WATCHDOG);
    repeat (300) @(posedge clk);
    if (rot_count != BINS || phase_count != BINS) begin
      fail($sformatf("%0d phases and %0d rotated bins, expected %0d", phase_count, rot_count, BINS));
    end
    $display("lines %0d (%0d from vectors), phases %0d, rotated bins %0d, errors %0d",
             LINES, CASE_LINES, phase_count, rot_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
