module rot_fft_butterfly
  import rot_pkg::*;
#(
  parameter bit INVERSE = 1'b0
) (
  input  logic signed [SAMPLE_BITS-1:0] upper,
  input  logic signed [SAMPLE_BITS-1:0] lower,
  input  logic                          negate,
  output logic signed [SAMPLE_BITS-1:0] sum,
  output logic signed [SAMPLE_BITS-1:0] difference
);

  localparam logic signed [SAMPLE_BITS-1:0] LARGEST = {1'b0, {(SAMPLE_BITS - 1){1'b1}}};
  localparam logic signed [SAMPLE_BITS-1:0] SMALLEST = {1'b1, {(SAMPLE_BITS - 1){1'b0}}};

  logic signed [SAMPLE_BITS:0] plus;
  logic signed [SAMPLE_BITS:0] minus;

  assign plus = (SAMPLE_BITS + 1)'(upper) + (SAMPLE_BITS + 1)'(lower);
  assign minus = (SAMPLE_BITS + 1)'(upper) - (SAMPLE_BITS + 1)'(lower);

  assign sum = narrow(negate ? minus : plus);
  assign difference = narrow(negate ? plus : minus);

  function automatic logic signed [SAMPLE_BITS-1:0] narrow(input logic signed [SAMPLE_BITS:0] value);
    if (INVERSE)
      return saturate(value);
    return halve(value);
  endfunction

  function automatic logic signed [SAMPLE_BITS-1:0] saturate(input logic signed [SAMPLE_BITS:0] value);
    if (value[SAMPLE_BITS] == value[SAMPLE_BITS-1])
      return value[SAMPLE_BITS-1:0];
    return value[SAMPLE_BITS] ? SMALLEST : LARGEST;
  endfunction

  // rne(value, 1). The one sum that rounds past full scale, 65535 to 32768,
  // is held at 32767 because the result has only 16 bits.
  function automatic logic signed [SAMPLE_BITS-1:0] halve(input logic signed [SAMPLE_BITS:0] value);
    logic signed [SAMPLE_BITS-1:0] truncated;
    logic round_up;
    truncated = value[SAMPLE_BITS:1];
    round_up = value[1] & value[0] & (truncated != LARGEST);
    return truncated + SAMPLE_BITS'(round_up);
  endfunction

endmodule
