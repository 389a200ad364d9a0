`timescale 1ns/1ps

package rot_tb_cases_64;
`include "tests/cases/p64/cases.svh"
endpackage

package rot_tb_cases_32;
`include "tests/cases/p32/cases.svh"
endpackage

module rubicon_rot_tb;

  // sizes
  localparam int N = rot_pkg::POINTS;
  localparam int OUT = N * 7 / 8;
  localparam int TILE_BEATS = N * N;
  localparam int OUT_BEATS = OUT * OUT;
  localparam int MARGIN_LIMIT = N / 8;
  localparam int MARGIN_RESET = N / 16;
  localparam int TILE_PERIOD_BOUND = 3 * N * N + 1000;

  // line latency by the segments of the schedule table, with both transforms scaled to N
  localparam int TRANSFORM_LATENCY = (N - 1) + $clog2(N) + 3 * (($clog2(N) - 1) / 2);
  localparam int LINE_LATENCY = 6 + TRANSFORM_LATENCY + 4 + TRANSFORM_LATENCY + 1 + 8;
  localparam int TILE_PERIOD = 3 * N * N - 14 + 2 * LINE_LATENCY;

  localparam int CASE_POINTS = N == 64 ? rot_tb_cases_64::CASE_POINTS : rot_tb_cases_32::CASE_POINTS;
  localparam int TILES = N == 64 ? rot_tb_cases_64::CASE_TILES : rot_tb_cases_32::CASE_TILES;
  localparam int SETS = N == 64 ? rot_tb_cases_64::CASE_SETS : rot_tb_cases_32::CASE_SETS;

  // registers
  localparam int REGISTERS = 7;
  localparam int ADDRESS_TRANS1 = 3;
  localparam int ADDRESS_MARGIN = 6;
  localparam int ADDRESS_COMMIT = 7;
  localparam int ADDRESS_STATUS = 8;
  localparam logic [15:0] STATUS_PENDING = 16'h0001;
  localparam logic [15:0] STATUS_CLK_RESET = 16'h0002;
  localparam logic [15:0] STATUS_REFUSED = 16'h0004;

  // bits that a translation register holds
  // kept at module level, since a local parameter inside read_back gave wrong read-back values in both simulators
  localparam int HELD_BITS = $clog2(N) + 8;

  // clocks and resets
  localparam real RING_PERIOD = 4.0;
  localparam real RING_PHASE = 1.3;
  localparam real DRIVE_DELAY = 0.1;
  localparam int CLK_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;

  // ring word outcomes
  localparam int RING_SLOTS = 256;
  localparam int RING_WAITING = 0;
  localparam int RING_EXECUTED = 1;
  localparam int RING_FORWARDED = 2;
  localparam int RING_DROPPED = 3;

  // ring monitor zones
  localparam int ZONE_UNCHECKED = 0;
  localparam int ZONE_NORMAL = 1;
  localparam int ZONE_UNCERTAIN = 2;
  localparam int ZONE_DROPPED = 3;

  // vectors
  logic [15:0] tile_pixels [TILES * TILE_BEATS];
  logic [15:0] set_values [SETS * REGISTERS];
  logic [15:0] expect_pixels [SETS * TILES * OUT_BEATS];

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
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
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  string test_name = "";
  string step = "start";
  int errors = 0;
  int error_limit = 1;
  bit finished = 1'b0;
  bit verbose = 1'b0;
  real clk_period = 0.941;
  real clk_first_edge = 0.0;

  function automatic void report_error(string text);
    if (finished) return;
    errors++;
    $display("ERROR at %0.3f ns in %s, %s: %s", $realtime, test_name, step, text);
    if (errors >= error_limit) begin
      finished = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // the bench's own generator keeps every simulator on the same sequence
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // clocks
  initial begin
    real high;
    real low;

    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.941;
    high = real'(int'(clk_period * 500.0)) / 1000.0;
    low = clk_period - high;
    clk_first_edge = low;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // non-blocking assignments in initial-block processes turn blocking in Verilator, so the bench
  // changes inputs away from the edges that sample them instead of relying on the scheduler.
  function automatic bit near_edge(real first_edge, real period);
    real phase = $realtime - first_edge;
    real offset = phase - period * $floor(phase / period);

    return offset < 0.002 || offset > period - 0.002;
  endfunction

  task automatic set_clk_reset(bit value);
    while (near_edge(clk_first_edge, clk_period)) #(0.05);
    rst_n = value;
  endtask

  task automatic set_ring_reset(bit value);
    while (near_edge(RING_PHASE, RING_PERIOD)) #(0.05);
    ring_rst_n = value;
  endtask

  task automatic next_clk();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // register values
  function automatic logic [15:0] clamp_margin(logic [15:0] value);
    return value > MARGIN_LIMIT ? 16'(MARGIN_LIMIT) : value;
  endfunction

  // what a register reads back after a write: the margin is clamped, and a translation holds only the bits of the
  // shift (log2 N integer and 8 fraction bits) and reads back sign-extended from them
  function automatic logic [15:0] read_back(int index, logic [15:0] value);
    logic [15:0] held;

    if (index == ADDRESS_MARGIN) return clamp_margin(value);
    if (index < ADDRESS_TRANS1 || index > ADDRESS_TRANS1 + 2) return value;
    held = value & 16'((1 << HELD_BITS) - 1);
    return held[HELD_BITS-1] ? (held | ~16'((1 << HELD_BITS) - 1)) : held;
  endfunction

  function automatic logic [15:0] register_of_set(int set, int index);
    return read_back(index, set_values[set * REGISTERS + index]);
  endfunction

  function automatic logic [15:0] reset_value(int index);
    return index == ADDRESS_MARGIN ? 16'(MARGIN_RESET) : 16'h0000;
  endfunction

  function automatic logic [11:0] expected_pixel(int set, int tile, int index);
    return expect_pixels[(set * TILES + tile) * OUT_BEATS + index][11:0];
  endfunction

  task automatic load_vectors();
    string folder = $sformatf("tests/cases/p%0d", N);

    void'($value$plusargs("cases=%s", folder));
    if (CASE_POINTS != N) report_error($sformatf("the cases were made for %0d points, the design has %0d", CASE_POINTS, N));

    // 16'hffff marks entries that the files did not fill
    foreach (tile_pixels[i]) tile_pixels[i] = 16'hffff;
    foreach (set_values[i]) set_values[i] = 16'hffff;
    foreach (expect_pixels[i]) expect_pixels[i] = 16'hffff;
    $readmemh({folder, "/tiles.hex"}, tile_pixels);
    $readmemh({folder, "/sets.hex"}, set_values);
    $readmemh({folder, "/expect.hex"}, expect_pixels);
    if (tile_pixels[TILES * TILE_BEATS - 1] === 16'hffff) report_error({folder, "/tiles.hex is short"});
    if (set_values[SETS * REGISTERS - 1] === 16'hffff) report_error({folder, "/sets.hex is short"});
    if (expect_pixels[SETS * TILES * OUT_BEATS - 1] === 16'hffff) report_error({folder, "/expect.hex is short"});

    for (int index = 0; index < REGISTERS; index++) begin
      if (register_of_set(0, index) !== reset_value(index)) begin
        report_error($sformatf("set 0 of the cases does not hold the reset values (register %0d)", index));
      end
    end
  endtask

  // commit bookkeeping, shared by the ring and clk sides
  int active_set = 0;
  int active_alternative = -1;
  int pending_set = -1;
  bit pending_certain = 1'b1;
  bit commit_in_flight = 1'b0;
  real commit_ready_time = 0.0;

  // clk side
  int clk_cycle = 0;
  bit clk_in_reset = 1'b0;
  bit clk_started = 1'b0;
  int clk_reset_start = 0;
  int clk_reset_end = -100;

  // source annotation of the beat on the bus
  int source_tile = -1;
  int source_beat = 0;
  bit source_busy = 1'b0;
  int source_gap_percent = 0;
  int source_last_mode = 0;

  // input unit as the bench expects it
  bit filling = 1'b0;
  int fill_tile = 0;
  int fill_count = 0;
  int fill_set = 0;
  int fill_alternative = -1;
  int tiles_started = 0;
  int tiles_complete = 0;
  int beats_accepted = 0;
  int beats_discarded = 0;
  bit input_taken = 1'b0;

  typedef struct {
    int tile;
    int set;
    int alternative;
    int number;
  } tile_record_t;

  tile_record_t expected_tiles [$];
  int tile_numbers = 0;

  // output scoreboard
  int output_index = 0;
  bit output_primary_match = 1'b1;
  bit output_alternative_match = 1'b0;
  int tiles_out = 0;
  int tile_start_cycles [$];
  bit hold_pending = 1'b0;
  logic [15:0] hold_data = '0;
  logic hold_last = 1'b0;
  logic hold_user = 1'b0;

  // sink
  int sink_ready_percent = 100;
  bit sink_stalls = 1'b0;
  int sink_stall = 0;

  function automatic void track_clk_reset();
    if (rst_n !== 1'b1 && !clk_in_reset) begin
      clk_in_reset = 1'b1;
      clk_reset_start = clk_cycle;
    end else if (rst_n === 1'b1 && clk_in_reset) begin
      clk_in_reset = 1'b0;
      clk_reset_end = clk_cycle;
      clk_started = 1'b1;

      // tiles in the block are lost and the active set returns to its reset values
      expected_tiles.delete();
      output_index = 0;
      filling = 1'b0;
      hold_pending = 1'b0;
      active_set = 0;
      active_alternative = -1;
    end
  endfunction

  // reset acts two synchronizer cycles after the pin and the outputs are registered,
  // so the ports are judged from the fifth edge after the pin falls.
  function automatic bit clk_quiet();
    if (clk_in_reset) return clk_cycle >= clk_reset_start + 4;
    return clk_started && clk_cycle <= clk_reset_end + 2;
  endfunction

  function automatic void check_output();
    int primary;
    int alternative;
    int got;
    int row;
    int column;
    bit matching;
    tile_record_t record;

    if (finished || (!clk_started && !clk_quiet())) return;

    if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) report_error("m_axis_tvalid is unknown");
    if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) report_error("s_axis_tready is unknown");
    if (clk_quiet() && (m_axis_tvalid !== 1'b0 || s_axis_tready !== 1'b0)) begin
      report_error($sformatf("m_axis_tvalid %b and s_axis_tready %b, expected both low in clk reset", m_axis_tvalid, s_axis_tready));
    end

    if (hold_pending && !clk_in_reset) begin
      if (m_axis_tvalid !== 1'b1) begin
        report_error("m_axis_tvalid fell before the beat was taken");
      end else if (m_axis_tdata !== hold_data || m_axis_tlast !== hold_last || m_axis_tuser !== hold_user) begin
        report_error($sformatf("output beat changed while waiting: data %04x last %b user %b became data %04x last %b user %b",
                               hold_data, hold_last, hold_user, m_axis_tdata, m_axis_tlast, m_axis_tuser));
      end
    end

    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (expected_tiles.size() == 0) begin
        report_error($sformatf("output beat %04x with no tile expected", m_axis_tdata));
      end else begin
        record = expected_tiles[0];
        row = output_index / OUT;
        column = output_index % OUT;
        if (output_index == 0) begin
          output_primary_match = 1'b1;
          output_alternative_match = record.alternative >= 0;
          tile_start_cycles.push_back(clk_cycle);
        end

        if (m_axis_tuser !== (output_index == 0)) begin
          report_error($sformatf("m_axis_tuser %b at row %0d column %0d of output tile %0d", m_axis_tuser, row, column, record.number));
        end
        if (m_axis_tlast !== (column == OUT - 1)) begin
          report_error($sformatf("m_axis_tlast %b at row %0d column %0d of output tile %0d", m_axis_tlast, row, column, record.number));
        end
        if (m_axis_tdata[15:12] !== 4'h0) begin
          report_error($sformatf("m_axis_tdata bits 15:12 are %h at row %0d column %0d", m_axis_tdata[15:12], row, column));
        end

        if ($isunknown(m_axis_tdata)) report_error($sformatf("m_axis_tdata is unknown at row %0d column %0d", row, column));

        // a tile with an alternative set must match one of the two sets in every pixel
        got = int'(m_axis_tdata[11:0]);
        primary = int'(expected_pixel(record.set, record.tile, output_index));
        alternative = record.alternative >= 0 ? int'(expected_pixel(record.alternative, record.tile, output_index)) : -1;
        matching = output_primary_match || output_alternative_match;
        if (got != primary) output_primary_match = 1'b0;
        if (got != alternative) output_alternative_match = 1'b0;
        if (record.alternative < 0 && got != primary) begin
          report_error($sformatf("mismatch in output tile %0d (case tile %0d, set %0d) row %0d column %0d: m_axis_tdata %03x, expected %03x",
                                 record.number, record.tile, record.set, row, column, got, primary));
        end else if (matching && !output_primary_match && !output_alternative_match) begin
          report_error($sformatf("output tile %0d (case tile %0d) matches neither set %0d nor set %0d, row %0d column %0d: m_axis_tdata %03x, expected %03x or %03x",
                                 record.number, record.tile, record.set, record.alternative, row, column, got, primary, alternative));
        end

        output_index++;
        if (output_index == OUT_BEATS) begin
          if (!finished) begin
            $display("%0.3f ns: output tile %0d correct (case tile %0d, set %0d) at cycle %0d",
                     $realtime, record.number, record.tile, output_primary_match ? record.set : record.alternative, clk_cycle);
          end
          void'(expected_tiles.pop_front());
          output_index = 0;
          tiles_out++;
        end
      end
    end

    hold_pending = m_axis_tvalid === 1'b1 && !m_axis_tready;
    hold_data = m_axis_tdata;
    hold_last = m_axis_tlast;
    hold_user = m_axis_tuser;
  endfunction

  function automatic void start_tile();
    if (source_beat != 0) report_error("bench: TUSER sent on a beat other than the first");
    if (commit_in_flight || (pending_set >= 0 && pending_certain && $realtime < commit_ready_time)) begin
      report_error("bench: a tile started while a commit was still crossing");
    end

    // a commit is taken at the TUSER beat
    if (pending_set >= 0) begin
      active_alternative = pending_certain ? -1 : active_set;
      active_set = pending_set;
      pending_set = -1;
      pending_certain = 1'b1;
    end

    filling = 1'b1;
    fill_tile = source_tile;
    fill_count = 1;
    fill_set = active_set;
    fill_alternative = active_alternative;
    tiles_started++;
    if (verbose) $display("%0.3f ns: tile start %0d, case tile %0d, set %0d (or %0d)", $realtime, tiles_started, source_tile, fill_set, fill_alternative);
  endfunction

  function automatic void check_input();
    input_taken = s_axis_tvalid && s_axis_tready === 1'b1;
    if (!clk_started || !input_taken) return;

    beats_accepted++;
    if (s_axis_tuser) begin
      start_tile();
    end else if (filling) begin
      if (source_tile != fill_tile || source_beat != fill_count) report_error("bench: the source broke a tile");
      fill_count++;
    end else begin
      beats_discarded++;
    end

    if (filling && fill_count == TILE_BEATS) begin
      expected_tiles.push_back('{fill_tile, fill_set, fill_alternative, tile_numbers});
      tile_numbers++;
      tiles_complete++;
      filling = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    clk_cycle++;
    track_clk_reset();
    check_output();
    check_input();

    // sink
    if (sink_stall > 0) begin
      sink_stall--;
      m_axis_tready <= 1'b0;
    end else if (sink_stalls && random_below(1000) == 0) begin
      sink_stall = 1 + random_below(300);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= sink_ready_percent >= 100 || chance(sink_ready_percent);
    end
  end

  // source
  task automatic idle_cycle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 16'(random_word());
    s_axis_tuser = random_word() % 2;
    s_axis_tlast = random_word() % 2;
    source_tile = -1;
    next_clk();
  endtask

  // returns just after the edge that took the beat, so the next beat follows without a gap.
  task automatic offer_beat(int tile, int beat, bit user, bit last);
    logic [11:0] pixel;

    while (near_edge(clk_first_edge, clk_period)) #(0.05);
    while (source_gap_percent > 0 && chance(source_gap_percent)) idle_cycle();
    pixel = tile >= 0 ? tile_pixels[tile * TILE_BEATS + beat][11:0] : 12'(random_word());
    s_axis_tvalid = 1'b1;
    s_axis_tdata = {4'(random_word()), pixel};
    s_axis_tuser = user;
    s_axis_tlast = last;
    source_tile = tile;
    source_beat = beat;
    do next_clk(); while (!input_taken);
  endtask

  function automatic bit last_of_beat(int beat);
    case (source_last_mode)
      1: return 1'b0;
      2: return chance(3);
      default: return beat % N == N - 1;
    endcase
  endfunction

  task automatic send_tile(int tile, int length = TILE_BEATS);
    source_busy = 1'b1;
    for (int beat = 0; beat < length; beat++) begin
      offer_beat(tile, beat, beat == 0, last_of_beat(beat));
    end
    source_busy = 1'b0;
  endtask

  task automatic send_filler(int count);
    source_busy = 1'b1;
    for (int beat = 0; beat < count; beat++) offer_beat(-1, 0, 1'b0, chance(3));
    source_busy = 1'b0;
  endtask

  task automatic source_idle();
    while (near_edge(clk_first_edge, clk_period)) #(0.05);
    s_axis_tvalid = 1'b0;
    source_tile = -1;
  endtask

  task automatic send_tile_alone(int tile, int length = TILE_BEATS);
    send_tile(tile, length);
    source_idle();
  endtask

  // ring driver and monitor
  typedef struct {
    logic [31:0] word;
    int tag;
  } ring_entry_t;

  typedef struct {
    bit valid;
    logic [31:0] word;
    int tag;
    int zone;
  } ring_sample_t;

  ring_entry_t ring_queue [$];
  ring_entry_t ring_reset_queue [$];
  int ring_tag_next = 0;
  int ring_tag_on_bus = -1;
  int ring_outcome [RING_SLOTS];
  int ring_taken_edge [RING_SLOTS];
  logic [31:0] ring_reply [RING_SLOTS];

  int ring_edge = 0;
  bit ring_in_reset = 1'b0;
  bit ring_started = 1'b0;
  int ring_reset_start = 0;
  int ring_reset_end = -100;
  int ring_traffic_percent = 0;
  int ring_words_checked = 0;
  logic [15:0] shadow_model [REGISTERS];
  ring_sample_t ring_stage_1 = '{1'b0, 32'h0, -1, ZONE_UNCHECKED};
  ring_sample_t ring_stage_2 = '{1'b0, 32'h0, -1, ZONE_UNCHECKED};

  function automatic logic [31:0] ring_word(int hops, bit write, bit done, bit refused, int address, int data);
    return {5'(hops), write, done, refused, 8'(address), 16'(data)};
  endfunction

  function automatic logic [15:0] model_read(int address);
    if (address < REGISTERS) return shadow_model[address];
    return 16'h0000;
  endfunction

  function automatic void model_write(int address, logic [15:0] value);
    if (address < REGISTERS) shadow_model[address] = read_back(address, value);
  endfunction

  function automatic void model_reset();
    for (int index = 0; index < REGISTERS; index++) shadow_model[index] = reset_value(index);
  endfunction

  function automatic void ring_report(int tag, int outcome, logic [31:0] word);
    if (tag < 0) return;
    ring_outcome[tag] = outcome;
    ring_reply[tag] = word;
  endfunction

  function automatic void track_ring_reset();
    if (ring_rst_n !== 1'b1 && !ring_in_reset) begin
      ring_in_reset = 1'b1;
      ring_reset_start = ring_edge;
      if (ring_stage_1.zone == ZONE_NORMAL) ring_stage_1.zone = ZONE_UNCERTAIN;

      // the request drops, so a commit that no tile has taken is lost
      if (pending_set >= 0 && pending_certain) pending_set = -1;

      // untracked words waiting to go would otherwise stand ahead of the first access after reset
      for (int index = ring_queue.size() - 1; index >= 0; index--) begin
        if (ring_queue[index].tag < 0) ring_queue.delete(index);
      end
    end else if (ring_rst_n === 1'b1 && ring_in_reset) begin
      ring_in_reset = 1'b0;
      ring_reset_end = ring_edge;
      ring_started = 1'b1;
      model_reset();
      ring_reset_queue.delete();
    end
  endfunction

  // words taken from two edges before the reset acts up to the end of its synchronizer may
  // or may not be executed. Words after that, up to two edges after release, must be dropped.
  function automatic int ring_zone();
    if (ring_in_reset) begin
      if (ring_edge > ring_reset_start + 1) return ZONE_DROPPED;
      return ring_started ? ZONE_UNCERTAIN : ZONE_UNCHECKED;
    end
    if (!ring_started) return ZONE_UNCHECKED;
    return ring_edge <= ring_reset_end + 1 ? ZONE_DROPPED : ZONE_NORMAL;
  endfunction

  function automatic void check_ring_word(ring_sample_t sample, logic [31:0] got);
    logic [31:0] expected;
    logic [31:0] mask = '1;
    int hops = int'(sample.word[31:27]);
    bit write = sample.word[26];
    bit done = sample.word[25];
    int address = int'(sample.word[23:16]);
    int outcome = RING_FORWARDED;

    if (done) begin
      expected = sample.word;
    end else if (hops != 0) begin
      expected = {5'(hops - 1), sample.word[26:0]};
    end else begin
      outcome = RING_EXECUTED;
      expected = ring_word(0, write, 1'b1, 1'b0, address, int'(sample.word[15:0]));
      if (write && address == ADDRESS_COMMIT) mask[24] = 1'b0;
      if (!write) begin
        expected[15:0] = 16'h0000;
        if (address == ADDRESS_STATUS) mask[2:0] = 3'b000;
        else if (sample.zone == ZONE_NORMAL) expected[15:0] = model_read(address);
        else mask[15:0] = '0;
      end
      if (write && sample.zone == ZONE_NORMAL) model_write(address, sample.word[15:0]);
    end

    ring_words_checked++;
    if (((got ^ expected) & mask) != 0) begin
      report_error($sformatf("ring word %08x came out as %08x, expected %08x (mask %08x)", sample.word, got, expected, mask));
    end
    ring_report(sample.tag, outcome, got);
  endfunction

  function automatic void check_ring_output();
    ring_sample_t sample = ring_stage_2;

    if (sample.zone == ZONE_UNCHECKED) return;
    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      report_error("ring_out_valid is unknown");
      return;
    end

    if (sample.zone == ZONE_DROPPED) begin
      if (ring_out_valid) report_error($sformatf("ring_out_valid high with word %08x, expected low in ring reset", ring_out_data));
      if (sample.valid) ring_report(sample.tag, RING_DROPPED, '0);
    end else if (!sample.valid) begin
      if (ring_out_valid) report_error($sformatf("ring_out_valid high with word %08x, but no word came in two ring_clk cycles before", ring_out_data));
    end else if (!ring_out_valid) begin
      if (sample.zone == ZONE_NORMAL) report_error($sformatf("ring word %08x did not come out two ring_clk cycles after it came in", sample.word));
      ring_report(sample.tag, RING_DROPPED, '0);
    end else begin
      check_ring_word(sample, ring_out_data);
    end
  endfunction

  // words wait while the node is in reset, except those meant to be dropped there
  function automatic bit next_ring_entry(output ring_entry_t entry);
    bit normal = !ring_in_reset && ring_started && ring_edge >= ring_reset_end + 1;

    if (normal && ring_queue.size() > 0) begin
      entry = ring_queue.pop_front();
      return 1'b1;
    end
    if (ring_in_reset && ring_edge >= ring_reset_start + 1 && ring_reset_queue.size() > 0) begin
      entry = ring_reset_queue.pop_front();
      return 1'b1;
    end
    entry = '{random_word(), -1};
    return 1'b0;
  endfunction

  function automatic logic [31:0] random_ring_word(bit in_reset);
    int address = random_below(3) == 0 ? random_below(256) : random_below(ADDRESS_STATUS + 1);

    case (random_below(in_reset ? 5 : 4))
      0: return ring_word(1 + random_below(31), random_word() % 2, 1'b0, random_word() % 2, random_below(256), random_below(65536));
      1: return ring_word(random_below(32), random_word() % 2, 1'b1, random_word() % 2, random_below(256), random_below(65536));
      2: return ring_word(0, 1'b0, 1'b0, 1'b0, address, random_below(65536));
      3: return ring_word(0, 1'b1, 1'b0, 1'b0, ADDRESS_STATUS + 1 + random_below(255 - ADDRESS_STATUS), random_below(65536));
      default: return ring_word(0, 1'b1, 1'b0, 1'b0, random_below(ADDRESS_COMMIT + 1), random_below(65536));
    endcase
  endfunction

  always @(posedge ring_clk) begin
    ring_sample_t sample;
    ring_entry_t entry;

    ring_edge++;
    track_ring_reset();
    sample = '{ring_in_valid === 1'b1, ring_in_data, ring_tag_on_bus, ring_zone()};
    if (sample.valid && sample.tag >= 0) ring_taken_edge[sample.tag] = ring_edge;
    check_ring_output();
    ring_stage_2 = ring_stage_1;
    ring_stage_1 = sample;

    // background traffic, which stays off the shadow set outside ring reset
    if (ring_traffic_percent > 0 && chance(ring_traffic_percent)) begin
      if (ring_in_reset && ring_reset_queue.size() < 2) ring_reset_queue.push_back('{random_ring_word(1'b1), -1});
      if (!ring_in_reset && ring_queue.size() < 2) ring_queue.push_back('{random_ring_word(1'b0), -1});
    end
    ring_in_valid <= next_ring_entry(entry);
    ring_in_data <= entry.word;
    ring_tag_on_bus <= entry.tag;
  end

  // ring access
  function automatic int ring_push(logic [31:0] word);
    int tag = ring_tag_next;

    ring_tag_next = (ring_tag_next + 1) % RING_SLOTS;
    ring_outcome[tag] = RING_WAITING;
    ring_queue.push_back('{word, tag});
    return tag;
  endfunction

  task automatic ring_wait(input int tag, output logic [31:0] reply, output int outcome);
    while (ring_outcome[tag] == RING_WAITING) @(posedge ring_clk);
    reply = ring_reply[tag];
    outcome = ring_outcome[tag];
  endtask

  task automatic ring_transfer(input logic [31:0] word, output logic [31:0] reply, output int outcome);
    ring_wait(ring_push(word), reply, outcome);
  endtask

  task automatic ring_execute(input logic [31:0] word, output logic [31:0] reply);
    int outcome;

    ring_transfer(word, reply, outcome);
    if (outcome != RING_EXECUTED) report_error($sformatf("ring word %08x was not executed", word));
  endtask

  task automatic ring_read(input int address, output logic [15:0] value);
    logic [31:0] reply;

    ring_execute(ring_word(0, 1'b0, 1'b0, 1'b0, address, random_below(65536)), reply);
    value = reply[15:0];
  endtask

  task automatic ring_write(input int address, input int value);
    logic [31:0] reply;

    ring_execute(ring_word(0, 1'b1, 1'b0, 1'b0, address, value), reply);
  endtask

  task automatic expect_register(int address, logic [15:0] expected, string what);
    logic [15:0] value;

    ring_read(address, value);
    if (value !== expected) report_error($sformatf("register %02x reads %04x, expected %04x (%s)", address, value, expected, what));
  endtask

  task automatic expect_status(logic [15:0] expected, logic [15:0] mask = 16'hffff);
    logic [15:0] value;

    ring_read(ADDRESS_STATUS, value);
    if ((value & mask) !== (expected & mask)) report_error($sformatf("STATUS reads %04x, expected %04x (mask %04x)", value, expected, mask));
  endtask

  // queued while ring_rst_n is low, so it goes in at the first edge after the synchronizer releases.
  function automatic int queue_first_access();
    return ring_push(ring_word(0, 1'b0, 1'b0, 1'b0, ADDRESS_STATUS, 16'h0000));
  endfunction

  task automatic check_first_access(int tag, logic [15:0] expected, logic [15:0] mask);
    logic [31:0] reply;
    int outcome;

    ring_wait(tag, reply, outcome);
    if (outcome != RING_EXECUTED) report_error("the first ring access after reset was not executed");
    if (ring_taken_edge[tag] != ring_reset_end + 2) begin
      report_error($sformatf("bench: the first access went in %0d ring_clk edges after release", ring_taken_edge[tag] - ring_reset_end));
    end
    if ((reply[15:0] & mask) !== (expected & mask)) begin
      report_error($sformatf("STATUS reads %04x in the first ring_clk cycle after reset, expected %04x (mask %04x)", reply[15:0], expected, mask));
    end
  endtask

  task automatic expect_reset_values();
    for (int index = 0; index < REGISTERS; index++) expect_register(index, reset_value(index), "reset value");
  endtask

  task automatic write_set(int set);
    for (int index = 0; index < REGISTERS; index++) ring_write(index, set_values[set * REGISTERS + index]);
    for (int index = 0; index < REGISTERS; index++) expect_register(index, register_of_set(set, index), $sformatf("set %0d", set));
  endtask

  // a tile must not start until the request has crossed, which takes well under three ring_clk cycles.
  task automatic commit(int set, bit refused_expected = 1'b0);
    logic [31:0] reply;

    commit_in_flight = 1'b1;
    ring_execute(ring_word(0, 1'b1, 1'b0, 1'b0, ADDRESS_COMMIT, random_below(65536)), reply);
    commit_in_flight = 1'b0;
    if (reply[24] !== refused_expected) begin
      report_error($sformatf("commit returned refused %b, expected %b", reply[24], refused_expected));
    end
    if (!refused_expected) begin
      pending_set = set;
      pending_certain = 1'b1;
      commit_ready_time = $realtime + 3.0 * RING_PERIOD;
    end
  endtask

  task automatic commit_set(int set);
    write_set(set);
    commit(set);
  endtask

  task automatic wait_commit_done();
    logic [15:0] value;

    for (int poll = 0; poll < 100; poll++) begin
      ring_read(ADDRESS_STATUS, value);
      if (!value[0]) return;
      repeat (2) @(posedge ring_clk);
    end
    report_error("STATUS bit 0 stayed high, the commit handshake did not complete");
  endtask

  task automatic wait_commit_ready();
    while ($realtime < commit_ready_time) @(posedge clk);
  endtask

  // resets
  // STATUS bit 2 must be clear afterwards, bit 0 follows the acknowledge and bit 1 is left as it was
  task automatic ring_reset_pulse(logic [15:0] mask = STATUS_REFUSED);
    int tag;

    set_ring_reset(1'b0);
    #(RING_RESET_CYCLES / 2 * RING_PERIOD);
    tag = queue_first_access();
    #(RING_RESET_CYCLES / 2 * RING_PERIOD);
    set_ring_reset(1'b1);
    check_first_access(tag, 16'h0000, mask);
  endtask

  task automatic clk_reset_pulse();
    set_clk_reset(1'b0);
    #(CLK_RESET_CYCLES * clk_period);
    set_clk_reset(1'b1);
  endtask

  task automatic wait_ring_released();
    while (ring_in_reset || ring_rst_n !== 1'b1) @(posedge ring_clk);
  endtask

  task automatic wait_tiles_out(int count);
    while (tiles_out < count) @(posedge clk);
  endtask

  task automatic wait_ready_idle();
    while (source_busy) @(posedge clk);
    do @(posedge clk); while (s_axis_tready !== 1'b1);
  endtask

  // tests
  task automatic test_workload();
    int interval;
    int largest = 0;
    int tiles = 5;
    string starts = "";

    step = "commit";
    commit_set(1);
    wait_commit_ready();

    step = "stream";
    fork
      begin
        for (int number = 0; number < tiles; number++) send_tile(number % TILES);
        while (tiles_out < tiles) send_filler(1);
        source_idle();
      end
    join_none
    wait_tiles_out(tiles);

    // each tile is full before pass 3 of the tile ahead ends, so its pass 1 follows at once and the
    // output tiles start one tile period apart. The figure still leaves out the first interval.
    for (int number = 1; number < tiles; number++) begin
      interval = tile_start_cycles[number] - tile_start_cycles[number - 1];
      if (interval != TILE_PERIOD) begin
        report_error($sformatf("output tile %0d started %0d cycles after tile %0d, expected the tile period of %0d",
                               number, interval, number - 1, TILE_PERIOD));
      end
      if (number >= 2 && interval > largest) largest = interval;
    end
    foreach (tile_start_cycles[number]) starts = {starts, $sformatf(" %0d", tile_start_cycles[number])};
    $display("output tile starts at cycles%s", starts);
    $display("FIGURE tile_cycles %0d", largest);
  endtask

  task automatic test_backpressure();
    ring_traffic_percent = 30;
    step = "commit";
    commit_set(2);
    wait_commit_ready();

    step = "stream";
    fork
      begin
        source_gap_percent = 30;
        sink_ready_percent = 60;
        send_tile(5);
        source_gap_percent = 60;
        sink_ready_percent = 85;
        sink_stalls = 1'b1;
        send_tile(1);
        source_gap_percent = 5;
        sink_ready_percent = 40;
        sink_stalls = 1'b0;
        send_tile(3);
        source_idle();
      end
    join_none
    wait_tiles_out(3);
  endtask

  task automatic test_ring();
    logic [31:0] reply;
    int outcome;
    int margins [] = '{9, 15, 16'h0010, 16'h8000, 16'hffff};
    logic [15:0] translations [] = '{16'h4000, 16'hc000, 16'h2000, 16'hdfff, 16'h1fff, 16'h8000, 16'h7fff, 16'hffff, 16'h3f80};
    bit third_tile = 1'b0;

    step = "reset values";
    expect_reset_values();
    expect_register(ADDRESS_COMMIT, 16'h0000, "COMMIT");
    expect_register(9, 16'h0000, "unused address");
    expect_register(8'hff, 16'h0000, "unused address");

    step = "register readback";
    for (int index = 0; index < ADDRESS_MARGIN; index++) begin
      ring_write(index, 16'h5a00 + index);
      ring_write(index, 16'ha5f0 ^ index);
      expect_register(index, read_back(index, 16'ha5f0 ^ index), "written");
    end
    for (int index = 0; index < ADDRESS_MARGIN; index++) begin
      ring_write(index, 16'h8000 >> index);
      expect_register(index, read_back(index, 16'h8000 >> index), "written");
    end
    // a translation's bits above the shift are ignored on a write and read back as its sign
    foreach (translations[index]) begin
      ring_write(ADDRESS_TRANS1 + index % 3, translations[index]);
      expect_register(ADDRESS_TRANS1 + index % 3, read_back(ADDRESS_TRANS1, translations[index]),
                      $sformatf("TRANS%0d written with %04x", index % 3 + 1, translations[index]));
    end
    for (int index = 0; index < ADDRESS_MARGIN; index++) ring_write(index, 16'h8000 >> index);
    for (int margin = 0; margin <= MARGIN_LIMIT; margin++) begin
      ring_write(ADDRESS_MARGIN, margin);
      expect_register(ADDRESS_MARGIN, 16'(margin), "MARGIN");
    end
    foreach (margins[index]) begin
      ring_write(ADDRESS_MARGIN, margins[index]);
      expect_register(ADDRESS_MARGIN, 16'(MARGIN_LIMIT), $sformatf("MARGIN written with %04x", margins[index]));
    end

    step = "read-only and unused addresses";
    ring_write(ADDRESS_STATUS, 16'hffff);
    ring_write(9, 16'h1234);
    ring_write(8'hff, 16'h4321);
    expect_register(9, 16'h0000, "unused address after a write");
    expect_register(8'hff, 16'h0000, "unused address after a write");
    expect_status(STATUS_CLK_RESET);

    step = "words for other channels";
    for (int hops = 1; hops < 32; hops++) begin
      ring_transfer(ring_word(hops, 1'b1, 1'b0, 1'b0, ADDRESS_COMMIT, 16'h0000), reply, outcome);
      if (outcome != RING_FORWARDED) report_error($sformatf("a commit with hops %0d was not forwarded", hops));
      ring_transfer(ring_word(hops, 1'b1, 1'b0, 1'b0, hops % REGISTERS, 16'h0bad), reply, outcome);
      ring_transfer(ring_word(0, 1'b1, 1'b1, hops % 2, hops % REGISTERS, 16'h0bad), reply, outcome);
      if (outcome != RING_FORWARDED) report_error("a done write was not forwarded unchanged");
    end
    expect_status(STATUS_CLK_RESET);
    for (int index = 0; index < ADDRESS_MARGIN; index++) expect_register(index, read_back(index, 16'h8000 >> index), "after words for other channels");

    // back-to-back words, checked by the monitor
    ring_traffic_percent = 100;
    repeat (200) @(posedge ring_clk);
    ring_traffic_percent = 40;

    step = "commit with input idle";
    write_set(1);
    commit(1);
    expect_status(STATUS_PENDING | STATUS_CLK_RESET);
    write_set(2);
    commit(-1, 1'b1);
    expect_status(STATUS_PENDING | STATUS_CLK_RESET | STATUS_REFUSED);
    expect_register(ADDRESS_COMMIT, 16'h0000, "COMMIT");
    repeat (100) @(posedge ring_clk);
    expect_status(STATUS_PENDING | STATUS_CLK_RESET | STATUS_REFUSED);
    wait_commit_ready();

    step = "commit between tiles sent back to back";
    fork
      begin
        send_tile(0);
        send_tile(1);
        source_idle();
        wait (third_tile);
        send_tile_alone(2);
      end
    join_none
    wait (tiles_started == 1);
    wait_commit_done();
    expect_status(STATUS_REFUSED);
    for (int index = 0; index < REGISTERS; index++) expect_register(index, register_of_set(2, index), "shadow after the commit was taken");
    commit(2);
    expect_status(STATUS_PENDING);

    step = "commit with one tile in the engine and one waiting";
    wait (tiles_complete == 2);
    wait_commit_done();
    expect_status(16'h0000);
    commit_set(3);
    wait_commit_ready();
    if (tiles_started != 2) report_error("bench: the third tile started before its commit");
    third_tile = 1'b1;
    wait (tiles_started == 3);
    wait_commit_done();
    expect_status(16'h0000);
    wait_tiles_out(3);
  endtask

  task automatic test_ring_reset();
    ring_traffic_percent = 50;
    step = "commit";
    commit_set(1);
    wait_commit_ready();

    step = "ring reset while a tile streams";
    fork send_tile_alone(2); join_none
    wait (tiles_started == 1);
    wait_commit_done();
    write_set(2);
    repeat (TILE_BEATS / 3) @(posedge clk);
    ring_reset_pulse(STATUS_PENDING | STATUS_REFUSED);
    expect_reset_values();

    step = "ring reset before the request is seen";
    wait_ready_idle();
    write_set(2);
    commit(2);
    ring_reset_pulse();
    wait_ring_released();
    wait_commit_done();
    expect_reset_values();
    fork send_tile_alone(3); join_none
    wait (tiles_started == 2);
    commit_set(3);

    // the tile may or may not take the commit here
    step = "ring reset around the copy";
    wait_ready_idle();
    wait_commit_ready();
    pending_certain = 1'b0;
    set_ring_reset(1'b0);
    #(2.0 * RING_PERIOD);
    fork send_tile_alone(4); join_none
    #((RING_RESET_CYCLES - 2) * RING_PERIOD);
    set_ring_reset(1'b1);
    wait (tiles_started == 3);
    wait_ring_released();
    wait_commit_done();
    expect_reset_values();
    commit_set(2);

    step = "ring reset after the copy";
    wait_ready_idle();
    wait_commit_ready();
    fork send_tile_alone(5); join_none
    wait (tiles_started == 4);
    @(posedge clk);
    ring_reset_pulse();
    wait_ring_released();
    wait_commit_done();
    expect_reset_values();
    commit_set(3);

    step = "ring reset before the acknowledge returns";
    wait_ready_idle();
    wait_commit_ready();
    fork send_tile_alone(0); join_none
    wait (tiles_started == 5);
    #(1.5 * RING_PERIOD);
    ring_reset_pulse();
    wait_ring_released();
    wait_commit_done();
    expect_reset_values();
    commit_set(1);

    step = "tile after the last commit";
    wait_ready_idle();
    wait_commit_ready();
    fork send_tile_alone(1); join_none
    wait (tiles_started == 6);
    wait_commit_done();
    wait_tiles_out(6);
  endtask

  task automatic test_clk_reset();
    ring_traffic_percent = 50;
    step = "commit";
    commit_set(1);
    wait_commit_ready();

    // the source carries on with the same tile through the reset, then sends more than a tile without TUSER
    step = "clk reset in mid-tile";
    fork
      begin
        send_tile(3);
        send_filler(TILE_BEATS + 16);
        send_tile_alone(4);
      end
    join_none
    wait (tiles_started == 1);
    wait_commit_done();
    expect_status(16'h0000);
    while (beats_accepted < TILE_BEATS / 2) @(posedge clk);
    #(0.2);
    fork clk_reset_pulse(); join_none
    repeat (2) @(posedge ring_clk);
    expect_register(0, register_of_set(1, 0), "read while clk is in reset");
    wait (tiles_started == 2);
    if (beats_discarded < TILE_BEATS * 3 / 2) report_error($sformatf("only %0d beats were discarded after the clk reset", beats_discarded));
    expect_status(STATUS_CLK_RESET);
    wait_tiles_out(1);

    step = "pending commit across a clk reset";
    commit_set(2);
    expect_status(STATUS_PENDING | STATUS_CLK_RESET);
    wait_commit_ready();
    clk_reset_pulse();
    fork send_tile_alone(5); join_none
    wait (tiles_started == 3);
    if (clk_cycle > clk_reset_end + 8) report_error("s_axis_tready stayed low after the clk reset with a free buffer");
    wait_commit_done();
    expect_status(16'h0000);
    wait_tiles_out(2);
  endtask

  task automatic test_both_resets();
    real offsets [] = '{-12.0, -4.0, -1.0, 0.0, 2.0, 5.0, 9.0, 14.0, 20.0, 30.0};
    real hold = CLK_RESET_CYCLES * clk_period > RING_RESET_CYCLES * RING_PERIOD ?
                CLK_RESET_CYCLES * clk_period : RING_RESET_CYCLES * RING_PERIOD;
    int started;
    int first;

    ring_traffic_percent = 40;
    foreach (offsets[index]) begin
      step = $sformatf("both resets %0.1f ns from a tile start", offsets[index]);
      commit_set(1 + index % 3);
      wait_ready_idle();
      wait_commit_ready();
      started = tiles_started;
      if (offsets[index] < 0.0) begin
        fork
          begin
            #(-offsets[index]);
            send_tile_alone(index % TILES, 64);
          end
        join_none
      end else begin
        fork send_tile_alone(index % TILES, 64); join_none
        wait (tiles_started == started + 1);
        #(offsets[index]);
      end
      set_clk_reset(1'b0);
      set_ring_reset(1'b0);
      #(hold / 2.0);
      first = queue_first_access();
      #(hold / 2.0);
      set_clk_reset(1'b1);
      set_ring_reset(1'b1);
      check_first_access(first, STATUS_CLK_RESET, 16'hffff);
      expect_reset_values();
      while (source_busy) @(posedge clk);
    end

    step = "tile after both resets";
    fork send_tile_alone(2); join_none
    wait_tiles_out(1);
    commit_set(3);
    wait_ready_idle();
    wait_commit_ready();
    fork send_tile_alone(4); join_none
    wait_tiles_out(2);
    wait_commit_done();
    expect_status(16'h0000);
  endtask

  task automatic test_framing();
    step = "commit";
    commit_set(1);
    wait_commit_ready();

    step = "framing";
    fork
      begin
        send_filler(100);
        send_tile(0, 1000);
        send_tile(0, 1);
        source_last_mode = 1;
        send_tile(1);
        send_filler(300);
        source_last_mode = 2;
        send_tile(2, TILE_BEATS - 1);
        send_tile(3);
        source_last_mode = 0;
        send_tile(4, N);
        send_tile(5);
        send_filler(50);
        source_idle();
      end
    join_none
    wait_tiles_out(3);
    if (tiles_started != 7) report_error($sformatf("%0d tiles started, expected 7", tiles_started));
  endtask

  task automatic test_extremes();
    int sets [] = '{1, 2, 3, 3};
    int tiles [] = '{2, 5, 0, 3};

    // each commit goes in while the tile before it streams
    fork
      begin
        foreach (sets[index]) begin
          while (pending_set != sets[index] || $realtime < commit_ready_time) @(posedge clk);
          send_tile(tiles[index]);
        end
        source_idle();
      end
    join_none

    foreach (sets[index]) begin
      step = $sformatf("set %0d on case tile %0d", sets[index], tiles[index]);
      wait (tiles_started == index);
      if (index > 0) wait_commit_done();
      commit_set(sets[index]);
    end
    wait_tiles_out(sets.size());
  endtask

  // watchdog
  task automatic watchdog(int tiles);
    int limit = (tiles + 3) * TILE_PERIOD_BOUND;

    repeat (limit) @(posedge clk);
    report_error($sformatf("watchdog time-out after %0d clk cycles (%0d output tiles of %0d expected)", limit, tiles_out, tiles));
  endtask

  initial begin
    int seed;
    int tiles;
    int first;
    real hold;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    void'($value$plusargs("errors=%d", error_limit));
    verbose = $test$plusargs("verbose");
    model_reset();
    load_vectors();

    case (test_name)
      "workload": tiles = 5;
      "backpressure": tiles = 3;
      "ring": tiles = 3;
      "ring_reset": tiles = 6;
      "clk_reset": tiles = 3;
      "both_resets": tiles = 3;
      "framing": tiles = 5;
      "extremes": tiles = 4;
      default: begin
        report_error($sformatf("unknown test %s", test_name));
        tiles = 0;
      end
    endcase
    fork watchdog(tiles); join_none

    // both resets from the start, at their minimum length in the both_resets run
    // the design's own assertions would judge a random start state before the reset reaches it, so they wait for it
    step = "first reset";
    hold = test_name == "both_resets" ? RING_RESET_CYCLES * RING_PERIOD : 3.0 * RING_RESET_CYCLES * RING_PERIOD;
    $assertoff;
    #(hold / 2.0);
    $asserton;
    first = queue_first_access();
    #(hold / 2.0);
    set_clk_reset(1'b1);
    set_ring_reset(1'b1);
    check_first_access(first, STATUS_CLK_RESET, 16'hffff);

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "ring_reset": test_ring_reset();
      "clk_reset": test_clk_reset();
      "both_resets": test_both_resets();
      "framing": test_framing();
      "extremes": test_extremes();
      default: ;
    endcase

    step = "end";
    repeat (20) @(posedge ring_clk);
    if (expected_tiles.size() != 0) report_error($sformatf("%0d complete tiles never came out", expected_tiles.size()));
    if (output_index != 0) report_error("the last output tile stopped part way");
    $display("%s: %0d tiles in, %0d out, %0d beats discarded, %0d ring words checked, %0d clk cycles",
             test_name, tiles_complete, tiles_out, beats_discarded, ring_words_checked, clk_cycle);
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
