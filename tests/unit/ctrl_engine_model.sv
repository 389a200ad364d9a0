`ifndef ENGINE_MODEL_LATENCY
`define ENGINE_MODEL_LATENCY 162
`endif

// test model of the engine: each line is rotated by trans[15:8] + coef[15:8] * line samples and leaves
// LATENCY cycles after it came in
module rot_engine
  import rot_pkg::*;
#(
  parameter int LATENCY = `ENGINE_MODEL_LATENCY
) (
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

  localparam int SLOTS = LATENCY / POINTS + 2;

  // lines in flight
  logic [SAMPLE_BITS-1:0] samples [SLOTS][POINTS];
  line_cmd_t              commands [SLOTS];
  int                     write_slot;
  int                     write_count;
  int                     read_slot;
  int                     read_count;
  logic [LATENCY-2:0]     first_delay;

  function automatic int line_shift(input line_cmd_t cmd);
    int shift;
    shift = $signed(cmd.trans[SHIFT_BITS-1:TRANS_FRACTION]) + $signed(cmd.coef[15:8]) * int'(cmd.line);
    return ((shift % POINTS) + POINTS) % POINTS;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 0;
      write_count <= 0;
      read_slot <= 0;
      read_count <= POINTS;
      first_delay <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      first_delay <= {first_delay[LATENCY-3:0], in_valid & in_first};

      if (in_valid) begin
        if (in_first) begin
          if (write_count != 0 && write_count != POINTS) $error("line started after %0d samples", write_count);
          commands[write_slot] <= in_cmd;
          samples[write_slot][0] <= in_sample;
          write_count <= 1;
        end else begin
          if (write_count == 0 || write_count == POINTS) $error("sample outside a line");
          samples[write_slot][write_count] <= in_sample;
          write_count <= write_count + 1;
        end
      end else if (write_count != 0 && write_count != POINTS) begin
        $error("gap inside a line after %0d samples", write_count);
      end
      if (in_valid && write_count == POINTS - 1 && !in_first) begin
        write_slot <= (write_slot + 1) % SLOTS;
      end

      out_valid <= 1'b0;
      out_first <= 1'b0;
      if (first_delay[LATENCY-2]) begin
        if (read_count != POINTS) $error("lines overlap at the output");
        read_count <= 1;
        out_valid <= 1'b1;
        out_first <= 1'b1;
        out_index <= '0;
        out_cmd <= commands[read_slot];
        out_sample <= samples[read_slot][(POINTS - line_shift(commands[read_slot])) % POINTS];
      end else if (read_count != POINTS) begin
        read_count <= read_count + 1;
        out_valid <= 1'b1;
        out_index <= LOG2_POINTS'(read_count);
        out_sample <= samples[read_slot][(read_count + POINTS - line_shift(out_cmd)) % POINTS];
        if (read_count == POINTS - 1) read_slot <= (read_slot + 1) % SLOTS;
      end
    end
  end

  assign busy = out_valid | (|first_delay);

  logic unused_scan;

  assign unused_scan = scan_en;

endmodule
