module rot_fft_fwd
  import rot_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          in_valid,
  input  logic signed [SAMPLE_BITS-1:0] in_re,
  output logic                          out_valid,
  output logic signed [SAMPLE_BITS-1:0] out_re,
  output logic signed [SAMPLE_BITS-1:0] out_im
);

  localparam int STAGES = LOG2_POINTS;
  localparam int TWIDDLES = (STAGES - 1) / 2;
  localparam int TWIDDLE_LATENCY = 3;
  // clocks from a sample in to the same index out
  localparam int FWD_LATENCY = (POINTS - 1) + STAGES + TWIDDLE_LATENCY * TWIDDLES;

  logic node_valid [STAGES+1];
  logic signed [SAMPLE_BITS-1:0] node_re [STAGES+1];
  logic signed [SAMPLE_BITS-1:0] node_im [STAGES+1];

  assign node_valid[0] = in_valid;
  assign node_re[0] = in_re;
  assign node_im[0] = '0;

  // stages of N/2 down to 1, twiddles after each pair with a block of 8 or more
  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    localparam int DELAY = POINTS >> s;
    localparam bit SECOND = s % 2 == 0;

    logic stage_valid;
    logic signed [SAMPLE_BITS-1:0] stage_re;
    logic signed [SAMPLE_BITS-1:0] stage_im;

    rot_fft_stage #(
      .DELAY      (DELAY),
      .INVERSE    (1'b0),
      .ROTATE     (SECOND),
      .REAL_INPUT (s == 1)
    ) u_stage (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (node_valid[s-1]),
      .in_re     (node_re[s-1]),
      .in_im     (node_im[s-1]),
      .out_valid (stage_valid),
      .out_re    (stage_re),
      .out_im    (stage_im)
    );

    if (SECOND && DELAY >= 2) begin : g_twiddle
      rot_fft_twiddle #(
        .BLOCK     (4 * DELAY),
        .CONJUGATE (1'b0)
      ) u_twiddle (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (stage_valid),
        .in_re     (stage_re),
        .in_im     (stage_im),
        .out_valid (node_valid[s]),
        .out_re    (node_re[s]),
        .out_im    (node_im[s])
      );
    end else begin : g_direct
      assign node_valid[s] = stage_valid;
      assign node_re[s] = stage_re;
      assign node_im[s] = stage_im;
    end
  end

  assign out_valid = node_valid[STAGES];
  assign out_re = node_re[STAGES];
  assign out_im = node_im[STAGES];

  // a valid output had its input FWD_LATENCY clocks before
  /* verilator lint_off TICKCOUNT */
  latency_check: assert property (@(posedge clk) disable iff (rst) out_valid |-> $past(in_valid, FWD_LATENCY));
  /* verilator lint_on TICKCOUNT */

endmodule
