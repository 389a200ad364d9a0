module rot_rotator
  import rot_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          in_valid,
  input  logic signed [SAMPLE_BITS-1:0] in_re,
  input  logic signed [SAMPLE_BITS-1:0] in_im,
  input  logic signed [SAMPLE_BITS-1:0] in_cosine,
  input  logic signed [SAMPLE_BITS-1:0] in_sine,
  input  logic                          in_nyquist,

  output logic                          out_valid,
  output logic signed [SAMPLE_BITS-1:0] out_re,
  output logic signed [SAMPLE_BITS-1:0] out_im
);

  localparam int MULTIPLY_LATENCY = 3;

  // complex multiply
  logic signed [SAMPLE_BITS-1:0] product_re;
  logic signed [SAMPLE_BITS-1:0] product_im;

  rot_cmul #(
    .LATENCY (MULTIPLY_LATENCY)
  ) u_cmul (
    .clk    (clk),
    .in_re  (in_re),
    .in_im  (in_im),
    .cosine (in_cosine),
    .sine   (in_sine),
    .out_re (product_re),
    .out_im (product_im)
  );

  // valid and nyquist flag alongside the multiplier
  logic [MULTIPLY_LATENCY-1:0] valid_pipe;
  logic [MULTIPLY_LATENCY-1:0] nyquist_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[MULTIPLY_LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    nyquist_pipe <= {nyquist_pipe[MULTIPLY_LATENCY-2:0], in_nyquist};
  end

  // output register, nyquist bin keeps its real part only
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_pipe[MULTIPLY_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    out_re <= product_re;
    out_im <= nyquist_pipe[MULTIPLY_LATENCY-1] ? '0 : product_im;
  end

endmodule
