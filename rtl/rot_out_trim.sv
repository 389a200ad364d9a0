module rot_out_trim
  import rot_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic [1:0]               drain_start,
  input  logic [MARGIN_BITS-1:0]   drain_margin,
  output logic [1:0]               drain_done,
  input  logic [1:0]               line_written,

  output logic [1:0]               read_request,
  output logic [BUF_ADDR_BITS-1:0] read_addr,
  input  logic [1:0]               read_grant,
  input  logic [1:0]               word_valid,
  input  logic [WORD_BITS-1:0]     word_a,
  input  logic [WORD_BITS-1:0]     word_b,

  output logic [15:0]              m_axis_tdata,
  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready,
  output logic                     m_axis_tlast,
  output logic                     m_axis_tuser
);

  localparam int ROW_COUNT_BITS = LINE_BITS + 1;
  localparam int FIFO_DEPTH = 2;
  localparam int FIFO_BITS = $clog2(FIFO_DEPTH + 1);

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_QUEUED,
    DRAIN_READ
  } drain_state_t;

  // each input buffer's drain and the rows that pass 3 has finished in it
  drain_state_t              drain_state [2];
  logic [MARGIN_BITS-1:0]    queued_margin [2];
  logic [ROW_COUNT_BITS-1:0] rows_written [2];
  logic                      current;
  logic                      active;
  logic                      start;
  logic                      tile_end;
  logic                      last_grant;

  assign start = ~active & (drain_state[current] == DRAIN_QUEUED);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_state[0] <= DRAIN_IDLE;
      drain_state[1] <= DRAIN_IDLE;
      rows_written[0] <= '0;
      rows_written[1] <= '0;
      drain_done <= '0;
      current <= 1'b0;
      active <= 1'b0;
    end else begin
      drain_done <= '0;
      for (int b = 0; b < 2; b++) begin
        if (drain_start[b]) begin
          drain_state[b] <= DRAIN_QUEUED;
          rows_written[b] <= '0;
        end else begin
          if (line_written[b]) begin
            rows_written[b] <= rows_written[b] + 1'b1;
          end
          if (last_grant && current == 1'(b)) begin
            drain_state[b] <= DRAIN_READ;
          end else if (drain_state[b] == DRAIN_READ && rows_written[b] == ROW_COUNT_BITS'(POINTS)) begin
            drain_state[b] <= DRAIN_IDLE;
            drain_done[b] <= 1'b1;
          end
        end
      end
      if (start) begin
        active <= 1'b1;
      end else if (tile_end) begin
        active <= 1'b0;
        current <= ~current;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (drain_start[b]) begin
        queued_margin[b] <= drain_margin;
      end
    end
  end

  // serializer clock, open from the start of a tile until its last beat has left
  logic serial_clk;
  logic skid_valid;

  rot_clock_gate u_serial_gate (
    .clk         (clk),
    .enable      (rst | start | active | m_axis_tvalid | skid_valid),
    .test_enable (scan_en),
    .gclk        (serial_clk)
  );

  // margin of the tile being drained
  logic [MARGIN_BITS-1:0] margin;
  logic [LINE_BITS-1:0]   last_line;
  logic [GROUP_BITS-1:0]  first_group;
  logic [GROUP_BITS-1:0]  last_group;

  always_ff @(posedge serial_clk) begin
    if (start) begin
      margin <= queued_margin[current];
    end
  end

  assign last_line = LINE_BITS'(margin) + LINE_BITS'(OUT_SIZE - 1);
  assign first_group = GROUP_BITS'(margin >> LANE_BITS);
  assign last_group = last_line[LINE_BITS-1:LANE_BITS];

  // row word reads, at most FIFO_DEPTH words read or waiting
  logic                  reading;
  logic                  request;
  logic                  grant;
  logic                  issue;
  logic                  pop;
  logic [LINE_BITS-1:0]  read_row;
  logic [GROUP_BITS-1:0] read_group;
  logic [FIFO_BITS-1:0]  outstanding;
  logic                  row_ready;
  logic                  credit;

  assign grant = request & read_grant[current];
  assign last_grant = grant & ~reading;
  assign row_ready = rows_written[current] > ROW_COUNT_BITS'(read_row);
  assign credit = (outstanding < FIFO_BITS'(FIFO_DEPTH)) | pop;
  assign issue = reading & row_ready & credit & (~request | grant);

  always_ff @(posedge serial_clk) begin
    if (rst) begin
      reading <= 1'b0;
      request <= 1'b0;
      read_row <= '0;
      read_group <= '0;
      read_addr <= '0;
      outstanding <= '0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        read_row <= LINE_BITS'(queued_margin[current]);
        read_group <= GROUP_BITS'(queued_margin[current] >> LANE_BITS);
      end else if (issue) begin
        read_addr <= {read_row, read_group};
        if (read_group == last_group) begin
          read_group <= first_group;
          read_row <= read_row + 1'b1;
          reading <= read_row != last_line;
        end else begin
          read_group <= read_group + 1'b1;
        end
      end
      if (issue) begin
        request <= 1'b1;
      end else if (grant) begin
        request <= 1'b0;
      end
      outstanding <= outstanding + FIFO_BITS'(issue) - FIFO_BITS'(pop);
    end
  end

  assign read_request[0] = request & ~current;
  assign read_request[1] = request & current;

  // word queue, holding output pixels
  localparam int ROW_PIXEL_BITS = LANES * PIXEL_BITS;

  logic [ROW_PIXEL_BITS-1:0] fifo [FIFO_DEPTH];
  logic [FIFO_BITS-1:0]      fifo_count;
  logic                      push;
  logic [WORD_BITS-1:0]      word;
  logic [ROW_PIXEL_BITS-1:0] word_pixels;

  // the word is registered once it is picked from its buffer, and converted on its way into the queue
  always_ff @(posedge serial_clk) begin
    if (rst) begin
      push <= 1'b0;
    end else begin
      push <= word_valid[current];
    end
  end

  always_ff @(posedge serial_clk) begin
    word <= current ? word_b : word_a;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_convert
    assign word_pixels[k*PIXEL_BITS +: PIXEL_BITS] = to_pixel(word[k*SAMPLE_BITS +: SAMPLE_BITS]);
  end

  always_ff @(posedge serial_clk) begin
    if (rst) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + FIFO_BITS'(push) - FIFO_BITS'(pop);
    end
  end

  always_ff @(posedge serial_clk) begin
    if (pop) begin
      fifo[0] <= (fifo_count == FIFO_BITS'(1)) ? word_pixels : fifo[1];
      fifo[1] <= word_pixels;
    end else if (push) begin
      fifo[fifo_count[0]] <= word_pixels;
    end
  end

  // serializer
  // the ends of a word and of a row are kept as flags, because they steer every bit of the queue
  logic [LANE_BITS-1:0]  lane;
  logic [LINE_BITS-1:0]  column;
  logic [LINE_BITS-1:0]  row;
  logic                  lane_end;
  logic                  row_end;
  logic                  beat;
  logic [PIXEL_BITS-1:0] pixel;
  logic [LANE_BITS-1:0]  first_lane;

  assign beat = active & (fifo_count != '0) & ~skid_valid;
  assign pop = beat & (row_end | lane_end);
  assign tile_end = beat & row_end & (row == LINE_BITS'(OUT_SIZE - 1));
  assign pixel = fifo[0][lane*PIXEL_BITS +: PIXEL_BITS];
  assign first_lane = start ? queued_margin[current][LANE_BITS-1:0] : margin[LANE_BITS-1:0];

  always_ff @(posedge serial_clk) begin
    if (rst) begin
      lane <= '0;
      column <= '0;
      row <= '0;
      lane_end <= 1'b0;
      row_end <= 1'b0;
    end else if (start || (beat && row_end)) begin
      lane <= first_lane;
      column <= '0;
      row <= start ? '0 : row + 1'b1;
      lane_end <= first_lane == LANE_BITS'(LANES - 1);
      row_end <= 1'b0;
    end else if (beat) begin
      lane <= lane + 1'b1;
      column <= column + 1'b1;
      lane_end <= lane == LANE_BITS'(LANES - 2);
      row_end <= column == LINE_BITS'(OUT_SIZE - 2);
    end
  end

  // output register and skid register, so that m_axis_tready only loads the output register
  logic [PIXEL_BITS-1:0] out_pixel;
  logic [PIXEL_BITS-1:0] skid_pixel;
  logic                  skid_last;
  logic                  skid_user;
  logic                  beat_user;
  logic                  out_load;

  assign beat_user = (row == '0) & (column == '0);
  assign out_load = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge serial_clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      m_axis_tvalid <= skid_valid | beat;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | beat;
    end
  end

  always_ff @(posedge serial_clk) begin
    if (out_load) begin
      out_pixel <= skid_valid ? skid_pixel : pixel;
      m_axis_tlast <= skid_valid ? skid_last : row_end;
      m_axis_tuser <= skid_valid ? skid_user : beat_user;
    end
    if (!skid_valid) begin
      skid_pixel <= pixel;
      skid_last <= row_end;
      skid_user <= beat_user;
    end
  end

  assign m_axis_tdata = {(16 - PIXEL_BITS)'(0), out_pixel};

  function automatic logic [PIXEL_BITS-1:0] to_pixel(input logic [SAMPLE_BITS-1:0] sample);
    logic                   round_up;
    logic [SAMPLE_BITS-2:0] rounded;
    round_up = sample[1] & (sample[0] | sample[2]);
    rounded = {sample[SAMPLE_BITS-1], sample[SAMPLE_BITS-1:2]} + (SAMPLE_BITS-1)'(round_up);
    if (rounded[SAMPLE_BITS-2]) begin
      return '0;
    end else if (|rounded[SAMPLE_BITS-3:PIXEL_BITS]) begin
      return PIXEL_BITS'(PIXEL_MAX);
    end
    return rounded[PIXEL_BITS-1:0];
  endfunction

  // output rules
  valid_low_in_reset: assert property (@(posedge clk) rst |=> !m_axis_tvalid);

  output_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(out_pixel) && $stable(m_axis_tlast)
                                        && $stable(m_axis_tuser));

  words_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    push |-> fifo_count < FIFO_BITS'(FIFO_DEPTH) || pop);

endmodule
