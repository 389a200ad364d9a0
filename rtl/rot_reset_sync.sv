module rot_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic meta;

  // the raw reset is only ever data here, so these flops take no reset of their own
  always_ff @(posedge clk) begin
    meta <= ~rst_n_async;
    rst <= meta;
  end

endmodule
