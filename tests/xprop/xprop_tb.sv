`timescale 1ns/1ps

module xprop_tb;

  localparam int N = 64;
  localparam int TILE_BEATS = N * N;
  localparam int OUT_BEATS = (N * 7 / 8) * (N * 7 / 8);

  // clocks and the minimum reset lengths
  localparam realtime CLK_HIGH = 0.470;
  localparam realtime CLK_LOW = 0.471;
  localparam realtime RING_HALF = 2.0;
  localparam realtime RING_PHASE = 1.3;
  localparam int CLK_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;

  // ring word fields
  localparam int RING_HOPS = 27;
  localparam int RING_WRITE = 26;
  localparam int RING_ADDRESS = 16;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [15:0] scan_out;

  rubicon_rot dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  always begin
    #(CLK_LOW) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // the bench's own generator, so that every simulator draws the same traffic
  logic [31:0] noise = 32'h6a09_e667;

  function automatic int draw(int limit);
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return int'(noise % limit);
  endfunction

  // checks, every cycle from the end of each reset
  int cycles = 40000;
  int errors = 0;
  int clk_checks = 0;
  int ring_checks = 0;
  int beats_in = 0;
  int beats_out = 0;
  int ring_words_out = 0;
  bit done = 1'b0;

  function automatic void fail(string port, string value);
    errors++;
    if (errors <= 20) $display("ERROR at %0.3f ns: %s is %s", $realtime, port, value);
  endfunction

  always @(negedge clk) begin
    if (rst_n && !done) begin
      clk_checks++;
      if ($isunknown(s_axis_tready)) fail("s_axis_tready", $sformatf("%b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) fail("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      if ($isunknown(m_axis_tuser)) fail("m_axis_tuser", $sformatf("%b", m_axis_tuser));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) fail("m_axis_tdata", $sformatf("%b", m_axis_tdata));
    end
  end

  // scan_out is driven low until the chains are stitched after placement (Interface, Scan), so on the RTL and the
  // synthesized netlist every bit must read 0 from time zero; on a stitched netlist the chains drive it, with values
  // that need not be known in functional mode, and no bit may float
  bit scan_stitched = 1'b0;
  int scan_checks = 0;

  initial scan_stitched = $test$plusargs("scan_stitched");

  always @(negedge clk) begin
    if (!done) begin
      scan_checks++;
      if (!scan_stitched && scan_out !== 16'h0000) begin
        fail("scan_out", $sformatf("%b, not low before the chains are stitched", scan_out));
      end
      if (scan_stitched) begin
        foreach (scan_out[chain]) begin
          if (scan_out[chain] === 1'bz) fail($sformatf("scan_out[%0d]", chain), "z on a stitched netlist");
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n && !done) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) fail("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) fail("ring_out_data", $sformatf("%b", ring_out_data));
      if (ring_out_valid === 1'b1) ring_words_out++;
    end
  end

  // resets, both from the start and each released after its own minimum
  initial begin
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
  end

  // Pixel traffic with random gaps and back-pressure. Inputs change on falling edges, where the
  // handshake outputs hold until the next rising edge, so a beat is counted when it is offered.
  always @(negedge clk) begin
    if (rst_n) begin
      s_axis_tvalid = draw(100) < 90;
      s_axis_tuser = beats_in % TILE_BEATS == 0;
      s_axis_tlast = beats_in % N == N - 1;
      s_axis_tdata = 16'(draw(65536));
      if (s_axis_tvalid && s_axis_tready) beats_in++;
      m_axis_tready = draw(100) < 80;
      if (m_axis_tvalid && m_axis_tready) beats_out++;
    end
  end

  // register writes, a commit and reads, some of them addressed to other channels
  task automatic ring_word(logic [4:0] hops, logic write, logic [7:0] address, logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {hops, write, 2'b00, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 32'(draw(1 << 30));
    repeat (draw(4)) @(negedge ring_clk);
  endtask

  initial begin
    wait (ring_rst_n === 1'b1);
    ring_word(5'd0, 1'b1, 8'h00, 16'hfa67);
    ring_word(5'd0, 1'b1, 8'h01, 16'h0b1d);
    ring_word(5'd0, 1'b1, 8'h02, 16'hfa67);
    ring_word(5'd0, 1'b1, 8'h03, 16'h0340);
    ring_word(5'd0, 1'b1, 8'h04, 16'hfe80);
    ring_word(5'd0, 1'b1, 8'h05, 16'h00c0);
    ring_word(5'd0, 1'b1, 8'h06, 16'h0002);
    ring_word(5'd0, 1'b1, 8'h07, 16'h0000);
    while (!done) begin
      ring_word(5'(draw(3)), 1'(draw(2)), 8'(draw(10)), 16'(draw(65536)));
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    wait (rst_n === 1'b1);
    repeat (cycles) @(posedge clk);
    done = 1'b1;

    $display("clk cycles checked %0d, ring cycles checked %0d", clk_checks, ring_checks);
    $display("scan_out checked in %0d clk cycles from time zero, %s", scan_checks,
             scan_stitched ? "stitched: no bit floating" : "not stitched: every bit low");
    $display("beats in %0d, beats out %0d, ring words out %0d", beats_in, beats_out, ring_words_out);
    $display("FIGURE xprop_errors %0d", errors);
    if (beats_out < OUT_BEATS || ring_words_out == 0) begin
      $display("ERROR: too little traffic, the outputs were not checked while valid");
      errors++;
    end
    if (errors == 0) begin
      $display("XPROP PASS");
      $finish;
    end else begin
      $display("XPROP FAIL");
      $fatal(1, "four-state check failed");
    end
  end

endmodule
