module rot_ring
  import rot_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output param_set_t  commit_set,
  output logic        commit_req,
  input  logic        commit_ack,
  input  logic        clk_reset_flag,
  input  logic        cut_flag,
  input  logic        tlast_flag
);

  // ring word fields
  localparam int HOPS_LSB = 27;
  localparam int WRITE_BIT = 26;
  localparam int DONE_BIT = 25;
  localparam int REFUSED_BIT = 24;
  localparam int ADDRESS_LSB = 16;

  // register addresses
  localparam logic [7:0] ADDR_COEF1 = 8'h00;
  localparam logic [7:0] ADDR_COEF2 = 8'h01;
  localparam logic [7:0] ADDR_COEF3 = 8'h02;
  localparam logic [7:0] ADDR_TRANS1 = 8'h03;
  localparam logic [7:0] ADDR_TRANS2 = 8'h04;
  localparam logic [7:0] ADDR_TRANS3 = 8'h05;
  localparam logic [7:0] ADDR_MARGIN = 8'h06;
  localparam logic [7:0] ADDR_COMMIT = 8'h07;
  localparam logic [7:0] ADDR_STATUS = 8'h08;

  // input stage
  logic        word_valid;
  logic [31:0] word;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= ring_in_valid;
      if (ring_in_valid) begin
        word <= ring_in_data;
      end
    end
  end

  // word decode
  logic [4:0]  hops;
  logic        write;
  logic        done;
  logic [7:0]  address;
  logic [15:0] data;
  logic        execute;

  assign hops = word[HOPS_LSB +: 5];
  assign write = word[WRITE_BIT];
  assign done = word[DONE_BIT];
  assign address = word[ADDRESS_LSB +: 8];
  assign data = word[15:0];

  // the commit set has no reset, so a word caught in the input stage by a reset must not execute
  assign execute = word_valid & ~done & (hops == 5'd0) & ~ring_rst;

  // clock crossings
  logic ack_sync;
  logic flag_sync;
  logic cut_sync;
  logic tlast_sync;

  rot_sync #(.WIDTH(1)) u_ack_sync (
    .clk (ring_clk),
    .d   (commit_ack),
    .q   (ack_sync)
  );

  rot_sync #(.WIDTH(1)) u_flag_sync (
    .clk (ring_clk),
    .d   (clk_reset_flag),
    .q   (flag_sync)
  );

  rot_sync #(.WIDTH(1)) u_cut_sync (
    .clk (ring_clk),
    .d   (cut_flag),
    .q   (cut_sync)
  );

  rot_sync #(.WIDTH(1)) u_tlast_sync (
    .clk (ring_clk),
    .d   (tlast_flag),
    .q   (tlast_sync)
  );

  // register writes
  logic commit_write;
  logic commit_busy;
  logic commit_accept;
  logic commit_refuse;
  logic shadow_write;

  assign commit_write = execute & write & (address == ADDR_COMMIT);
  assign commit_busy = commit_req | ack_sync;
  assign commit_accept = commit_write & ~commit_busy;
  assign commit_refuse = commit_write & commit_busy;
  assign shadow_write = execute & write & (address <= ADDR_MARGIN);

  // shadow set
  param_set_t shadow;
  logic       shadow_clk;
  logic [MARGIN_BITS-1:0] margin_value;

  assign margin_value = (data > 16'(MARGIN_MAX)) ? MARGIN_BITS'(MARGIN_MAX) : data[MARGIN_BITS-1:0];

  rot_clock_gate u_shadow_gate (
    .clk         (ring_clk),
    .enable      (shadow_write | ring_rst),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (ring_rst) begin
      shadow.coef <= '0;
      shadow.trans <= '0;
      shadow.margin <= MARGIN_BITS'(MARGIN_RESET);
    end else if (shadow_write) begin
      case (address)
        ADDR_COEF1: shadow.coef[0] <= data;
        ADDR_COEF2: shadow.coef[1] <= data;
        ADDR_COEF3: shadow.coef[2] <= data;
        ADDR_TRANS1: shadow.trans[0] <= data[SHIFT_BITS-1:0];
        ADDR_TRANS2: shadow.trans[1] <= data[SHIFT_BITS-1:0];
        ADDR_TRANS3: shadow.trans[2] <= data[SHIFT_BITS-1:0];
        default: shadow.margin <= margin_value;
      endcase
    end
  end

  // commit set and handshake
  logic refused;

  always_ff @(posedge ring_clk) begin
    if (commit_accept) begin
      commit_set <= shadow;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      commit_req <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (commit_accept) begin
        commit_req <= 1'b1;
      end else if (ack_sync) begin
        commit_req <= 1'b0;
      end

      if (commit_accept) begin
        refused <= 1'b0;
      end else if (commit_refuse) begin
        refused <= 1'b1;
      end
    end
  end

  // register reads; a translation reads back sign-extended from the bits that it holds
  logic [15:0] read_data;
  logic [2:0][15:0] trans_read;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      trans_read[i] = {{(16 - SHIFT_BITS){shadow.trans[i][SHIFT_BITS-1]}}, shadow.trans[i]};
    end
  end

  always_comb begin
    case (address)
      ADDR_COEF1: read_data = shadow.coef[0];
      ADDR_COEF2: read_data = shadow.coef[1];
      ADDR_COEF3: read_data = shadow.coef[2];
      ADDR_TRANS1: read_data = trans_read[0];
      ADDR_TRANS2: read_data = trans_read[1];
      ADDR_TRANS3: read_data = trans_read[2];
      ADDR_MARGIN: read_data = 16'(shadow.margin);
      ADDR_STATUS: read_data = {11'd0, tlast_sync, cut_sync, refused, flag_sync, commit_busy};
      default: read_data = 16'd0;
    endcase
  end

  // output stage
  logic [31:0] next_word;

  always_comb begin
    next_word = word;
    if (execute) begin
      next_word[DONE_BIT] = 1'b1;
      next_word[REFUSED_BIT] = commit_refuse;
      if (!write) begin
        next_word[15:0] = read_data;
      end
    end else if (!done) begin
      next_word[HOPS_LSB +: 5] = hops - 5'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= word_valid;
      if (word_valid) begin
        ring_out_data <= next_word;
      end
    end
  end

endmodule
