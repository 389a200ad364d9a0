module fft_cmul_tb;
  import rot_pkg::*;

  `include "cases.svh"

  localparam int SAMPLES = CASE_LINES * POINTS;
  localparam int PHASES = 1 << PHASE_BITS;
  localparam int RANDOM_CYCLES = 100000;
  localparam int NYQUIST_POSITION = 1;
  localparam real PI = 3.14159265358979323846;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // the table feeds both multipliers, or the bench drives any twiddle
  logic [PHASE_BITS-1:0] phase = '0;
  logic signed [SAMPLE_BITS-1:0] table_cosine;
  logic signed [SAMPLE_BITS-1:0] table_sine;
  logic use_table = 1'b1;
  logic signed [SAMPLE_BITS-1:0] free_cosine = '0;
  logic signed [SAMPLE_BITS-1:0] free_sine = '0;
  logic signed [SAMPLE_BITS-1:0] in_re = '0;
  logic signed [SAMPLE_BITS-1:0] in_im = '0;
  logic signed [SAMPLE_BITS-1:0] cosine;
  logic signed [SAMPLE_BITS-1:0] sine;
  logic signed [SAMPLE_BITS-1:0] short_re;
  logic signed [SAMPLE_BITS-1:0] short_im;
  logic signed [SAMPLE_BITS-1:0] long_re;
  logic signed [SAMPLE_BITS-1:0] long_im;

  assign cosine = use_table ? table_cosine : free_cosine;
  assign sine = use_table ? table_sine : free_sine;

  rot_sine_rom u_table (
    .clk    (clk),
    .phase  (phase),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  rot_cmul #(
    .LATENCY (3)
  ) u_short (
    .clk    (clk),
    .in_re  (in_re),
    .in_im  (in_im),
    .cosine (cosine),
    .sine   (sine),
    .out_re (short_re),
    .out_im (short_im)
  );

  rot_cmul #(
    .LATENCY (4)
  ) u_long (
    .clk    (clk),
    .in_re  (in_re),
    .in_im  (in_im),
    .cosine (cosine),
    .sine   (sine),
    .out_re (long_re),
    .out_im (long_im)
  );

  // vectors: spectra and phases in, rotated spectra out
  logic [SAMPLE_BITS-1:0] spectra [2 * SAMPLES];
  logic [PHASE_BITS-1:0] phases [SAMPLES];
  logic [SAMPLE_BITS-1:0] rotated [2 * SAMPLES];
  string folder;

  initial begin
    if (!$value$plusargs("cases=%s", folder))
      $fatal(1, "no +cases=FOLDER given");
    if (CASE_POINTS != POINTS)
      $fatal(1, "vectors are for %0d points, the design has %0d", CASE_POINTS, POINTS);
    $readmemh({folder, "/lines_fwd.hex"}, spectra);
    $readmemh({folder, "/lines_phase.hex"}, phases);
    $readmemh({folder, "/lines_rot.hex"}, rotated);
  end

  // references straight from the arithmetic rules
  function automatic int table_entry(int i);
    if (i == QUARTER)
      return 1 << TABLE_FRACTION;
    return int'($floor((1 << TABLE_FRACTION) * $sin(2.0 * PI * i / PHASES) + 0.5));
  endfunction

  function automatic int sine_of(int f);
    int quadrant;
    int rest;
    quadrant = (f % PHASES) / QUARTER;
    rest = f % QUARTER;
    case (quadrant)
      0: return table_entry(rest);
      1: return table_entry(QUARTER - rest);
      2: return -table_entry(rest);
      default: return -table_entry(QUARTER - rest);
    endcase
  endfunction

  function automatic int round_saturate(longint value);
    longint quotient;
    longint remainder;
    quotient = value >>> TABLE_FRACTION;
    remainder = value - (quotient <<< TABLE_FRACTION);
    if (remainder > (1 << (TABLE_FRACTION - 1)) || (remainder == (1 << (TABLE_FRACTION - 1)) && quotient[0]))
      quotient++;
    if (quotient > 32767)
      return 32767;
    if (quotient < -32768)
      return -32768;
    return int'(quotient);
  endfunction

  // checkers
  typedef struct {
    int tag;
    int re;
    int im;
  } expected_t;

  expected_t history [$];
  logic [PHASE_BITS-1:0] last_phase = '0;
  logic table_armed = 1'b0;
  logic multiply_armed = 1'b0;
  int tag = -1;
  int cycle = 0;
  int table_checked = 0;
  int multiply_checked = 0;
  int vector_checked = 0;
  int errors = 0;

  always @(posedge clk) begin
    expected_t entry;
    cycle <= cycle + 1;

    if (table_armed) begin
      if (int'(table_cosine) != sine_of(int'(last_phase) + QUARTER) || int'(table_sine) != sine_of(int'(last_phase)))
        report($sformatf("phase %0d: table gives %0d %0d, expected %0d %0d", last_phase,
                         table_cosine, table_sine, sine_of(int'(last_phase) + QUARTER),
                         sine_of(int'(last_phase))));
      table_checked++;
    end
    last_phase <= phase;
    table_armed <= 1'b1;

    entry.tag = multiply_armed ? tag : -2;
    entry.re = round_saturate(longint'(in_re) * cosine - longint'(in_im) * sine);
    entry.im = round_saturate(longint'(in_re) * sine + longint'(in_im) * cosine);
    history.push_front(entry);
    if (history.size() > 5)
      void'(history.pop_back());
    if (history.size() > 4) begin
      check_multiply("LATENCY 3", history[3], short_re, short_im);
      check_multiply("LATENCY 4", history[4], long_re, long_im);
    end
  end

  task automatic check_multiply(string name, expected_t entry, logic signed [SAMPLE_BITS-1:0] re,
                                logic signed [SAMPLE_BITS-1:0] im);
    int position;
    if (entry.tag == -2)
      return;
    if (int'(re) != entry.re || int'(im) != entry.im)
      report($sformatf("%s: got %0d %0d, expected %0d %0d", name, re, im, entry.re, entry.im));
    multiply_checked++;
    if (entry.tag < 0)
      return;
    // the rotator, not the multiplier, clears the imaginary part of the Nyquist bin
    position = entry.tag;
    if (re !== rotated[2 * position] ||
        (position % POINTS != NYQUIST_POSITION && im !== rotated[2 * position + 1]))
      report($sformatf("%s sample %0d: got %0d %0d, vectors give %0d %0d", name, position, re, im,
                       $signed(rotated[2 * position]), $signed(rotated[2 * position + 1])));
    vector_checked++;
  endtask

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // stimulus
  function automatic logic signed [SAMPLE_BITS-1:0] random_operand();
    case ($urandom_range(7))
      0: return 16'sh8000;
      1: return 16'sh7fff;
      2: return SAMPLE_BITS'($signed($urandom_range(3)) - 1);
      3: return SAMPLE_BITS'(1 << $urandom_range(14));
      4: return -SAMPLE_BITS'(1 << $urandom_range(14));
      default: return SAMPLE_BITS'($urandom);
    endcase
  endfunction

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // every phase of the table, with random samples
    for (int f = 0; f < PHASES + 1; f++) begin
      @(negedge clk);
      phase = PHASE_BITS'(f);
      in_re = random_operand();
      in_im = random_operand();
      multiply_armed = f > 0;
    end

    // the rotator's vectors: the sample follows its phase by the table's clock
    for (int k = 0; k <= SAMPLES; k++) begin
      @(negedge clk);
      if (k < SAMPLES)
        phase = phases[k];
      if (k > 0) begin
        in_re = spectra[2 * (k - 1)];
        in_im = spectra[2 * (k - 1) + 1];
        tag = k - 1;
      end
    end

    // any twiddle, with extremes and ties
    @(negedge clk);
    tag = -1;
    use_table = 1'b0;
    repeat (RANDOM_CYCLES) begin
      @(negedge clk);
      in_re = random_operand();
      in_im = random_operand();
      free_cosine = random_operand();
      free_sine = random_operand();
    end

    repeat (6)
      @(negedge clk);
    if (table_checked < PHASES || vector_checked != 2 * SAMPLES)
      report($sformatf("only %0d phases and %0d vector samples checked", table_checked, vector_checked));
    $display("fft_cmul_tb p%0d: %0d table reads, %0d products, %0d vector samples checked, %0d errors",
             POINTS, table_checked, multiply_checked, vector_checked, errors);
    if (errors != 0)
      $fatal(1, "fft_cmul_tb failed");
    $finish;
  end

endmodule
