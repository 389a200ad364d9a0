module rot_fft_stage
  import rot_pkg::*;
#(
  parameter int DELAY = 1,
  parameter bit INVERSE = 1'b0,
  parameter bit ROTATE = 1'b0,
  parameter bit REAL_INPUT = 1'b0,
  parameter bit REAL_OUTPUT = 1'b0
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

  // The lower element is turned by -j (forward) or +j (inverse) in the last
  // quarter of its block, which is 4 DELAY long forward and 2 DELAY inverse.
  localparam int PAIR_BIT = $clog2(DELAY);
  localparam int QUARTER_BIT = !ROTATE ? PAIR_BIT : INVERSE ? PAIR_BIT - 1 : PAIR_BIT + 1;
  localparam int INDEX_BITS = (QUARTER_BIT > PAIR_BIT ? QUARTER_BIT : PAIR_BIT) + 1;
  localparam bit COMPLEX = !REAL_INPUT && !REAL_OUTPUT;
  localparam int LINE_WIDTH = COMPLEX ? 2 * SAMPLE_BITS : SAMPLE_BITS;

  // position of the input sample in its line
  logic [INDEX_BITS-1:0] index;

  always_ff @(posedge clk) begin
    if (rst)
      index <= '0;
    else if (in_valid)
      index <= index + INDEX_BITS'(1);
  end

  // valid bits follow the data through the delay line
  logic [DELAY-1:0] valid_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_line <= DELAY'({valid_line, in_valid});
      out_valid <= valid_line[DELAY-1];
    end
  end

  // butterfly mode
  logic lower;
  logic rotate;

  assign lower = in_valid && index[PAIR_BIT];
  assign rotate = ROTATE && index[QUARTER_BIT];

  // turning by -j or +j swaps the parts and flips one sign
  logic signed [SAMPLE_BITS-1:0] lower_re;
  logic negate_re;

  assign lower_re = rotate ? in_im : in_re;
  assign negate_re = rotate && INVERSE;

  // delay line, x[i] while the upper half passes, then x[i] - x[i + DELAY]
  logic [LINE_WIDTH-1:0] line_in;
  logic [LINE_WIDTH-1:0] line_out;

  rot_fft_delay #(
    .WIDTH (LINE_WIDTH),
    .DEPTH (DELAY)
  ) u_line (
    .clk      (clk),
    .in_data  (line_in),
    .out_data (line_out)
  );

  logic signed [SAMPLE_BITS-1:0] held_re;
  logic signed [SAMPLE_BITS-1:0] sum_re;
  logic signed [SAMPLE_BITS-1:0] difference_re;

  rot_fft_butterfly #(
    .INVERSE (INVERSE)
  ) u_butterfly_re (
    .upper      (held_re),
    .lower      (lower_re),
    .negate     (negate_re),
    .sum        (sum_re),
    .difference (difference_re)
  );

  always_ff @(posedge clk)
    out_re <= lower ? sum_re : held_re;

  if (COMPLEX) begin : g_complex
    logic signed [SAMPLE_BITS-1:0] lower_im;
    logic negate_im;
    logic signed [SAMPLE_BITS-1:0] held_im;
    logic signed [SAMPLE_BITS-1:0] sum_im;
    logic signed [SAMPLE_BITS-1:0] difference_im;

    assign lower_im = rotate ? in_re : in_im;
    assign negate_im = rotate && !INVERSE;

    rot_fft_butterfly #(
      .INVERSE (INVERSE)
    ) u_butterfly_im (
      .upper      (held_im),
      .lower      (lower_im),
      .negate     (negate_im),
      .sum        (sum_im),
      .difference (difference_im)
    );

    assign line_in = lower ? {difference_im, difference_re} : {in_im, in_re};
    assign {held_im, held_re} = line_out;

    always_ff @(posedge clk)
      out_im <= lower ? sum_im : held_im;
  end else begin : g_real
    assign line_in = lower ? difference_re : in_re;
    assign held_re = line_out;
    assign out_im = '0;
  end

endmodule
