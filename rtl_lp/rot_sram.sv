module rot_sram (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // disabled during shift to avoid random reads and writes
  logic enable;

  assign enable = ce & ~scan_en;

  // the macro is clocked only in the cycles in which it is accessed, read or write; like every clock gate of the
  // block the gate is held open while its domain is in reset and while scan_en is high
  logic ram_clk;

  rot_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (scan_en),
    .gclk        (ram_clk)
  );

  // the macro's clock runs in exactly the cycles in which it is accessed, and in every cycle of a reset or of shift
  // the clock of a cycle is high until the falling edge of clk, and the gate latched its enable before the rising
  // edge, which the previous falling edge still sees, since the enable changes only at rising edges
  clock_on_access: assert property (@(negedge clk) disable iff ($isunknown({rst, scan_en}))
    !$isunknown($past(enable | rst | scan_en)) |-> ram_clk == $past(enable | rst | scan_en));

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
