module rot_engine
  import rot_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          in_valid,
  input  logic                          in_first,
  input  logic signed [SAMPLE_BITS-1:0] in_sample,
  input  line_cmd_t                     in_cmd,

  output logic                          out_valid,
  output logic                          out_first,
  output logic [LOG2_POINTS-1:0]        out_index,
  output logic signed [SAMPLE_BITS-1:0] out_sample,
  output line_cmd_t                     out_cmd,

  output logic                          busy
);

  // latencies must match the transforms, which the phase alignment assertions check
  localparam int TWIDDLE_LATENCY = 3;
  localparam int TRANSFORM_LATENCY = (POINTS - 1) + LOG2_POINTS + TWIDDLE_LATENCY * ((LOG2_POINTS - 1) / 2);
  localparam int FORWARD_LATENCY = TRANSFORM_LATENCY;
  localparam int ROTATOR_LATENCY = 4;
  localparam int INVERSE_LATENCY = TRANSFORM_LATENCY;
  localparam int ENGINE_LATENCY = FORWARD_LATENCY + ROTATOR_LATENCY + INVERSE_LATENCY + 1;

  // lines whose commands are held at once, counted when the oldest leaves
  localparam int COMMAND_COUNT = 1 + (ENGINE_LATENCY - 1) / POINTS;
  localparam int COMMAND_BITS = COMMAND_COUNT > 1 ? $clog2(COMMAND_COUNT) : 1;

  // clock gate, open in reset and while a line is in flight
  logic gclk;

  rot_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | in_valid | busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // forward transform
  logic                          forward_valid;
  logic signed [SAMPLE_BITS-1:0] forward_re;
  logic signed [SAMPLE_BITS-1:0] forward_im;

  rot_fft_fwd u_forward (
    .clk       (gclk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_re     (in_sample),
    .out_valid (forward_valid),
    .out_re    (forward_re),
    .out_im    (forward_im)
  );

  // phase ramp
  logic                          phase_nyquist;
  logic signed [SAMPLE_BITS-1:0] phase_cosine;
  logic signed [SAMPLE_BITS-1:0] phase_sine;

  rot_phase_gen #(
    .LEAD (FORWARD_LATENCY)
  ) u_phase_gen (
    .clk         (gclk),
    .rst         (rst),
    .cmd_valid   (in_valid & in_first),
    .cmd_coef    (in_cmd.coef),
    .cmd_trans   (in_cmd.trans),
    .cmd_line    (in_cmd.line),
    .out_nyquist (phase_nyquist),
    .out_cosine  (phase_cosine),
    .out_sine    (phase_sine)
  );

  // rotation
  logic                          rotated_valid;
  logic signed [SAMPLE_BITS-1:0] rotated_re;
  logic signed [SAMPLE_BITS-1:0] rotated_im;

  rot_rotator u_rotator (
    .clk        (gclk),
    .rst        (rst),
    .in_valid   (forward_valid),
    .in_re      (forward_re),
    .in_im      (forward_im),
    .in_cosine  (phase_cosine),
    .in_sine    (phase_sine),
    .in_nyquist (phase_nyquist),
    .out_valid  (rotated_valid),
    .out_re     (rotated_re),
    .out_im     (rotated_im)
  );

  // inverse transform
  logic                          inverse_valid;
  logic [LOG2_POINTS-1:0]        inverse_index;
  logic signed [SAMPLE_BITS-1:0] inverse_re;

  rot_fft_inv u_inverse (
    .clk       (gclk),
    .rst       (rst),
    .in_valid  (rotated_valid),
    .in_re     (rotated_re),
    .in_im     (rotated_im),
    .out_valid (inverse_valid),
    .out_index (inverse_index),
    .out_re    (inverse_re)
  );

  // command queue, pushed at the first input sample and popped at the first output sample
  typedef struct packed {
    logic [1:0]           pass;
    logic [LINE_BITS-1:0] line;
    logic [1:0]           dest;
    logic                 last;
  } line_tag_t;

  line_tag_t              command_queue [2**COMMAND_BITS];
  line_tag_t              out_tag;
  logic [COMMAND_BITS:0]  command_write;
  logic [COMMAND_BITS:0]  command_read;
  logic [COMMAND_BITS:0]  command_write_next;
  logic [COMMAND_BITS:0]  command_read_next;
  logic                   push;
  logic                   pop;

  assign push = in_valid & in_first;
  assign pop = inverse_valid & (inverse_index == '0);
  assign command_write_next = command_write + (COMMAND_BITS+1)'(push);
  assign command_read_next = command_read + (COMMAND_BITS+1)'(pop);

  // busy stays high through the cycle that shows the last output sample, so that the
  // edge which clears out_valid still passes the clock gate
  always_ff @(posedge gclk) begin
    if (rst) begin
      command_write <= '0;
      command_read <= '0;
      busy <= 1'b0;
    end else begin
      command_write <= command_write_next;
      command_read <= command_read_next;
      busy <= (command_write_next != command_read_next) | inverse_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (push) begin
      command_queue[command_write[COMMAND_BITS-1:0]] <= '{
        pass: in_cmd.pass,
        line: in_cmd.line,
        dest: in_cmd.dest,
        last: in_cmd.last
      };
    end
  end

  // output register
  always_ff @(posedge gclk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= inverse_valid;
    end
  end

  always_ff @(posedge gclk) begin
    out_index <= inverse_index;
    out_sample <= inverse_re;
    if (pop) begin
      out_tag <= command_queue[command_read[COMMAND_BITS-1:0]];
    end
  end

  assign out_first = out_valid & (out_index == '0);

  // The coefficient and translation were spent on the phase ramp, so they leave as zero.
  assign out_cmd = '{
    pass: out_tag.pass,
    line: out_tag.line,
    dest: out_tag.dest,
    last: out_tag.last,
    coef: '0,
    trans: '0
  };

  // phase ramp against the forward output, where the second bin of a line is the nyquist bin
  phase_aligned: assert property (@(posedge gclk) disable iff (rst)
    $rose(forward_valid) |=> forward_valid && phase_nyquist);

  nyquist_in_line: assert property (@(posedge gclk) disable iff (rst)
    phase_nyquist |-> forward_valid && $past(forward_valid));

  // whole lines out of the inverse
  line_start: assert property (@(posedge gclk) disable iff (rst)
    $rose(inverse_valid) |-> inverse_index == '0);

  line_unbroken: assert property (@(posedge gclk) disable iff (rst)
    inverse_valid && inverse_index != '0 |-> $past(inverse_valid));

  // command queue bounds
  queue_not_full: assert property (@(posedge gclk) disable iff (rst)
    push |-> (command_write - command_read) != (COMMAND_BITS+1)'(2**COMMAND_BITS));

  queue_not_empty: assert property (@(posedge gclk) disable iff (rst)
    pop |-> command_write != command_read);

endmodule
