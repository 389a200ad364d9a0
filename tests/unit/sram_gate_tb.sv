// Unit bench of the low-power base's SRAM wrapper (specification, section Low-power base): the macro's clock runs in
// exactly the cycles in which the SRAM is accessed, and in every cycle of a reset or of shift, and the macro is
// neither read nor written while scan_en is high. The top-level bench never raises scan_en, so shift is shown here.
// The bench counts the rising edges of the macro's clock in each clk period and keeps a model of the memory.
module sram_gate_tb;

  localparam int CYCLES_RESET = 20;
  localparam int CYCLES_FUNC = 3000;
  localparam int CYCLES_SHIFT = 1000;

  logic clk = 1'b0;

  always begin
    #470ps clk = 1'b1;
    #471ps clk = 1'b0;
  end

  logic         rst;
  logic         scan_en;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [127:0] rdata;

  rot_sram dut (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata)
  );

  int errors = 0;
  int checks = 0;
  int pulses_on = 0;
  int pulses_off = 0;
  int shift_edges = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("%0t ERROR %s", $time, what);
    end
  endtask

  // rising edges of the macro's clock since the last falling edge of clk
  int edges = 0;

  always @(posedge dut.ram_clk) edges++;

  // model of the memory, and the word that a read returns after its edge
  logic [127:0] model [256];
  logic [127:0] expect_rdata;
  bit           expect_read = 1'b0;
  bit           expect_edge = 1'b0;
  bit           judge = 1'b0;

  // inputs change 100 ps after a rising edge of clk; the edge at the next rising edge is judged at the falling edge
  // that follows it, and a read's data one clk period after its edge
  task automatic cycle(input bit r, input bit s, input bit c, input bit w);
    @(posedge clk);
    #100ps;
    rst = r;
    scan_en = s;
    ce = c;
    we = w;
    addr = 8'($urandom);
    wdata = {$urandom, $urandom, $urandom, $urandom};
  endtask

  always @(posedge clk) begin
    judge <= !$isunknown({rst, scan_en, ce});
    expect_edge <= (ce & ~scan_en) | rst | scan_en;
    if (expect_read) check(rdata === expect_rdata, $sformatf("read data %h, expected %h", rdata, expect_rdata));
    expect_read <= ce & ~we & ~scan_en;
    if (ce & ~we & ~scan_en) expect_rdata <= model[addr];
    if (ce & we & ~scan_en) model[addr] <= wdata;
  end

  always @(negedge clk) begin
    if (judge) begin
      check(edges == int'(expect_edge), $sformatf("%0d macro clock edges in a cycle that expects %0d (rst %b, scan_en %b)",
        edges, expect_edge, rst, scan_en));
      if (expect_edge) pulses_on++;
      else pulses_off++;
      if (scan_en) shift_edges += edges;
    end
    edges = 0;
  end

  initial begin
    rst = 1'bx;
    scan_en = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    repeat (3) @(posedge clk);

    // reset: the clock runs in every cycle whatever the enable; the macro is still accessed when ce is high, and the
    // bench writes every word once so that the model knows the memory
    for (int i = 0; i < CYCLES_RESET; i++) cycle(1'b1, 1'b0, 1'($urandom), 1'b0);
    for (int a = 0; a < 256; a++) begin
      cycle(1'b0, 1'b0, 1'b1, 1'b1);
      addr = 8'(a);
    end

    // functional: random reads and writes, with idle cycles
    for (int i = 0; i < CYCLES_FUNC; i++) cycle(1'b0, 1'b0, ($urandom % 3) == 0, 1'($urandom));

    // shift: the clock runs in every cycle and the macro is neither read nor written, whatever ce and we do
    for (int i = 0; i < CYCLES_SHIFT; i++) cycle(1'b0, 1'b1, 1'($urandom), 1'($urandom));

    // shift with reset
    for (int i = 0; i < 50; i++) cycle(1'b1, 1'b1, 1'($urandom), 1'($urandom));

    // functional again: every word read back, which shows that shift wrote none
    for (int a = 0; a < 256; a++) begin
      cycle(1'b0, 1'b0, 1'b1, 1'b0);
      addr = 8'(a);
    end
    cycle(1'b0, 1'b0, 1'b0, 1'b0);
    cycle(1'b0, 1'b0, 1'b0, 1'b0);
    cycle(1'b0, 1'b0, 1'b0, 1'b0);

    check(shift_edges >= CYCLES_SHIFT, $sformatf("%0d macro clock edges in %0d cycles of shift", shift_edges, CYCLES_SHIFT));
    check(pulses_off > 1000, $sformatf("only %0d cycles without an access", pulses_off));
    $display("sram_gate_tb: %0d checks, %0d cycles with a clock edge expected, %0d without, %0d edges in shift",
      checks, pulses_on, pulses_off, shift_edges);
    if (errors == 0) $display("sram_gate_tb PASS");
    else $display("sram_gate_tb FAIL: %0d errors", errors);
    $finish;
  end

endmodule
