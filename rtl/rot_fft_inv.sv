module rot_fft_inv
  import rot_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          in_valid,
  input  logic signed [SAMPLE_BITS-1:0] in_re,
  input  logic signed [SAMPLE_BITS-1:0] in_im,
  output logic                          out_valid,
  output logic [LOG2_POINTS-1:0]        out_index,
  output logic signed [SAMPLE_BITS-1:0] out_re
);

  localparam int STAGES = LOG2_POINTS;
  localparam int TWIDDLES = (STAGES - 1) / 2;
  localparam int TWIDDLE_LATENCY = 3;
  // clocks from a sample in to the same index out
  localparam int INV_LATENCY = (POINTS - 1) + STAGES + TWIDDLE_LATENCY * TWIDDLES;

  logic node_valid [STAGES+1];
  logic signed [SAMPLE_BITS-1:0] node_re [STAGES+1];
  logic signed [SAMPLE_BITS-1:0] node_im [STAGES+1];

  assign node_valid[0] = in_valid;
  assign node_re[0] = in_re;
  assign node_im[0] = in_im;

  // stages of 1 up to N/2, twiddles before each pair with a block of 8 or more
  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    localparam int DELAY = 1 << (s - 1);
    localparam bit SECOND = s >= 2 && (STAGES - s) % 2 == 0;
    localparam bit FIRST = (STAGES - s) % 2 == 1;

    logic twiddled_valid;
    logic signed [SAMPLE_BITS-1:0] twiddled_re;
    logic signed [SAMPLE_BITS-1:0] twiddled_im;

    if (FIRST && DELAY >= 2) begin : g_twiddle
      rot_fft_twiddle #(
        .BLOCK     (4 * DELAY),
        .CONJUGATE (1'b1)
      ) u_twiddle (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (node_valid[s-1]),
        .in_re     (node_re[s-1]),
        .in_im     (node_im[s-1]),
        .out_valid (twiddled_valid),
        .out_re    (twiddled_re),
        .out_im    (twiddled_im)
      );
    end else begin : g_direct
      assign twiddled_valid = node_valid[s-1];
      assign twiddled_re = node_re[s-1];
      assign twiddled_im = node_im[s-1];
    end

    rot_fft_stage #(
      .DELAY       (DELAY),
      .INVERSE     (1'b1),
      .ROTATE      (SECOND),
      .REAL_OUTPUT (s == STAGES)
    ) u_stage (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (twiddled_valid),
      .in_re     (twiddled_re),
      .in_im     (twiddled_im),
      .out_valid (node_valid[s]),
      .out_re    (node_re[s]),
      .out_im    (node_im[s])
    );
  end

  // output position
  always_ff @(posedge clk) begin
    if (rst)
      out_index <= '0;
    else if (node_valid[STAGES])
      out_index <= out_index + LOG2_POINTS'(1);
  end

  assign out_valid = node_valid[STAGES];
  assign out_re = node_re[STAGES];

  // a valid output had its input INV_LATENCY clocks before
  /* verilator lint_off TICKCOUNT */
  latency_check: assert property (@(posedge clk) disable iff (rst) out_valid |-> $past(in_valid, INV_LATENCY));
  /* verilator lint_on TICKCOUNT */

endmodule
