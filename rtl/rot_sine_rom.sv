module rot_sine_rom
  import rot_pkg::*;
(
  input  logic                        clk,
  input  logic [PHASE_BITS-1:0]       phase,
  output logic signed [SAMPLE_BITS-1:0] cosine,
  output logic signed [SAMPLE_BITS-1:0] sine
);

  `include "rot_sine_table.svh"

  localparam int REST_BITS = PHASE_BITS - 2;
  localparam int MAGNITUDE_BITS = TABLE_FRACTION + 1;

  logic [1:0] quadrant;
  logic [REST_BITS:0] rest;
  logic [MAGNITUDE_BITS-1:0] rising;
  logic [MAGNITUDE_BITS-1:0] falling;
  logic [MAGNITUDE_BITS-1:0] sine_magnitude;
  logic [MAGNITUDE_BITS-1:0] cosine_magnitude;
  logic sine_negative;
  logic cosine_negative;

  assign quadrant = phase[PHASE_BITS-1 -: 2];
  assign rest = {1'b0, phase[REST_BITS-1:0]};

  // quarter-wave lookups, T[r] and T[256 - r]
  assign rising = SINE_TABLE[rest];
  assign falling = SINE_TABLE[(REST_BITS+1)'(QUARTER) - rest];

  // quadrant folding
  assign sine_magnitude = quadrant[0] ? falling : rising;
  assign cosine_magnitude = quadrant[0] ? rising : falling;
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  // one clock from phase to cosine and sine
  always_ff @(posedge clk) begin
    cosine <= apply_sign(cosine_magnitude, cosine_negative);
    sine <= apply_sign(sine_magnitude, sine_negative);
  end

  function automatic logic signed [SAMPLE_BITS-1:0] apply_sign(
    input logic [MAGNITUDE_BITS-1:0] magnitude,
    input logic negative
  );
    logic signed [SAMPLE_BITS-1:0] value;
    value = signed'(SAMPLE_BITS'(magnitude));
    return negative ? -value : value;
  endfunction

endmodule
