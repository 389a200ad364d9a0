module rot_in_pack
  import rot_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic [PIXEL_BITS-1:0]    s_axis_tdata,
  input  logic                     s_axis_tvalid,
  output logic                     s_axis_tready,
  input  logic                     s_axis_tuser,
  input  logic                     s_axis_tlast,

  input  logic [1:0]               buffer_free,
  output logic                     tile_start,
  output logic                     tile_complete,
  output logic                     tile_cut,
  output logic                     tlast_wrong,
  output logic                     tile_buffer,

  output logic [1:0]               fill_valid,
  output logic [BUF_ADDR_BITS-1:0] fill_addr,
  output logic [WORD_BITS-1:0]     fill_word
);

  localparam int COUNT_BITS = 2 * LOG2_POINTS;
  localparam logic [COUNT_BITS-1:0] LAST_BEAT = COUNT_BITS'(TILE_PIXELS - 1);

  // accepted beats are registered at the port, because the inputs arrive late in the cycle
  logic                  accept;
  logic                  beat_valid;
  logic                  beat_tuser;
  logic                  beat_tlast;
  logic [PIXEL_BITS-1:0] beat_pixel;

  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_tuser <= s_axis_tuser;
    beat_tlast <= s_axis_tlast;
    beat_pixel <= s_axis_tdata;
  end

  // framing, beat i of a tile is row i mod N of column i / N
  logic                  filling;
  logic                  target;
  logic [COUNT_BITS-1:0] count;
  logic                  beat_start;
  logic                  beat_fill;
  logic                  beat_done;
  logic                  filling_after;
  logic                  target_after;
  logic [COUNT_BITS-1:0] count_after;

  assign beat_start = beat_valid & beat_tuser;
  assign beat_fill = beat_valid & ~beat_tuser & filling;
  assign beat_done = beat_fill & (count == LAST_BEAT);
  assign filling_after = beat_start | (filling & ~beat_done);
  assign target_after = target ^ beat_done;

  always_comb begin
    count_after = count;
    if (beat_start) begin
      count_after = COUNT_BITS'(1);
    end else if (beat_fill) begin
      count_after = count + 1'b1;
    end
  end

  // count is the index of a fill beat, and a TUSER beat is index 0
  logic column_end;

  assign column_end = &count[LOG2_POINTS-1:0];

  // tready also counts the beat on the port, so that it falls right after the last beat of a tile
  logic port_done;
  logic filling_next;
  logic target_next;

  assign port_done = accept & ~s_axis_tuser & filling_after & (count_after == LAST_BEAT);
  assign filling_next = (accept & s_axis_tuser) | (filling_after & ~port_done);
  assign target_next = target_after ^ port_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= 1'b0;
      target <= 1'b0;
      count <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      filling <= filling_after;
      target <= target_after;
      count <= count_after;
      s_axis_tready <= filling_next | buffer_free[target_next];
    end
  end

  // lane registers, each behind its own clock gate
  logic [LANE_BITS-1:0] lane;
  logic                 lane_load [LANES];

  assign lane = beat_tuser ? '0 : count[LANE_BITS-1:0];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic                  lane_clk;
    logic [PIXEL_BITS-1:0] lane_pixel;

    assign lane_load[k] = (beat_start | beat_fill) & (lane == LANE_BITS'(k));

    rot_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_load[k] | rst),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_pixel <= beat_pixel;
    end

    assign fill_word[k*SAMPLE_BITS +: SAMPLE_BITS] = {2'b00, lane_pixel, 2'b00};
  end

  // column word write, the cycle after its eighth beat
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= '0;
      fill_addr <= '0;
      tile_start <= 1'b0;
      tile_complete <= 1'b0;
      tile_cut <= 1'b0;
      tlast_wrong <= 1'b0;
      tile_buffer <= 1'b0;
    end else begin
      fill_valid <= '0;
      if (lane_load[LANES-1]) begin
        fill_valid[target] <= 1'b1;
        fill_addr <= {count[COUNT_BITS-1:LOG2_POINTS], count[LOG2_POINTS-1:LANE_BITS]};
      end
      tile_start <= beat_start;
      tile_complete <= beat_done;
      tile_cut <= beat_start & filling;
      tlast_wrong <= beat_valid & (beat_tuser ? beat_tlast : (filling & (beat_tlast ^ column_end)));
      tile_buffer <= target;
    end
  end

  tready_low_in_reset: assert property (@(posedge clk) rst |=> !s_axis_tready);

  fill_only_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    beat_start && !filling |-> buffer_free[target]);

endmodule
