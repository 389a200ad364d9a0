module rot_tile_buf
  import rot_pkg::*;
#(
  // input buffers also have the input unit's write port and the output unit's read port
  parameter bit IO_PORTS = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          read_start,
  input  logic [LINE_BITS-1:0]          read_line,
  output logic                          lane_valid,
  output logic                          lane_first,
  output logic signed [SAMPLE_BITS-1:0] lane_sample,

  input  logic                          write_valid,
  input  logic [LINE_BITS-1:0]          write_line,
  input  logic [LOG2_POINTS-1:0]        write_index,
  input  logic signed [SAMPLE_BITS-1:0] write_sample,
  output logic                          line_written,

  input  logic                          fill_valid,
  input  logic [BUF_ADDR_BITS-1:0]      fill_addr,
  input  logic [WORD_BITS-1:0]          fill_word,

  input  logic                          drain_request,
  input  logic [BUF_ADDR_BITS-1:0]      drain_addr,
  output logic                          drain_grant,
  output logic                          drain_word_valid,
  output logic [WORD_BITS-1:0]          drain_word
);

  // engine read address generator
  logic                   read_active;
  logic [LINE_BITS-1:0]   read_count;
  logic [GROUP_BITS-1:0]  read_group;
  logic [LANE_BITS-1:0]   read_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_count <= '0;
      read_group <= '0;
      read_lane <= '0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_count <= '0;
      read_group <= read_line[LINE_BITS-1:LANE_BITS];
      read_lane <= read_line[LANE_BITS-1:0];
    end else if (read_active) begin
      read_active <= read_count != LINE_BITS'(POINTS - 1);
      read_count <= read_count + 1'b1;
    end
  end

  // engine write word assembly
  logic                   write_word;
  logic [LANE_BITS-1:0]   write_lane;
  logic [SAMPLE_BITS-1:0] assembly [LANES-1];
  logic [WORD_BITS-1:0]   write_data;

  assign write_lane = write_index[LANE_BITS-1:0];
  assign write_word = write_valid & (write_lane == LANE_BITS'(LANES - 1));

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES - 1; lane++) begin
      if (write_valid && write_lane == LANE_BITS'(lane)) begin
        assembly[lane] <= write_sample;
      end
    end
  end

  always_comb begin
    write_data[WORD_BITS-1 -: SAMPLE_BITS] = write_sample;
    for (int lane = 0; lane < LANES - 1; lane++) begin
      write_data[lane*SAMPLE_BITS +: SAMPLE_BITS] = assembly[lane];
    end
  end

  // port selection
  // a pass 3 write wins over an output read, which is held and granted in a later cycle
  logic                     fill_write;
  logic                     drain_read;
  logic                     port_valid;
  logic                     port_write;
  logic [BUF_ADDR_BITS-1:0] port_addr;
  logic [WORD_BITS-1:0]     port_data;

  assign fill_write = IO_PORTS & fill_valid;
  assign drain_read = IO_PORTS & drain_request & ~write_word;
  assign drain_grant = drain_read;

  assign port_valid = write_word | fill_write | drain_read | read_active;
  assign port_write = write_word | fill_write;
  assign port_data = fill_write ? fill_word : write_data;

  always_comb begin
    if (write_word) begin
      port_addr = {write_line, write_index[LOG2_POINTS-1:LANE_BITS]};
    end else if (fill_write) begin
      port_addr = fill_addr;
    end else if (drain_read) begin
      port_addr = drain_addr;
    end else begin
      port_addr = {read_count, read_group};
    end
  end

  // SRAMs, selected by the top bit of the line
  logic                          sram_select;
  logic [SRAM_PIN_ADDR_BITS-1:0] sram_addr;
  logic [WORD_BITS-1:0]          sram_rdata_lo;
  logic [WORD_BITS-1:0]          sram_rdata_hi;

  assign sram_select = port_addr[BUF_ADDR_BITS-1];
  assign sram_addr = SRAM_PIN_ADDR_BITS'(port_addr[SRAM_ADDR_BITS-1:0]);

  rot_sram u_sram_lo (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (port_valid & ~sram_select),
    .we      (port_write),
    .addr    (sram_addr),
    .wdata   (port_data),
    .rdata   (sram_rdata_lo)
  );

  rot_sram u_sram_hi (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (port_valid & sram_select),
    .we      (port_write),
    .addr    (sram_addr),
    .wdata   (port_data),
    .rdata   (sram_rdata_hi)
  );

  // reads in flight
  logic                 engine_read_q;
  logic                 drain_read_q;
  logic                 first_q;
  logic [LANE_BITS-1:0] lane_q;
  logic                 select_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_read_q <= 1'b0;
      drain_read_q <= 1'b0;
    end else begin
      engine_read_q <= read_active;
      drain_read_q <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    first_q <= read_count == '0;
    lane_q <= read_lane;
    select_q <= sram_select;
  end

  // read capture at the macros, clocked only while a read is in flight
  logic                 capture_clk;
  logic [WORD_BITS-1:0] capture;
  logic                 capture_engine;
  logic                 capture_first;
  logic [LANE_BITS-1:0] capture_lane;

  rot_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (engine_read_q | drain_read_q | rst),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= select_q ? sram_rdata_hi : sram_rdata_lo;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_engine <= 1'b0;
    end else begin
      capture_engine <= engine_read_q;
    end
  end

  always_ff @(posedge clk) begin
    capture_first <= first_q;
    capture_lane <= lane_q;
  end

  // lane select
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
    end else begin
      lane_valid <= capture_engine;
      lane_first <= capture_engine & capture_first;
    end
  end

  always_ff @(posedge clk) begin
    lane_sample <= capture[capture_lane*SAMPLE_BITS +: SAMPLE_BITS];
  end

  // output unit's read data and row completion
  if (IO_PORTS) begin : g_io_ports

    always_ff @(posedge clk) begin
      if (rst) begin
        drain_word_valid <= 1'b0;
        line_written <= 1'b0;
      end else begin
        drain_word_valid <= drain_read_q;
        line_written <= write_word & (write_index[LOG2_POINTS-1:LANE_BITS] == GROUP_BITS'(GROUPS - 1));
      end
    end

    assign drain_word = capture;

  end else begin : g_no_io_ports

    assign drain_word_valid = 1'b0;
    assign line_written = 1'b0;
    assign drain_word = '0;

  end

  // port rules
  // an engine write while a pass reads this buffer means that the pass started before the last write of the one before
  engine_write_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    write_word |-> !read_active && !fill_write);

  fill_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fill_write |-> !read_active && !(IO_PORTS && drain_request));

  drain_not_during_pass: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    IO_PORTS && drain_request |-> !read_active);

  lines_back_to_back: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read_start |-> !read_active || read_count == LINE_BITS'(POINTS - 1));

endmodule
