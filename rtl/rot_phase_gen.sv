module rot_phase_gen
  import rot_pkg::*;
#(
  // cycles from cmd_valid to the cosine and sine of the line's first bin
  parameter int LEAD = 75
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          cmd_valid,
  input  logic [COEF_BITS-1:0]          cmd_coef,
  input  logic [SHIFT_BITS-1:0]         cmd_trans,
  input  logic [LINE_BITS-1:0]          cmd_line,

  output logic                          out_nyquist,
  output logic signed [SAMPLE_BITS-1:0] out_cosine,
  output logic signed [SAMPLE_BITS-1:0] out_sine
);

  localparam int SHEAR_SHIFT = COEF_FRACTION + 1 - TRANS_FRACTION;
  localparam int FACTOR_BITS = LINE_BITS + 1;
  localparam int FACTOR_LOW_BITS = FACTOR_BITS / 2;
  localparam int SHEAR_BITS = SHIFT_BITS + SHEAR_SHIFT;
  localparam int SHEAR_LOW_BITS = COEF_BITS + FACTOR_LOW_BITS;
  localparam int SHEAR_HIGH_BITS = SHEAR_BITS - FACTOR_LOW_BITS;
  localparam int BIN_LOW_BITS = LOG2_POINTS / 2;
  localparam int RAMP_HIGH_BITS = SHIFT_BITS - BIN_LOW_BITS;
  localparam int PHASE_SHIFT = LOG2_POINTS - 2;
  localparam int ROM_LATENCY = 1;
  localparam int PIPE = 4 + ROM_LATENCY;
  localparam int START_DELAY = LEAD - PIPE;

  // a shift waits in its slot from three cycles after cmd_valid until the line starts its bins
  localparam int SLOT_COUNT = (START_DELAY - 3) / POINTS + 1;
  localparam int SLOT_BITS = SLOT_COUNT > 1 ? $clog2(SLOT_COUNT) : 1;

  // the first taps of this line also mark the shear stages, to avoid equal registers
  logic [START_DELAY-1:0] lead_line;
  logic                   start;

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_line <= '0;
    end else begin
      lead_line <= {lead_line[START_DELAY-2:0], cmd_valid};
    end
  end

  assign start = lead_line[START_DELAY-1];

  // command register
  logic [COEF_BITS-1:0]  coef;
  logic [LINE_BITS-1:0]  line;
  logic [SHIFT_BITS-1:0] trans;

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      coef <= cmd_coef;
      line <= cmd_line;
      trans <= cmd_trans;
    end
  end

  // line factor 2 line - (N - 1) is odd, and only the top bit of line changes
  logic signed [FACTOR_BITS-1:0] factor;

  assign factor = {~line[LINE_BITS-1], line[LINE_BITS-2:0], 1'b1};

  // shear product in two halves, each only as wide as its own bits
  logic signed [SHEAR_LOW_BITS-1:0] shear_low;
  logic [SHEAR_HIGH_BITS-1:0]       shear_high;
  logic [SHIFT_BITS-1:0]            trans_part;

  always_ff @(posedge clk) begin
    shear_low <= $signed(coef) * $signed({1'b0, factor[FACTOR_LOW_BITS-1:0]});
    shear_high <= SHEAR_HIGH_BITS'($signed(coef) * $signed(factor[FACTOR_BITS-1:FACTOR_LOW_BITS]));
    trans_part <= trans;
  end

  // shear sum
  logic [SHEAR_BITS-1:0] shear;
  logic [SHIFT_BITS-1:0] trans_sum;

  always_ff @(posedge clk) begin
    shear <= SHEAR_BITS'(shear_low) + {shear_high, FACTOR_LOW_BITS'(0)};
    trans_sum <= trans_part;
  end

  // line shift, rounded and kept modulo 256 N
  logic                  shear_round;
  logic [SHIFT_BITS-1:0] shift;

  assign shear_round = shear[SHEAR_SHIFT-1] & ((|shear[SHEAR_SHIFT-2:0]) | shear[SHEAR_SHIFT]);
  assign shift = shear[SHEAR_BITS-1:SHEAR_SHIFT] + trans_sum + SHIFT_BITS'(shear_round);

  // pending shifts, because the next line can enter before this one starts its bins
  logic [SHIFT_BITS-1:0] shift_slot [2**SLOT_BITS];
  logic [SLOT_BITS-1:0]  slot_write;
  logic [SLOT_BITS-1:0]  slot_read;
  logic                  shear_valid;

  assign shear_valid = lead_line[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_write <= '0;
      slot_read <= '0;
    end else begin
      if (shear_valid) begin
        slot_write <= slot_write + 1'b1;
      end
      if (start) begin
        slot_read <= slot_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shear_valid) begin
      shift_slot[slot_write] <= shift;
    end
  end

  // bin counter
  logic                   bin_valid;
  logic [LOG2_POINTS-1:0] bin;
  logic [SHIFT_BITS-1:0]  line_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
      bin <= '0;
    end else if (start) begin
      bin_valid <= 1'b1;
      bin <= '0;
    end else if (bin_valid) begin
      bin_valid <= bin != LOG2_POINTS'(POINTS - 1);
      bin <= bin + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      line_shift <= shift_slot[slot_read];
    end
  end

  // signed frequency index
  logic [LOG2_POINTS-1:0] frequency;

  always_comb begin
    for (int i = 0; i < LOG2_POINTS; i++) begin
      frequency[i] = bin[LOG2_POINTS-1-i];
    end
  end

  // ramp product in two halves
  logic                      part_nyquist;
  logic [SHIFT_BITS-1:0]     ramp_low;
  logic [RAMP_HIGH_BITS-1:0] ramp_high;

  always_ff @(posedge clk) begin
    part_nyquist <= bin == LOG2_POINTS'(1);
    ramp_low <= SHIFT_BITS'(line_shift * frequency[BIN_LOW_BITS-1:0]);
    ramp_high <= RAMP_HIGH_BITS'($signed({1'b0, line_shift}) * $signed(frequency[LOG2_POINTS-1:BIN_LOW_BITS]));
  end

  // ramp sum
  logic                  ramp_nyquist;
  logic [SHIFT_BITS-1:0] ramp;

  always_ff @(posedge clk) begin
    ramp_nyquist <= part_nyquist;
    ramp <= ramp_low + {ramp_high, BIN_LOW_BITS'(0)};
  end

  // phase, negated after rounding because ties to even is symmetric about zero
  logic                  ramp_round;
  logic                  phase_nyquist;
  logic [PHASE_BITS-1:0] phase;

  assign ramp_round = ramp[PHASE_SHIFT-1] & ((|ramp[PHASE_SHIFT-2:0]) | ramp[PHASE_SHIFT]);

  always_ff @(posedge clk) begin
    phase_nyquist <= ramp_nyquist;
    phase <= ~ramp[SHIFT_BITS-1:PHASE_SHIFT] + PHASE_BITS'(!ramp_round);
  end

  // cosine and sine
  rot_sine_rom u_rom (
    .clk    (clk),
    .phase  (phase),
    .cosine (out_cosine),
    .sine   (out_sine)
  );

  always_ff @(posedge clk) begin
    out_nyquist <= phase_nyquist;
  end

endmodule
