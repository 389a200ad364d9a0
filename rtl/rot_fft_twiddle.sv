module rot_fft_twiddle
  import rot_pkg::*;
#(
  parameter int BLOCK = 8,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          in_valid,
  input  logic signed [SAMPLE_BITS-1:0] in_re,
  input  logic signed [SAMPLE_BITS-1:0] in_im,
  output logic                          out_valid,
  output logic signed [SAMPLE_BITS-1:0] out_re,
  output logic signed [SAMPLE_BITS-1:0] out_im
);

  localparam int BLOCK_BITS = $clog2(BLOCK);
  localparam int OFFSET_BITS = BLOCK_BITS - 2;
  localparam int MULTIPLY_LATENCY = 3;

  // The table is addressed with the position of the next input sample, one
  // clock early, so that its registered output meets that sample.
  logic [BLOCK_BITS-1:0] index;
  logic [BLOCK_BITS-1:0] next_index;

  assign next_index = index + BLOCK_BITS'(in_valid);

  always_ff @(posedge clk) begin
    if (rst)
      index <= '0;
    else
      index <= next_index;
  end

  // e = (q mod B/4) * (b1 + 2 b2)
  logic [OFFSET_BITS-1:0] offset;
  logic [1:0] quarter;
  logic [BLOCK_BITS-1:0] exponent;

  assign offset = next_index[OFFSET_BITS-1:0];
  assign quarter = {next_index[OFFSET_BITS], next_index[OFFSET_BITS+1]};
  assign exponent = BLOCK_BITS'(offset) * BLOCK_BITS'(quarter);

  // phase -(1024 / B) e, or +(1024 / B) e for the conjugate
  logic [PHASE_BITS-1:0] step;
  logic [PHASE_BITS-1:0] phase;

  assign step = PHASE_BITS'(exponent) << (PHASE_BITS - BLOCK_BITS);
  assign phase = CONJUGATE ? step : -step;

  logic signed [SAMPLE_BITS-1:0] cosine;
  logic signed [SAMPLE_BITS-1:0] sine;

  rot_sine_rom u_table (
    .clk    (clk),
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  rot_cmul #(
    .LATENCY (MULTIPLY_LATENCY)
  ) u_multiply (
    .clk    (clk),
    .in_re  (in_re),
    .in_im  (in_im),
    .cosine (cosine),
    .sine   (sine),
    .out_re (out_re),
    .out_im (out_im)
  );

  logic [MULTIPLY_LATENCY-1:0] valid_line;

  always_ff @(posedge clk) begin
    if (rst)
      valid_line <= '0;
    else
      valid_line <= MULTIPLY_LATENCY'({valid_line, in_valid});
  end

  assign out_valid = valid_line[MULTIPLY_LATENCY-1];

endmodule
