`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam realtime HALF_PERIOD = 5.0;
  localparam int COMPARED_BITS = 256;

  // both clocks follow one 100 MHz tick, and each is switched on or off while the tick is low
  logic tick = 1'b0;
  logic clk_on = 1'b0;
  logic ring_on = 1'b0;
  logic clk;
  logic ring_clk;

  assign clk = tick & clk_on;
  assign ring_clk = tick & ring_on;

  always begin
    #(HALF_PERIOD) tick = 1'b1;
    #(HALF_PERIOD) tick = 1'b0;
  end

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  rubicon_rot dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_axis_tdata   (16'h0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int max_length = 1024;
  int expected_length [CHAINS];
  int expected_inverted [CHAINS];
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR: %s", text);
  endfunction

  // pattern bits, one generator a chain, with a 1 first to mark the front
  logic [31:0] noise [CHAINS];

  function automatic logic next_bit(int chain);
    noise[chain] ^= noise[chain] << 13;
    noise[chain] ^= noise[chain] >> 17;
    noise[chain] ^= noise[chain] << 5;
    return noise[chain][0];
  endfunction

  // Shift with one clock only: the chains of that clock are flushed with zeros and then given
  // a pattern, while the chains of the other clock must not move.
  logic shifted [CHAINS];
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];
  logic held [CHAINS];
  int   length [CHAINS];
  logic inverted [CHAINS];

  task automatic shift(bit use_ring_clk, int cycles, bit zeros);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tick);
      clk_on = !use_ring_clk;
      ring_on = use_ring_clk;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;

        if (zeros) begin
          value = 1'b0;
        end else begin
          seen[chain].push_back(scan_out[chain]);
          value = sent[chain].size() == 0 ? 1'b1 : next_bit(chain);
          sent[chain].push_back(value);
        end
        if (!shifted[chain] && !$isunknown(held[chain]) && scan_out[chain] !== held[chain]) begin
          fail($sformatf("scan_out[%0d] moved from %b to %b on the other clock", chain, held[chain], scan_out[chain]));
          held[chain] = 1'bx;
        end
        scan_in[chain] = value;
      end
    end
    @(negedge tick);
    clk_on = 1'b0;
    ring_on = 1'b0;
  endtask

  function automatic void judge(int chain);
    int size = seen[chain].size();
    int front = -1;

    if ($isunknown(seen[chain][0])) begin
      fail($sformatf("chain %0d: scan_out is %b after %0d flush cycles", chain, seen[chain][0], max_length));
      return;
    end
    inverted[chain] = seen[chain][0];
    for (int cycle = 0; cycle < size; cycle++) begin
      if (seen[chain][cycle] !== inverted[chain]) begin
        front = cycle;
        break;
      end
    end
    if (front < 0 || front > max_length) begin
      fail($sformatf("chain %0d: the pattern never reached scan_out within %0d cycles", chain, max_length));
      return;
    end
    length[chain] = front;
    for (int cycle = front; cycle < size; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - front] ^ inverted[chain])) begin
        fail($sformatf("chain %0d: bit %0d came out as %b after %0d cycles, sent %b", chain, cycle - front,
                       seen[chain][cycle], front, sent[chain][cycle - front]));
        return;
      end
    end
    if (length[chain] != expected_length[chain]) begin
      fail($sformatf("chain %0d: %0d flops in simulation, %0d expected", chain, length[chain], expected_length[chain]));
    end
    if (inverted[chain] != expected_inverted[chain]) begin
      fail($sformatf("chain %0d: %s in simulation, %s expected", chain, inverted[chain] ? "inverting" : "not inverting",
                     expected_inverted[chain] ? "inverting" : "not inverting"));
    end
  endfunction

  task automatic run_clock(bit use_ring_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted[chain] = (chain == RING_CHAIN) == use_ring_clk;
      sent[chain].delete();
      seen[chain].delete();
      held[chain] = 1'bx;
      noise[chain] = 32'h9e37_79b9 * (chain + 1);
    end

    // the other clock's chains are loaded first, so that what they hold is known
    shift(!use_ring_clk, max_length, 1'b1);
    @(negedge tick);
    foreach (held[chain]) held[chain] = scan_out[chain];
    shift(use_ring_clk, max_length, 1'b1);
    shift(use_ring_clk, max_length + COMPARED_BITS, 1'b0);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifted[chain]) begin
        length[chain] = -1;
        judge(chain);
        $display("%5d  %8s  %6d  %8s", chain, use_ring_clk ? "ring_clk" : "clk", length[chain],
                 length[chain] < 0 ? "-" : inverted[chain] ? "yes" : "no");
      end
    end
  endtask

  initial begin
    automatic int total = 0;

    void'($value$plusargs("max_length=%d", max_length));
    // every chain needs its length and inversion, so that a short list cannot pass unnoticed
    foreach (expected_length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        fail($sformatf("chain %0d: no +length%0d given", chain, chain));
      end else if (expected_length[chain] < 1 || expected_length[chain] > max_length) begin
        fail($sformatf("chain %0d: length %0d given, outside 1 to %0d", chain, expected_length[chain], max_length));
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), expected_inverted[chain])) begin
        fail($sformatf("chain %0d: no +inverted%0d given", chain, chain));
      end else if (!(expected_inverted[chain] inside {0, 1})) begin
        fail($sformatf("chain %0d: inverted %0d given, not 0 or 1", chain, expected_inverted[chain]));
      end
    end

    $display("chain     clock  length  inverted");
    run_clock(1'b0);
    run_clock(1'b1);

    foreach (length[chain]) if (length[chain] > 0) total += length[chain];
    $display("FIGURE scan_flops %0d", total);
    if (errors == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL, %0d errors", errors);
      $fatal(1, "scan shift check failed");
    end
  end

endmodule
