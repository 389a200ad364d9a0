module rubicon_rot (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import rot_pkg::*;

  // transport stages between the buffers at both ends and the engine in the middle
  localparam int COMMAND_DELAY = 2;
  localparam int READ_DELAY = 2;
  localparam int RESULT_DELAY = 2;

  // resets
  logic rst;
  logic ring_rst;

  rot_reset_sync u_clk_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  rot_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // register ring
  param_set_t commit_set;
  logic       commit_req;
  logic       commit_ack;
  logic       clk_reset_flag;
  logic       cut_flag;
  logic       tlast_flag;

  rot_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .commit_set     (commit_set),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack),
    .clk_reset_flag (clk_reset_flag),
    .cut_flag       (cut_flag),
    .tlast_flag     (tlast_flag)
  );

  // input unit
  logic [1:0]               buffer_free;
  logic                     tile_start;
  logic                     tile_complete;
  logic                     tile_cut;
  logic                     tlast_wrong;
  logic                     tile_buffer;
  logic [1:0]               fill_valid;
  logic [BUF_ADDR_BITS-1:0] fill_addr;
  logic [WORD_BITS-1:0]     fill_word;

  rot_in_pack u_in_pack (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata[PIXEL_BITS-1:0]),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .buffer_free   (buffer_free),
    .tile_start    (tile_start),
    .tile_complete (tile_complete),
    .tile_cut      (tile_cut),
    .tlast_wrong   (tlast_wrong),
    .tile_buffer   (tile_buffer),
    .fill_valid    (fill_valid),
    .fill_addr     (fill_addr),
    .fill_word     (fill_word)
  );

  // controller
  logic                   engine_out_valid;
  logic                   engine_out_first;
  logic [LOG2_POINTS-1:0] engine_out_index;
  logic [SAMPLE_BITS-1:0] engine_out_sample;
  line_cmd_t              engine_out_cmd;
  logic [3:0]             read_start;
  logic [LINE_BITS-1:0]   read_line;
  line_cmd_t              line_cmd;
  logic [1:0]             drain_start;
  logic [MARGIN_BITS-1:0] drain_margin;
  logic [1:0]             drain_done;

  rot_ctrl #(
    .COMMAND_DELAY (COMMAND_DELAY),
    .RESULT_DELAY  (RESULT_DELAY)
  ) u_ctrl (
    .clk            (clk),
    .rst            (rst),
    .commit_set     (commit_set),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack),
    .clk_reset_flag (clk_reset_flag),
    .cut_flag       (cut_flag),
    .tlast_flag     (tlast_flag),
    .tile_start     (tile_start),
    .tile_complete  (tile_complete),
    .tile_cut       (tile_cut),
    .tlast_wrong    (tlast_wrong),
    .tile_buffer    (tile_buffer),
    .buffer_free    (buffer_free),
    .result_valid   (engine_out_valid),
    .result_index   (engine_out_index),
    .result_last    (engine_out_cmd.last),
    .result_pass    (engine_out_cmd.pass),
    .result_buffer  (engine_out_cmd.dest[0]),
    .read_start     (read_start),
    .read_line      (read_line),
    .line_cmd       (line_cmd),
    .drain_start    (drain_start),
    .drain_margin   (drain_margin),
    .drain_done     (drain_done)
  );

  // line commands to the buffers
  logic [1:0]           west_read_start;
  logic [LINE_BITS-1:0] west_read_line;
  logic [1:0]           east_read_start;
  logic [LINE_BITS-1:0] east_read_line;

  rot_pipe #(
    .DEPTH       (COMMAND_DELAY),
    .WIDTH       (LINE_BITS + 2),
    .RESET_WIDTH (2)
  ) u_command_west (
    .clk (clk),
    .rst (rst),
    .d   ({read_line, read_start[BUF_IN_B], read_start[BUF_IN_A]}),
    .q   ({west_read_line, west_read_start})
  );

  rot_pipe #(
    .DEPTH       (COMMAND_DELAY),
    .WIDTH       (LINE_BITS + 2),
    .RESET_WIDTH (2)
  ) u_command_east (
    .clk (clk),
    .rst (rst),
    .d   ({read_line, read_start[BUF_INT_2], read_start[BUF_INT_1]}),
    .q   ({east_read_line, east_read_start})
  );

  // results to the buffers
  logic [3:0]             result_valid;
  logic [1:0]             west_write_valid;
  logic [LINE_BITS-1:0]   west_write_line;
  logic [LOG2_POINTS-1:0] west_write_index;
  logic [SAMPLE_BITS-1:0] west_write_sample;
  logic [1:0]             east_write_valid;
  logic [LINE_BITS-1:0]   east_write_line;
  logic [LOG2_POINTS-1:0] east_write_index;
  logic [SAMPLE_BITS-1:0] east_write_sample;

  for (genvar b = 0; b < 4; b++) begin : g_result_valid
    assign result_valid[b] = engine_out_valid & (engine_out_cmd.dest == 2'(b));
  end

  rot_pipe #(
    .DEPTH       (RESULT_DELAY),
    .WIDTH       (LINE_BITS + LOG2_POINTS + SAMPLE_BITS + 2),
    .RESET_WIDTH (2)
  ) u_result_west (
    .clk (clk),
    .rst (rst),
    .d   ({engine_out_cmd.line, engine_out_index, engine_out_sample,
           result_valid[BUF_IN_B], result_valid[BUF_IN_A]}),
    .q   ({west_write_line, west_write_index, west_write_sample, west_write_valid})
  );

  rot_pipe #(
    .DEPTH       (RESULT_DELAY),
    .WIDTH       (LINE_BITS + LOG2_POINTS + SAMPLE_BITS + 2),
    .RESET_WIDTH (2)
  ) u_result_east (
    .clk (clk),
    .rst (rst),
    .d   ({engine_out_cmd.line, engine_out_index, engine_out_sample,
           result_valid[BUF_INT_2], result_valid[BUF_INT_1]}),
    .q   ({east_write_line, east_write_index, east_write_sample, east_write_valid})
  );

  // tile buffers
  logic [3:0]             lane_valid;
  logic [3:0]             lane_first;
  logic [SAMPLE_BITS-1:0] lane_sample [4];
  logic [3:0]             line_written;
  logic [1:0]             drain_request;
  logic [BUF_ADDR_BITS-1:0] drain_addr;
  logic [3:0]             drain_grant;
  logic [3:0]             drain_word_valid;
  logic [WORD_BITS-1:0]   drain_word [4];

  rot_tile_buf #(
    .IO_PORTS (1'b1)
  ) u_buf_in_a (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .read_start       (west_read_start[0]),
    .read_line        (west_read_line),
    .lane_valid       (lane_valid[BUF_IN_A]),
    .lane_first       (lane_first[BUF_IN_A]),
    .lane_sample      (lane_sample[BUF_IN_A]),
    .write_valid      (west_write_valid[0]),
    .write_line       (west_write_line),
    .write_index      (west_write_index),
    .write_sample     (west_write_sample),
    .line_written     (line_written[BUF_IN_A]),
    .fill_valid       (fill_valid[0]),
    .fill_addr        (fill_addr),
    .fill_word        (fill_word),
    .drain_request    (drain_request[0]),
    .drain_addr       (drain_addr),
    .drain_grant      (drain_grant[BUF_IN_A]),
    .drain_word_valid (drain_word_valid[BUF_IN_A]),
    .drain_word       (drain_word[BUF_IN_A])
  );

  rot_tile_buf #(
    .IO_PORTS (1'b1)
  ) u_buf_in_b (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .read_start       (west_read_start[1]),
    .read_line        (west_read_line),
    .lane_valid       (lane_valid[BUF_IN_B]),
    .lane_first       (lane_first[BUF_IN_B]),
    .lane_sample      (lane_sample[BUF_IN_B]),
    .write_valid      (west_write_valid[1]),
    .write_line       (west_write_line),
    .write_index      (west_write_index),
    .write_sample     (west_write_sample),
    .line_written     (line_written[BUF_IN_B]),
    .fill_valid       (fill_valid[1]),
    .fill_addr        (fill_addr),
    .fill_word        (fill_word),
    .drain_request    (drain_request[1]),
    .drain_addr       (drain_addr),
    .drain_grant      (drain_grant[BUF_IN_B]),
    .drain_word_valid (drain_word_valid[BUF_IN_B]),
    .drain_word       (drain_word[BUF_IN_B])
  );

  rot_tile_buf #(
    .IO_PORTS (1'b0)
  ) u_buf_int_1 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .read_start       (east_read_start[0]),
    .read_line        (east_read_line),
    .lane_valid       (lane_valid[BUF_INT_1]),
    .lane_first       (lane_first[BUF_INT_1]),
    .lane_sample      (lane_sample[BUF_INT_1]),
    .write_valid      (east_write_valid[0]),
    .write_line       (east_write_line),
    .write_index      (east_write_index),
    .write_sample     (east_write_sample),
    .line_written     (line_written[BUF_INT_1]),
    .fill_valid       (1'b0),
    .fill_addr        ('0),
    .fill_word        ('0),
    .drain_request    (1'b0),
    .drain_addr       ('0),
    .drain_grant      (drain_grant[BUF_INT_1]),
    .drain_word_valid (drain_word_valid[BUF_INT_1]),
    .drain_word       (drain_word[BUF_INT_1])
  );

  rot_tile_buf #(
    .IO_PORTS (1'b0)
  ) u_buf_int_2 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .read_start       (east_read_start[1]),
    .read_line        (east_read_line),
    .lane_valid       (lane_valid[BUF_INT_2]),
    .lane_first       (lane_first[BUF_INT_2]),
    .lane_sample      (lane_sample[BUF_INT_2]),
    .write_valid      (east_write_valid[1]),
    .write_line       (east_write_line),
    .write_index      (east_write_index),
    .write_sample     (east_write_sample),
    .line_written     (line_written[BUF_INT_2]),
    .fill_valid       (1'b0),
    .fill_addr        ('0),
    .fill_word        ('0),
    .drain_request    (1'b0),
    .drain_addr       ('0),
    .drain_grant      (drain_grant[BUF_INT_2]),
    .drain_word_valid (drain_word_valid[BUF_INT_2]),
    .drain_word       (drain_word[BUF_INT_2])
  );

  // samples to the engine, joined at each end and again in the last stage before the engine
  logic                   west_valid;
  logic                   west_first;
  logic [SAMPLE_BITS-1:0] west_sample;
  logic                   east_valid;
  logic                   east_first;
  logic [SAMPLE_BITS-1:0] east_sample;
  logic                   engine_valid;
  logic                   engine_first;
  logic [SAMPLE_BITS-1:0] engine_sample;

  rot_pipe #(
    .DEPTH       (READ_DELAY - 1),
    .WIDTH       (SAMPLE_BITS + 2),
    .RESET_WIDTH (2)
  ) u_read_west (
    .clk (clk),
    .rst (rst),
    .d   ({lane_valid[BUF_IN_B] ? lane_sample[BUF_IN_B] : lane_sample[BUF_IN_A],
           lane_first[BUF_IN_A] | lane_first[BUF_IN_B], lane_valid[BUF_IN_A] | lane_valid[BUF_IN_B]}),
    .q   ({west_sample, west_first, west_valid})
  );

  rot_pipe #(
    .DEPTH       (READ_DELAY - 1),
    .WIDTH       (SAMPLE_BITS + 2),
    .RESET_WIDTH (2)
  ) u_read_east (
    .clk (clk),
    .rst (rst),
    .d   ({lane_valid[BUF_INT_2] ? lane_sample[BUF_INT_2] : lane_sample[BUF_INT_1],
           lane_first[BUF_INT_1] | lane_first[BUF_INT_2], lane_valid[BUF_INT_1] | lane_valid[BUF_INT_2]}),
    .q   ({east_sample, east_first, east_valid})
  );

  rot_pipe #(
    .DEPTH       (1),
    .WIDTH       (SAMPLE_BITS + 2),
    .RESET_WIDTH (2)
  ) u_read_engine (
    .clk (clk),
    .rst (rst),
    .d   ({east_valid ? east_sample : west_sample, west_first | east_first, west_valid | east_valid}),
    .q   ({engine_sample, engine_first, engine_valid})
  );

  // line command to the engine, which takes it with the line's first sample
  line_cmd_t engine_cmd;

  rot_pipe #(
    .DEPTH       (COMMAND_DELAY),
    .WIDTH       ($bits(line_cmd_t)),
    .RESET_WIDTH (0)
  ) u_command_engine (
    .clk (clk),
    .rst (rst),
    .d   (line_cmd),
    .q   (engine_cmd)
  );

  // engine
  logic engine_busy;

  rot_engine u_engine (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (engine_valid),
    .in_first   (engine_first),
    .in_sample  (engine_sample),
    .in_cmd     (engine_cmd),
    .out_valid  (engine_out_valid),
    .out_first  (engine_out_first),
    .out_index  (engine_out_index),
    .out_sample (engine_out_sample),
    .out_cmd    (engine_out_cmd),
    .busy       (engine_busy)
  );

  // output unit
  rot_out_trim u_out_trim (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .drain_start   (drain_start),
    .drain_margin  (drain_margin),
    .drain_done    (drain_done),
    .line_written  (line_written[1:0]),
    .read_request  (drain_request),
    .read_addr     (drain_addr),
    .read_grant    (drain_grant[1:0]),
    .word_valid    (drain_word_valid[1:0]),
    .word_a        (drain_word[BUF_IN_A]),
    .word_b        (drain_word[BUF_IN_B]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // ignored inputs, and outputs that only the input buffers drive
  logic unused_signals;

  assign unused_signals = ^{s_axis_tdata[15:PIXEL_BITS], scan_in, engine_out_first, engine_busy,
                            engine_out_cmd.coef, engine_out_cmd.trans,
                            line_written[3:2], drain_grant[3:2], drain_word_valid[3:2],
                            drain_word[BUF_INT_1], drain_word[BUF_INT_2]};

  // engine input rules
  one_reader: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(west_valid && east_valid));

endmodule
