module rot_pipe #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 1,
  // the low RESET_WIDTH bits are valid and control bits, which are reset and qualify the data above them
  parameter int RESET_WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [DEPTH+1];

  assign stage[0] = d;
  assign q = stage[DEPTH];

  for (genvar i = 1; i <= DEPTH; i++) begin : g_stage

    if (RESET_WIDTH > 0) begin : g_control
      always_ff @(posedge clk) begin
        if (rst) begin
          stage[i][RESET_WIDTH-1:0] <= '0;
        end else begin
          stage[i][RESET_WIDTH-1:0] <= stage[i-1][RESET_WIDTH-1:0];
        end
      end
    end

    // data move only with a control bit, so that parallel pipes fed from one source do not hold equal registers
    if (RESET_WIDTH > 0 && RESET_WIDTH < WIDTH) begin : g_data
      always_ff @(posedge clk) begin
        if (|stage[i-1][RESET_WIDTH-1:0]) begin
          stage[i][WIDTH-1:RESET_WIDTH] <= stage[i-1][WIDTH-1:RESET_WIDTH];
        end
      end
    end else if (RESET_WIDTH == 0) begin : g_plain_data
      always_ff @(posedge clk) begin
        stage[i] <= stage[i-1];
      end
    end

  end

  // a pipe of plain data, or of no stages, leaves these inputs open
  if (DEPTH == 0 || RESET_WIDTH == 0) begin : g_unused_reset
    logic unused_reset;

    assign unused_reset = rst;
  end

  if (DEPTH == 0) begin : g_unused_clock
    logic unused_clock;

    assign unused_clock = clk;
  end

endmodule
