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

  `include "rot_sine_table.svh"

  localparam int BLOCK_BITS = $clog2(BLOCK);
  localparam int MULTIPLY_LATENCY = 3;
  localparam int TWIDDLE_BITS = 2 * SAMPLE_BITS;
  localparam int BIT_INDEX_BITS = $clog2(TWIDDLE_BITS);

  typedef enum logic [2:0] {
    BIT_STORED,
    BIT_COPY,
    BIT_INVERTED,
    BIT_ZERO,
    BIT_ONE
  } bit_kind_t;

  typedef struct packed {
    bit_kind_t                 kind;
    logic [BIT_INDEX_BITS-1:0] source;
  } bit_role_t;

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

  // {cosine, sine} for each position q of the block
  localparam logic [BLOCK-1:0][TWIDDLE_BITS-1:0] TABLE = build_table();

  // A block has few distinct twiddles, so some table bits equal a lower bit, or its complement, in
  // every entry, or never change. Only the other bits are registered and the rest are wired from
  // them, because synthesis would merge registers that always hold the same value.
  localparam bit_role_t [TWIDDLE_BITS-1:0] ROLE = bit_roles(TABLE);

  logic [TWIDDLE_BITS-1:0] stored;
  logic [TWIDDLE_BITS-1:0] twiddle;

  for (genvar b = 0; b < TWIDDLE_BITS; b++) begin : g_bit
    if (ROLE[b].kind == BIT_STORED) begin : g_stored
      always_ff @(posedge clk)
        stored[b] <= TABLE[next_index][b];
      assign twiddle[b] = stored[b];
    end else begin : g_wired
      assign stored[b] = 1'b0;
      assign twiddle[b] = wired_bit(ROLE[b].kind, stored[ROLE[b].source]);
    end
  end

  logic signed [SAMPLE_BITS-1:0] cosine;
  logic signed [SAMPLE_BITS-1:0] sine;

  assign {cosine, sine} = twiddle;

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

  // SIN(f) of the specification's sine table
  function automatic logic [SAMPLE_BITS-1:0] table_sine(input int phase);
    int quadrant;
    int rest;
    int magnitude;
    quadrant = (phase / QUARTER) % 4;
    rest = phase % QUARTER;
    magnitude = int'(SINE_TABLE[quadrant % 2 == 1 ? QUARTER - rest : rest]);
    return SAMPLE_BITS'(quadrant >= 2 ? -magnitude : magnitude);
  endfunction

  // e = (q mod B/4) * (b1 + 2 b2), at phase -(1024 / B) e, or +(1024 / B) e for the conjugate
  function automatic logic [BLOCK-1:0][TWIDDLE_BITS-1:0] build_table();
    logic [BLOCK-1:0][TWIDDLE_BITS-1:0] entries;
    int exponent;
    int phase;
    int turn;
    turn = 1 << PHASE_BITS;
    for (int q = 0; q < BLOCK; q++) begin
      exponent = (q % (BLOCK / 4)) * (int'((q & (BLOCK / 2)) != 0) + 2 * int'((q & (BLOCK / 4)) != 0));
      phase = (exponent * (turn / BLOCK)) % turn;
      if (!CONJUGATE)
        phase = (turn - phase) % turn;
      entries[q] = {table_sine((phase + QUARTER) % turn), table_sine(phase)};
    end
    return entries;
  endfunction

  function automatic logic [BLOCK-1:0] table_column(
    input logic [BLOCK-1:0][TWIDDLE_BITS-1:0] entries,
    input logic [BIT_INDEX_BITS-1:0] b
  );
    logic [BLOCK-1:0] column;
    for (int q = 0; q < BLOCK; q++)
      column[q] = entries[q][b];
    return column;
  endfunction

  function automatic bit_role_t [TWIDDLE_BITS-1:0] bit_roles(
    input logic [BLOCK-1:0][TWIDDLE_BITS-1:0] entries
  );
    bit_role_t [TWIDDLE_BITS-1:0] roles;
    bit_role_t role;
    logic [BLOCK-1:0] column;
    logic [BLOCK-1:0] lower_column;
    for (int b = 0; b < TWIDDLE_BITS; b++) begin
      column = table_column(entries, BIT_INDEX_BITS'(b));
      role = '{kind: BIT_STORED, source: '0};
      if (column == '0)
        role.kind = BIT_ZERO;
      else if (column == '1)
        role.kind = BIT_ONE;
      for (int lower = 0; lower < b && role.kind == BIT_STORED; lower++) begin
        lower_column = table_column(entries, BIT_INDEX_BITS'(lower));
        if (lower_column == column)
          role = '{kind: BIT_COPY, source: BIT_INDEX_BITS'(lower)};
        else if (lower_column == ~column)
          role = '{kind: BIT_INVERTED, source: BIT_INDEX_BITS'(lower)};
      end
      roles[b] = role;
    end
    return roles;
  endfunction

  function automatic logic wired_bit(input bit_kind_t kind, input logic source);
    case (kind)
      BIT_COPY: return source;
      BIT_INVERTED: return ~source;
      BIT_ONE: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

endmodule
