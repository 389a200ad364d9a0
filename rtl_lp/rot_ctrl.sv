module rot_ctrl
  import rot_pkg::*;
#(
  // register stages from these line commands to the buffers' address generators
  parameter int COMMAND_DELAY = 2,
  // register stages from the engine's results to the buffers' write ports
  parameter int RESULT_DELAY = 2
) (
  input  logic                   clk,
  input  logic                   rst,

  input  param_set_t             commit_set,
  input  logic                   commit_req,
  output logic                   commit_ack,
  output logic                   clk_reset_flag,
  output logic                   cut_flag,
  output logic                   tlast_flag,

  input  logic                   tile_start,
  input  logic                   tile_complete,
  input  logic                   tile_cut,
  input  logic                   tlast_wrong,
  input  logic                   tile_buffer,
  output logic [1:0]             buffer_free,

  input  logic                   result_valid,
  input  logic [LOG2_POINTS-1:0] result_index,
  input  logic                   result_last,
  input  logic [1:0]             result_pass,
  input  logic                   result_buffer,

  output logic [3:0]             read_start,
  output logic [LINE_BITS-1:0]   read_line,
  output line_cmd_t              line_cmd,

  output logic [1:0]             drain_start,
  output logic [MARGIN_BITS-1:0] drain_margin,
  input  logic [1:0]             drain_done
);

  localparam logic [1:0] PASS_1 = 2'd1;
  localparam logic [1:0] PASS_2 = 2'd2;
  localparam logic [1:0] PASS_3 = 2'd3;

  // the next pass is started from a result sample a few places before the end of the previous pass's
  // last line, so that its first read reaches the buffer in the cycle after that line's last write
  localparam int END_LEAD = COMMAND_DELAY + 2 - RESULT_DELAY;
  localparam int END_INDEX = POINTS - 1 - END_LEAD;

  // commit handshake
  logic       commit_seen;
  logic       take;
  param_set_t active;

  rot_sync #(.WIDTH(1)) u_commit_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (commit_seen)
  );

  assign take = tile_start & commit_seen & ~commit_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
      clk_reset_flag <= 1'b1;
      active.coef <= '0;
      active.trans <= '0;
      active.margin <= MARGIN_BITS'(MARGIN_RESET);
    end else if (take) begin
      commit_ack <= 1'b1;
      clk_reset_flag <= 1'b0;
      active <= commit_set;
    end else if (!commit_seen) begin
      commit_ack <= 1'b0;
    end
  end

  // tile cut short, kept until a commit is taken; a cut in the beat that takes a commit wins
  always_ff @(posedge clk) begin
    if (rst) begin
      cut_flag <= 1'b0;
    end else if (tile_cut) begin
      cut_flag <= 1'b1;
    end else if (take) begin
      cut_flag <= 1'b0;
    end
  end

  // tlast out of place, kept in the same way
  always_ff @(posedge clk) begin
    if (rst) begin
      tlast_flag <= 1'b0;
    end else if (tlast_wrong) begin
      tlast_flag <= 1'b1;
    end else if (take) begin
      tlast_flag <= 1'b0;
    end
  end

  // parameters of the tile in each input buffer, copied from the active set once a commit at the tile start is in
  logic [1:0] params_load;
  param_set_t tile_params [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      params_load <= '0;
    end else begin
      params_load[0] <= tile_start & ~tile_buffer;
      params_load[1] <= tile_start & tile_buffer;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (params_load[b]) begin
        tile_params[b] <= active;
      end
    end
  end

  // end of a pass, seen at the engine's output
  logic       pass_end;
  logic [1:0] pass_end_pass;
  logic       pass_end_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_end <= 1'b0;
    end else begin
      pass_end <= result_valid & result_last & (result_index == LOG2_POINTS'(END_INDEX));
    end
  end

  always_ff @(posedge clk) begin
    pass_end_pass <= result_pass;
    pass_end_buffer <= result_buffer;
  end

  // pass sequencer
  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_RUN,
    SEQ_WAIT
  } seq_state_t;

  typedef enum logic [2:0] {
    IN_FREE,
    IN_FILLING,
    IN_FULL,
    IN_PASS_1,
    IN_IDLE,
    IN_PASS_3,
    IN_DRAINING
  } in_state_t;

  seq_state_t           seq_state;
  seq_state_t           seq_next;
  logic [1:0]           pass;
  logic                 tile;
  logic [LINE_BITS-1:0] line;
  logic [LINE_BITS-1:0] slot;
  in_state_t            in_state [2];
  logic [1:0]           full;

  // the next line to issue follows from the sequencer's state alone, and only its time waits for events
  logic                 last_line;
  logic                 line_end;
  logic [1:0]           next_pass;
  logic                 next_tile;
  logic [LINE_BITS-1:0] next_line;
  logic                 issue;

  assign last_line = line == LINE_BITS'(POINTS - 1);
  assign line_end = slot == LINE_BITS'(POINTS - 1);

  always_comb begin
    next_pass = pass;
    next_tile = tile;
    next_line = '0;
    if (seq_state == SEQ_IDLE) begin
      next_pass = PASS_1;
    end else if (seq_state == SEQ_RUN && !last_line) begin
      next_line = line + 1'b1;
    end else if (pass != PASS_3) begin
      next_pass = pass + 1'b1;
    end else begin
      next_pass = PASS_1;
      next_tile = ~tile;
    end
  end

  always_comb begin
    seq_next = seq_state;
    issue = 1'b0;
    case (seq_state)
      SEQ_IDLE: begin
        if (full[tile]) begin
          seq_next = SEQ_RUN;
          issue = 1'b1;
        end
      end
      SEQ_RUN: begin
        if (line_end) begin
          if (!last_line) begin
            issue = 1'b1;
          end else if (pass != PASS_3) begin
            seq_next = SEQ_WAIT;
          end else if (full[~tile]) begin
            // pass 1 of the next tile may follow the last read of pass 3 at once
            issue = 1'b1;
          end else begin
            seq_next = SEQ_IDLE;
          end
        end
      end
      default: begin
        if (pass_end && pass_end_pass == pass) begin
          seq_next = SEQ_RUN;
          issue = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_state <= SEQ_IDLE;
      pass <= PASS_1;
      tile <= 1'b0;
      line <= '0;
      slot <= '0;
    end else begin
      seq_state <= seq_next;
      if (issue) begin
        pass <= next_pass;
        line <= next_line;
        slot <= '0;
      end else begin
        slot <= slot + 1'b1;
      end
      if (issue || (seq_next == SEQ_IDLE && seq_state == SEQ_RUN)) begin
        tile <= next_tile;
      end
    end
  end

  // line commands
  logic [1:0]            next_source;
  logic [1:0]            next_dest;
  logic [COEF_BITS-1:0]  next_coef;
  logic [SHIFT_BITS-1:0] next_trans;

  always_comb begin
    case (next_pass)
      PASS_1: begin
        next_source = {1'b0, next_tile};
        next_dest = BUF_INT_1;
        next_coef = tile_params[next_tile].coef[0];
        next_trans = tile_params[next_tile].trans[0];
      end
      PASS_2: begin
        next_source = BUF_INT_1;
        next_dest = BUF_INT_2;
        next_coef = tile_params[next_tile].coef[1];
        next_trans = tile_params[next_tile].trans[1];
      end
      default: begin
        next_source = BUF_INT_2;
        next_dest = {1'b0, next_tile};
        next_coef = tile_params[next_tile].coef[2];
        next_trans = tile_params[next_tile].trans[2];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_start <= '0;
    end else begin
      read_start <= issue ? 4'(1 << next_source) : '0;
    end
  end

  assign read_line = line;

  always_ff @(posedge clk) begin
    if (issue) begin
      line_cmd.pass <= next_pass;
      line_cmd.line <= next_line;
      line_cmd.dest <= next_dest;
      line_cmd.last <= next_line == LINE_BITS'(POINTS - 1);
      line_cmd.coef <= next_coef;
      line_cmd.trans <= next_trans;
    end
  end

  // input buffer ownership
  logic pass_start;

  assign pass_start = issue & (next_line == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_state[0] <= IN_FREE;
      in_state[1] <= IN_FREE;
      drain_start <= '0;
    end else begin
      drain_start <= '0;
      for (int b = 0; b < 2; b++) begin
        case (in_state[b])
          IN_FREE, IN_FILLING: begin
            if (tile_start && tile_buffer == 1'(b)) begin
              in_state[b] <= IN_FILLING;
            end else if (tile_complete && tile_buffer == 1'(b)) begin
              in_state[b] <= IN_FULL;
            end
          end
          IN_FULL: begin
            if (pass_start && next_pass == PASS_1 && next_tile == 1'(b)) begin
              in_state[b] <= IN_PASS_1;
            end
          end
          IN_PASS_1: begin
            if (pass_start && next_pass == PASS_2 && next_tile == 1'(b)) begin
              in_state[b] <= IN_IDLE;
            end
          end
          IN_IDLE: begin
            if (pass_start && next_pass == PASS_3 && next_tile == 1'(b)) begin
              in_state[b] <= IN_PASS_3;
              drain_start[b] <= 1'b1;
            end
          end
          IN_PASS_3: begin
            if (pass_end && pass_end_pass == PASS_3 && pass_end_buffer == 1'(b)) begin
              in_state[b] <= IN_DRAINING;
            end
          end
          default: begin
            if (drain_done[b]) begin
              in_state[b] <= IN_FREE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start && next_pass == PASS_3) begin
      drain_margin <= tile_params[next_tile].margin;
    end
  end

  // a full buffer is seen a cycle late, which costs nothing because the sequencer alone empties it
  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
    end else begin
      full[0] <= in_state[0] == IN_FULL;
      full[1] <= in_state[1] == IN_FULL;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer_free
    assign buffer_free[b] = in_state[b] == IN_FREE;
  end

  // ownership rules
  start_free_buffer: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    tile_start |-> in_state[tile_buffer] inside {IN_FREE, IN_FILLING});

  complete_filling_buffer: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    tile_complete |-> in_state[tile_buffer] == IN_FILLING);

  pass_1_full_buffer: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pass_start && next_pass == PASS_1 |-> in_state[next_tile] == IN_FULL);

  pass_after_end: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pass_start && next_pass != PASS_1 |-> pass_end && pass_end_pass == next_pass - 1'b1);

  // the output unit waits for the last row of pass 3, which is written after the end of the pass is seen
  drain_after_pass_3_a: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    drain_done[0] |-> in_state[0] == IN_DRAINING);

  drain_after_pass_3_b: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    drain_done[1] |-> in_state[1] == IN_DRAINING);

endmodule
