module rot_cmul
  import rot_pkg::*;
#(
  // 3, or 4 to register inputs that come from far away
  parameter int LATENCY = 3
) (
  input  logic                          clk,
  input  logic signed [SAMPLE_BITS-1:0] in_re,
  input  logic signed [SAMPLE_BITS-1:0] in_im,
  input  logic signed [SAMPLE_BITS-1:0] cosine,
  input  logic signed [SAMPLE_BITS-1:0] sine,
  output logic signed [SAMPLE_BITS-1:0] out_re,
  output logic signed [SAMPLE_BITS-1:0] out_im
);

  localparam int HALF_BITS = SAMPLE_BITS / 2;
  localparam int PART_BITS = SAMPLE_BITS + HALF_BITS + 1;
  localparam int RE_HIGH_BITS = PART_BITS - 1;
  localparam int SUM_BITS = 2 * SAMPLE_BITS + 1;
  localparam int ROUNDED_BITS = SUM_BITS - TABLE_FRACTION;
  localparam logic signed [SUM_BITS-1:0] HALF_UNIT = SUM_BITS'(1) <<< (TABLE_FRACTION - 1);
  localparam logic signed [SAMPLE_BITS-1:0] LARGEST = {1'b0, {(SAMPLE_BITS - 1){1'b1}}};
  localparam logic signed [SAMPLE_BITS-1:0] SMALLEST = {1'b1, {(SAMPLE_BITS - 1){1'b0}}};

  logic signed [SAMPLE_BITS-1:0] a;
  logic signed [SAMPLE_BITS-1:0] b;
  logic signed [SAMPLE_BITS-1:0] c;
  logic signed [SAMPLE_BITS-1:0] s;

  if (LATENCY == 4) begin : g_input_register
    always_ff @(posedge clk) begin
      a <= in_re;
      b <= in_im;
      c <= cosine;
      s <= sine;
    end
  end else begin : g_input_direct
    assign a = in_re;
    assign b = in_im;
    assign c = cosine;
    assign s = sine;
  end

  // split the twiddle into a signed high and an unsigned low half
  logic signed [HALF_BITS-1:0] cosine_high;
  logic signed [HALF_BITS:0] cosine_low;
  logic signed [HALF_BITS-1:0] sine_high;
  logic signed [HALF_BITS:0] sine_low;

  assign cosine_high = c[SAMPLE_BITS-1:HALF_BITS];
  assign cosine_low = {1'b0, c[HALF_BITS-1:0]};
  assign sine_high = s[SAMPLE_BITS-1:HALF_BITS];
  assign sine_low = {1'b0, s[HALF_BITS-1:0]};

  // Partial sums as wide as their range, so that no top bit copies the one below. The real part's
  // high sum, a difference of two products with signed halves, needs one bit fewer than the others.
  logic signed [RE_HIGH_BITS-1:0] re_high;
  logic signed [PART_BITS-1:0]    re_low;
  logic signed [PART_BITS-1:0]    im_high;
  logic signed [PART_BITS-1:0]    im_low;

  always_ff @(posedge clk) begin
    re_high <= RE_HIGH_BITS'(a) * RE_HIGH_BITS'(cosine_high) - RE_HIGH_BITS'(b) * RE_HIGH_BITS'(sine_high);
    re_low <= PART_BITS'(a) * PART_BITS'(cosine_low) - PART_BITS'(b) * PART_BITS'(sine_low);
    im_high <= PART_BITS'(a) * PART_BITS'(sine_high) + PART_BITS'(b) * PART_BITS'(cosine_high);
    im_low <= PART_BITS'(a) * PART_BITS'(sine_low) + PART_BITS'(b) * PART_BITS'(cosine_low);
  end

  // full sum and round to nearest, ties to even
  logic signed [ROUNDED_BITS-1:0] re_rounded;
  logic signed [ROUNDED_BITS-1:0] im_rounded;

  always_ff @(posedge clk) begin
    re_rounded <= round(combine(PART_BITS'(re_high), re_low));
    im_rounded <= round(combine(im_high, im_low));
  end

  // saturation
  always_ff @(posedge clk) begin
    out_re <= saturate(re_rounded);
    out_im <= saturate(im_rounded);
  end

  function automatic logic signed [SUM_BITS-1:0] combine(
    input logic signed [PART_BITS-1:0] high,
    input logic signed [PART_BITS-1:0] low
  );
    return (SUM_BITS'(high) <<< HALF_BITS) + SUM_BITS'(low) + HALF_UNIT;
  endfunction

  // The sum already holds half a unit, so a tie leaves zeros below the
  // rounded bits, and an odd result is then made even.
  function automatic logic signed [ROUNDED_BITS-1:0] round(input logic signed [SUM_BITS-1:0] value);
    logic tie;
    tie = value[TABLE_FRACTION-1:0] == '0;
    return {value[SUM_BITS-1:TABLE_FRACTION+1], value[TABLE_FRACTION] & ~tie};
  endfunction

  function automatic logic signed [SAMPLE_BITS-1:0] saturate(input logic signed [ROUNDED_BITS-1:0] value);
    logic signed [SAMPLE_BITS-1:0] low;
    low = value[SAMPLE_BITS-1:0];
    if (value == ROUNDED_BITS'(low))
      return low;
    return value[ROUNDED_BITS-1] ? SMALLEST : LARGEST;
  endfunction

endmodule
