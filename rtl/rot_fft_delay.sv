module rot_fft_delay #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] taps [DEPTH];

  always_ff @(posedge clk) begin
    taps[0] <= in_data;
    for (int i = 1; i < DEPTH; i++)
      taps[i] <= taps[i-1];
  end

  assign out_data = taps[DEPTH-1];

endmodule
