module ring_tb;
  import rot_pkg::*;

  localparam logic [7:0] ADDR_COEF1 = 8'h00;
  localparam logic [7:0] ADDR_TRANS1 = 8'h03;
  localparam logic [7:0] ADDR_MARGIN = 8'h06;
  localparam logic [7:0] ADDR_COMMIT = 8'h07;
  localparam logic [7:0] ADDR_STATUS = 8'h08;

  localparam logic [15:0] STATUS_PENDING = 16'h0001;
  localparam logic [15:0] STATUS_CLK_RESET = 16'h0002;
  localparam logic [15:0] STATUS_REFUSED = 16'h0004;

  localparam int WATCHDOG_CYCLES = 20000;

  // clocks
  logic ring_clk = 1'b0;
  logic clk = 1'b0;

  always #2ns ring_clk = ~ring_clk;

  always begin
    #470ps clk = 1'b1;
    #471ps clk = 1'b0;
  end

  // design under test
  logic        ring_rst;
  logic        scan_en;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  param_set_t  commit_set;
  logic        commit_req;
  logic        commit_ack;
  logic        clk_reset_flag;

  rot_ring dut (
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
    .clk_reset_flag (clk_reset_flag)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, what);
    end
  endtask

  // clk side of the commit handshake
  logic       clk_rst;
  logic       tiles_on;
  int         ack_drop_delay = 0;
  int         ack_drop_count = 0;
  int         takes = 0;
  logic [1:0] req_pipe;
  param_set_t active_set;
  param_set_t taken_expect;

  function automatic param_set_t reset_set();
    param_set_t value;
    value.coef = '0;
    value.trans = '0;
    value.margin = MARGIN_BITS'(MARGIN_RESET);
    return value;
  endfunction

  always @(posedge clk) begin
    req_pipe <= {req_pipe[0], commit_req};
    if (clk_rst) begin
      commit_ack <= 1'b0;
      clk_reset_flag <= 1'b1;
      active_set <= reset_set();
      ack_drop_count <= 0;
    end else if (tiles_on && req_pipe[1] && !commit_ack) begin
      check(commit_set == taken_expect, "clk side took an unexpected commit set");
      active_set <= commit_set;
      commit_ack <= 1'b1;
      clk_reset_flag <= 1'b0;
      takes <= takes + 1;
    end else if (commit_ack && !req_pipe[1]) begin
      if (ack_drop_count >= ack_drop_delay) begin
        commit_ack <= 1'b0;
        ack_drop_count <= 0;
      end else begin
        ack_drop_count <= ack_drop_count + 1;
      end
    end
  end

  // reference model of the node, updated on the same edges
  logic        m_word_valid = 1'b0;
  logic [31:0] m_word = '0;
  logic        m_out_valid = 1'b0;
  logic [31:0] m_out_data = '0;
  logic        m_req = 1'b0;
  logic        m_refused = 1'b0;
  logic [1:0]  m_ack_pipe = '0;
  logic [1:0]  m_flag_pipe = '0;
  param_set_t  m_shadow;
  param_set_t  m_set;
  logic        m_set_known = 1'b0;
  logic        m_started = 1'b0;
  int          cycle = 0;
  logic [31:0] responses [$];

  // a translation holds the shift's bits and reads back sign-extended from them
  function automatic logic [15:0] trans_word(input logic [SHIFT_BITS-1:0] held);
    return {{(16 - SHIFT_BITS){held[SHIFT_BITS-1]}}, held};
  endfunction

  function automatic logic [15:0] model_read(input logic [7:0] address, input logic busy);
    case (address)
      8'h00, 8'h01, 8'h02: return m_shadow.coef[address];
      8'h03, 8'h04, 8'h05: return trans_word(m_shadow.trans[address - 8'h03]);
      8'h06: return 16'(m_shadow.margin);
      8'h08: return {13'd0, m_refused, m_flag_pipe[1], busy};
      default: return 16'd0;
    endcase
  endfunction

  always @(posedge ring_clk) begin
    logic        execute;
    logic        busy;
    logic        is_commit;
    logic [7:0]  address;
    logic [15:0] data;
    logic [31:0] next_word;
    logic        next_req;
    logic        next_refused;
    param_set_t  next_shadow;
    param_set_t  next_set;
    logic        next_set_known;

    cycle <= cycle + 1;

    // outputs before this edge
    if (m_started) begin
      check(ring_out_valid === m_out_valid, $sformatf("ring_out_valid %b, expected %b", ring_out_valid, m_out_valid));
      check(ring_out_data === m_out_data, $sformatf("ring_out_data %h, expected %h", ring_out_data, m_out_data));
      check(commit_req === m_req, $sformatf("commit_req %b, expected %b", commit_req, m_req));
      if (m_set_known) begin
        check(commit_set === m_set, "commit_set differs from the model");
      end
      if (ring_out_valid === 1'b1) begin
        responses.push_back(ring_out_data);
      end
    end

    // word in the input stage
    address = m_word[23:16];
    data = m_word[15:0];
    execute = m_word_valid && !m_word[25] && m_word[31:27] == 5'd0 && !ring_rst;
    busy = m_req || m_ack_pipe[1];
    is_commit = execute && m_word[26] && address == ADDR_COMMIT;

    next_word = m_word;
    next_shadow = m_shadow;
    next_set = m_set;
    next_set_known = m_set_known;
    next_req = m_req;
    next_refused = m_refused;

    if (execute) begin
      next_word[25] = 1'b1;
      next_word[24] = is_commit && busy;
      if (!m_word[26]) begin
        next_word[15:0] = model_read(address, busy);
      end else if (address <= 8'h02) begin
        next_shadow.coef[address] = data;
      end else if (address <= 8'h05) begin
        next_shadow.trans[address - 8'h03] = data[SHIFT_BITS-1:0];
      end else if (address == ADDR_MARGIN) begin
        next_shadow.margin = (data > 16'(MARGIN_MAX)) ? MARGIN_BITS'(MARGIN_MAX) : MARGIN_BITS'(data);
      end
    end else if (!m_word[25]) begin
      next_word[31:27] = m_word[31:27] - 5'd1;
    end

    if (is_commit && !busy) begin
      next_set = m_shadow;
      next_set_known = 1'b1;
      next_req = 1'b1;
      next_refused = 1'b0;
    end else begin
      if (m_ack_pipe[1]) begin
        next_req = 1'b0;
      end
      if (is_commit) begin
        next_refused = 1'b1;
      end
    end

    // state after this edge
    if (ring_rst) begin
      m_word_valid = 1'b0;
      m_word = '0;
      m_out_valid = 1'b0;
      m_out_data = '0;
      m_req = 1'b0;
      m_refused = 1'b0;
      m_shadow = reset_set();
      m_started = 1'b1;
    end else begin
      m_out_valid = m_word_valid;
      if (m_word_valid) begin
        m_out_data = next_word;
      end
      m_word_valid = ring_in_valid;
      if (ring_in_valid) begin
        m_word = ring_in_data;
      end
      m_req = next_req;
      m_refused = next_refused;
      m_shadow = next_shadow;
      m_set = next_set;
      m_set_known = next_set_known;
      if (is_commit && !busy) begin
        taken_expect = next_set;
      end
    end
    m_ack_pipe = {m_ack_pipe[0], commit_ack};
    m_flag_pipe = {m_flag_pipe[0], clk_reset_flag};
  end

  // reset keeps the output quiet
  logic reset_sampled = 1'b0;

  always @(posedge ring_clk) begin
    reset_sampled <= ring_rst;
  end

  always @(negedge ring_clk) begin
    if (reset_sampled) begin
      check(ring_out_valid === 1'b0, "ring_out_valid high during ring reset");
    end
  end

  // ring words
  function automatic logic [31:0] make_word(
    input logic [4:0]  hops,
    input logic        write,
    input logic        done,
    input logic        refused,
    input logic [7:0]  address,
    input logic [15:0] data
  );
    return {hops, write, done, refused, address, data};
  endfunction

  task automatic issue(input logic [31:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
    end
  endtask

  task automatic collect(output logic [31:0] word);
    int waited = 0;
    while (responses.size() == 0 && waited < 8) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      waited++;
    end
    check(responses.size() != 0, "no word returned");
    word = (responses.size() != 0) ? responses.pop_front() : 32'hx;
  endtask

  task automatic transact(input logic [31:0] word, input logic [31:0] expected, input string what);
    logic [31:0] returned;
    issue(word);
    collect(returned);
    check(returned === expected, $sformatf("%s: returned %h, expected %h", what, returned, expected));
  endtask

  task automatic read_reg(input logic [7:0] address, input logic [15:0] expected);
    transact(make_word(5'd0, 1'b0, 1'b0, 1'b0, address, 16'hdead),
             make_word(5'd0, 1'b0, 1'b1, 1'b0, address, expected),
             $sformatf("read %h", address));
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [15:0] data, input logic refused = 1'b0);
    transact(make_word(5'd0, 1'b1, 1'b0, 1'b0, address, data),
             make_word(5'd0, 1'b1, 1'b1, refused, address, data),
             $sformatf("write %h", address));
  endtask

  task automatic write_set(input param_set_t value);
    for (int i = 0; i < 3; i++) begin
      write_reg(ADDR_COEF1 + 8'(i), value.coef[i]);
      // the bits above the shift are written as the opposite of the sign, and must be ignored
      write_reg(ADDR_TRANS1 + 8'(i), trans_word(value.trans[i]) ^ ~16'((1 << SHIFT_BITS) - 1));
    end
    write_reg(ADDR_MARGIN, 16'(value.margin));
  endtask

  task automatic read_set(input param_set_t value);
    for (int i = 0; i < 3; i++) begin
      read_reg(ADDR_COEF1 + 8'(i), value.coef[i]);
      read_reg(ADDR_TRANS1 + 8'(i), trans_word(value.trans[i]));
    end
    read_reg(ADDR_MARGIN, 16'(value.margin));
  endtask

  function automatic param_set_t random_set();
    param_set_t value;
    for (int i = 0; i < 3; i++) begin
      value.coef[i] = 16'($urandom);
      value.trans[i] = SHIFT_BITS'($urandom);
    end
    value.margin = MARGIN_BITS'($urandom_range(MARGIN_MAX, 0));
    return value;
  endfunction

  // asserted at once, so call it right behind a falling edge
  task automatic ring_reset(input int cycles);
    ring_rst = 1'b1;
    repeat (cycles) begin
      ring_in_valid = 1'b1;
      ring_in_data = make_word(5'd0, 1'b1, 1'b0, 1'b0, 8'($urandom_range(7, 0)), 16'($urandom));
      @(negedge ring_clk);
    end
    ring_rst = 1'b0;
    ring_in_valid = 1'b0;
    idle(3);
    responses.delete();
  endtask

  task automatic clk_reset();
    @(negedge clk);
    clk_rst = 1'b1;
    repeat (16) @(negedge clk);
    clk_rst = 1'b0;
  endtask

  task automatic wait_ring(input int cycles);
    idle(cycles);
  endtask

  task automatic wait_until_complete();
    int waited = 0;
    while ((commit_req || commit_ack) && waited < 200) begin
      idle(1);
      waited++;
    end
    check(!commit_req && !commit_ack, "handshake did not finish");
    idle(4);
  endtask

  // tests
  task automatic test_reset_values();
    read_set(reset_set());
    read_reg(ADDR_COMMIT, 16'h0000);
    read_reg(ADDR_STATUS, STATUS_CLK_RESET);
    read_reg(8'h09, 16'h0000);
    read_reg(8'h80, 16'h0000);
    read_reg(8'hff, 16'h0000);
  endtask

  task automatic test_registers();
    param_set_t value;

    value = random_set();
    write_set(value);
    read_set(value);

    // margin clamps above its largest value
    for (int margin = 0; margin <= MARGIN_MAX + 2; margin++) begin
      write_reg(ADDR_MARGIN, 16'(margin));
      read_reg(ADDR_MARGIN, 16'((margin > MARGIN_MAX) ? MARGIN_MAX : margin));
    end
    write_reg(ADDR_MARGIN, 16'h0010);
    read_reg(ADDR_MARGIN, 16'(MARGIN_MAX));
    write_reg(ADDR_MARGIN, 16'hffff);
    read_reg(ADDR_MARGIN, 16'(MARGIN_MAX));
    write_reg(ADDR_MARGIN, 16'(value.margin));

    // read-only and unused addresses
    write_reg(ADDR_STATUS, 16'hffff);
    write_reg(8'h09, 16'hffff);
    write_reg(8'h46, 16'hffff);
    write_reg(8'hff, 16'hffff);
    read_set(value);
    read_reg(ADDR_STATUS, STATUS_CLK_RESET);

    // every data bit of every register
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      for (int i = 0; i < 3; i++) begin
        value.coef[i] = 16'(1) << bit_index;
        value.trans[i] = SHIFT_BITS'(~(16'(1) << bit_index));
      end
      write_set(value);
      read_set(value);
    end
  endtask

  task automatic test_hops();
    logic [31:0] word;
    logic [31:0] returned;

    for (int hops = 1; hops < 32; hops++) begin
      word = make_word(5'(hops), hops[0], 1'b0, 1'b0, 8'($urandom_range(8, 0)), 16'($urandom));
      transact(word, make_word(5'(hops - 1), word[26], 1'b0, 1'b0, word[23:16], word[15:0]), "hop count");
    end

    // a write travels three nodes before it lands here
    write_reg(ADDR_COEF1, 16'h0000);
    word = make_word(5'd3, 1'b1, 1'b0, 1'b0, ADDR_COEF1, 16'h5a5a);
    for (int pass = 0; pass < 3; pass++) begin
      issue(word);
      collect(returned);
      check(returned[31:27] == 5'(2 - pass), "hop count along the ring");
      check(returned[26:0] == word[26:0], "word changed in transit");
      read_reg(ADDR_COEF1, 16'h0000);
      word = returned;
    end
    transact(word, make_word(5'd0, 1'b1, 1'b1, 1'b0, ADDR_COEF1, 16'h5a5a), "write after three hops");
    read_reg(ADDR_COEF1, 16'h5a5a);

    // executed words pick up a clean refused bit
    transact(make_word(5'd0, 1'b0, 1'b0, 1'b1, ADDR_COEF1, 16'h0000),
             make_word(5'd0, 1'b0, 1'b1, 1'b0, ADDR_COEF1, 16'h5a5a), "stray refused bit");
  endtask

  task automatic test_done_words();
    logic [31:0] word;

    for (int i = 0; i < 64; i++) begin
      word = $urandom;
      word[25] = 1'b1;
      transact(word, word, "done word");
    end

    // done writes and commits are not executed here
    write_reg(ADDR_TRANS1, 16'h1111);
    transact(make_word(5'd0, 1'b1, 1'b1, 1'b0, ADDR_TRANS1, 16'h2222),
             make_word(5'd0, 1'b1, 1'b1, 1'b0, ADDR_TRANS1, 16'h2222), "done write");
    read_reg(ADDR_TRANS1, trans_word(SHIFT_BITS'(16'h1111)));
    transact(make_word(5'd0, 1'b1, 1'b1, 1'b0, ADDR_COMMIT, 16'h0000),
             make_word(5'd0, 1'b1, 1'b1, 1'b0, ADDR_COMMIT, 16'h0000), "done commit");
    check(!commit_req, "done commit raised the request");
  endtask

  task automatic test_stream();
    logic [31:0] expected [$];
    logic [31:0] returned;
    logic [15:0] value;

    // back-to-back words, each read right behind its write
    for (int i = 0; i < 48; i++) begin
      value = 16'($urandom);
      issue(make_word(5'd0, 1'b1, 1'b0, 1'b0, 8'(i % 6), value));
      expected.push_back(make_word(5'd0, 1'b1, 1'b1, 1'b0, 8'(i % 6), value));
      issue(make_word(5'd0, 1'b0, 1'b0, 1'b0, 8'(i % 6), 16'h0000));
      expected.push_back(make_word(5'd0, 1'b0, 1'b1, 1'b0, 8'(i % 6),
                                   (i % 6) >= 3 ? trans_word(value[SHIFT_BITS-1:0]) : value));
      issue(make_word(5'd2, 1'b0, 1'b0, 1'b0, 8'(i % 6), value));
      expected.push_back(make_word(5'd1, 1'b0, 1'b0, 1'b0, 8'(i % 6), value));
    end
    idle(4);
    check(responses.size() == expected.size(), "streamed word count");
    while (responses.size() != 0 && expected.size() != 0) begin
      returned = responses.pop_front();
      check(returned === expected.pop_front(), "streamed word");
    end
  endtask

  task automatic test_commit();
    param_set_t first;
    param_set_t second;

    // pending request holds the committed set
    tiles_on = 1'b0;
    first = random_set();
    write_set(first);
    write_reg(ADDR_COMMIT, 16'h1234);
    check(commit_req, "request after commit");
    check(commit_set == first, "commit set after commit");
    read_reg(ADDR_COMMIT, 16'h0000);
    read_reg(ADDR_STATUS, STATUS_PENDING | STATUS_CLK_RESET);

    // shadow writes go ahead, a second commit is refused
    second = random_set();
    write_set(second);
    read_set(second);
    write_reg(ADDR_COMMIT, 16'h0000, 1'b1);
    read_reg(ADDR_STATUS, STATUS_PENDING | STATUS_CLK_RESET | STATUS_REFUSED);
    check(commit_set == first, "refused commit changed the commit set");
    wait_ring(20);
    check(commit_req, "request dropped with no acknowledge");

    // clk side takes it and keeps its acknowledge high for a while
    ack_drop_delay = 80;
    tiles_on = 1'b1;
    while (commit_req) idle(1);
    tiles_on = 1'b0;
    check(commit_ack, "acknowledge low when the request dropped");
    check(active_set == first, "active set after the take");
    idle(2);
    read_reg(ADDR_STATUS, STATUS_PENDING | STATUS_REFUSED);
    write_reg(ADDR_COMMIT, 16'h0000, 1'b1);
    check(commit_set == first, "commit during the acknowledge changed the commit set");
    wait_until_complete();
    ack_drop_delay = 0;
    read_reg(ADDR_STATUS, STATUS_REFUSED);

    // an accepted commit clears the refusal
    write_reg(ADDR_COMMIT, 16'h0000);
    read_reg(ADDR_STATUS, STATUS_PENDING);
    check(commit_set == second, "second commit set");
    tiles_on = 1'b1;
    wait_until_complete();
    check(active_set == second, "active set after the second take");
    read_reg(ADDR_STATUS, 16'h0000);
    write_reg(ADDR_COMMIT, 16'h0000);
    wait_until_complete();
    check(takes == 3, $sformatf("%0d takes, expected 3", takes));
  endtask

  task automatic test_clk_reset_flag();
    param_set_t value;

    clk_reset();
    idle(4);
    read_reg(ADDR_STATUS, STATUS_CLK_RESET);
    check(active_set == reset_set(), "active set after clk reset");

    // a pending commit survives a clk reset
    tiles_on = 1'b0;
    value = random_set();
    write_set(value);
    write_reg(ADDR_COMMIT, 16'h0000);
    clk_reset();
    idle(4);
    read_reg(ADDR_STATUS, STATUS_PENDING | STATUS_CLK_RESET);
    tiles_on = 1'b1;
    wait_until_complete();
    check(active_set == value, "commit after clk reset");
    read_reg(ADDR_STATUS, 16'h0000);

    // clk reset in the middle of the acknowledge
    value = random_set();
    write_set(value);
    ack_drop_delay = 80;
    write_reg(ADDR_COMMIT, 16'h0000);
    while (!commit_ack) idle(1);
    idle(4);
    clk_reset();
    ack_drop_delay = 0;
    wait_until_complete();
    check(active_set == reset_set(), "active set after clk reset during the acknowledge");
    read_reg(ADDR_STATUS, STATUS_CLK_RESET);
    write_reg(ADDR_COMMIT, 16'h0000);
    wait_until_complete();
    check(active_set == value, "commit after clk reset during the acknowledge");
    read_reg(ADDR_STATUS, 16'h0000);
  endtask

  task automatic test_ring_reset_phases();
    param_set_t value;
    param_set_t held;

    // request pending, not yet taken
    tiles_on = 1'b0;
    value = random_set();
    write_set(value);
    write_reg(ADDR_COMMIT, 16'h0000);
    held = commit_set;
    check(commit_req && !commit_ack, "not in the request phase");
    ring_reset(8);
    check(commit_set == held, "ring reset changed the commit set");
    read_set(reset_set());
    read_reg(ADDR_STATUS, 16'h0000);
    check(!commit_req, "request after ring reset");
    tiles_on = 1'b1;
    idle(20);
    check(!commit_ack, "clk side took a commit that the ring reset withdrew");

    // acknowledge raised, not yet seen by the ring
    tiles_on = 1'b0;
    write_set(value);
    ack_drop_delay = 150;
    write_reg(ADDR_COMMIT, 16'h0000);
    tiles_on = 1'b1;
    while (!commit_ack) idle(1);
    check(commit_req, "not in the acknowledge phase");
    ring_reset(8);
    check(commit_set == value, "ring reset during the take changed the commit set");
    check(active_set == value, "take during ring reset");
    read_reg(ADDR_STATUS, STATUS_PENDING);
    write_reg(ADDR_COMMIT, 16'h0000, 1'b1);
    read_reg(ADDR_STATUS, STATUS_PENDING | STATUS_REFUSED);
    wait_until_complete();
    read_reg(ADDR_STATUS, STATUS_REFUSED);
    write_reg(ADDR_COMMIT, 16'h0000);
    wait_until_complete();
    read_reg(ADDR_STATUS, 16'h0000);

    // request dropped, acknowledge still high
    value = random_set();
    write_set(value);
    write_reg(ADDR_COMMIT, 16'h0000);
    while (commit_req) idle(1);
    check(commit_ack, "not in the phase after the request");
    ring_reset(8);
    read_reg(ADDR_STATUS, STATUS_PENDING);
    write_reg(ADDR_COMMIT, 16'h0000, 1'b1);
    wait_until_complete();
    read_reg(ADDR_STATUS, STATUS_REFUSED);
    ack_drop_delay = 0;

    // acknowledge falling, ring reset while it crosses
    write_reg(ADDR_COMMIT, 16'h0000);
    while (commit_req) idle(1);
    while (commit_ack) idle(1);
    check(!commit_req, "not in the completion phase");
    ring_reset(8);
    check(active_set == reset_set(), "active set after the last take");
    read_reg(ADDR_STATUS, 16'h0000);
    write_set(value);
    write_reg(ADDR_COMMIT, 16'h0000);
    wait_until_complete();
    check(active_set == value, "commit after the ring resets");

    // words in flight when the reset arrives are dropped
    held = commit_set;
    write_set(random_set());
    issue(make_word(5'd1, 1'b0, 1'b0, 1'b0, ADDR_STATUS, 16'h0000));
    issue(make_word(5'd0, 1'b1, 1'b0, 1'b0, ADDR_COMMIT, 16'h0000));
    issue(make_word(5'd0, 1'b0, 1'b0, 1'b0, ADDR_STATUS, 16'h0000));
    ring_reset(8);
    check(!commit_req, "commit executed in reset");
    check(commit_set == held, "commit set changed in reset");
    read_set(reset_set());
  endtask

  task automatic finish();
    if (errors == 0 && checks > 1000) begin
      $display("ring_tb PASS: %0d checks, %0d ring cycles", checks, cycle);
      $finish;
    end else begin
      $display("ring_tb FAIL: %0d errors in %0d checks", errors, checks);
      $fatal(1, "ring_tb failed");
    end
  endtask

  // stimulus
  initial begin
    scan_en = 1'b0;
    ring_rst = 1'b1;
    clk_rst = 1'b1;
    tiles_on = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    ring_reset(8);
    clk_reset();
    idle(4);

    test_reset_values();
    test_registers();
    test_hops();
    test_done_words();
    test_stream();
    test_commit();
    test_clk_reset_flag();
    test_ring_reset_phases();
    idle(4);
    finish();
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge ring_clk);
    check(1'b0, "watchdog expired");
    finish();
  end

endmodule
