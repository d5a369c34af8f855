`timescale 1ns/1ps

module tmcc_gating_tb;

  // register map
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_COMMIT         = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h010;
  localparam logic [11:0] REG_SYNC_WORD      = 12'h020;
  localparam logic [11:0] REG_SLOT_LENGTH    = 12'h024;
  localparam logic [11:0] REG_SLOT_COUNT     = 12'h028;
  localparam logic [11:0] REG_PILOT_FIELD    = 12'h02C;
  localparam logic [11:0] REG_TMCC_FIELD     = 12'h030;
  localparam logic [11:0] REG_THRESHOLD      = 12'h034;
  localparam logic [11:0] REG_LLR_SCALE      = 12'h038;
  localparam logic [11:0] REG_MAX_ITERATIONS = 12'h03C;
  localparam logic [11:0] REG_EWS_POSITION   = 12'h040;
  localparam logic [11:0] REG_DECODE_RESULT  = 12'h050;
  localparam logic [11:0] REG_DECODE_CYCLES  = 12'h054;
  localparam logic [11:0] REG_STALL_CYCLES   = 12'h058;
  localparam logic [11:0] REG_BCH_CYCLES     = 12'h05C;
  localparam logic [11:0] REG_CODEWORD_COUNT = 12'h060;

  // IRQ_STATUS bits
  localparam int CODEWORD_DONE   = 0;
  localparam int EWS_RISE        = 1;
  localparam int BCH_FAIL        = 2;
  localparam int LOCK_ACQUIRED   = 3;
  localparam int LOCK_LOST       = 4;
  localparam int BUFFER_OVERFLOW = 5;
  localparam int STREAM_OVERRUN  = 6;
  localparam int STREAM_ABORTED  = 7;

  // STATUS bits
  localparam int CORE_IN_RESET = 0;
  localparam int COMMIT_BUSY   = 1;
  localparam int LOCKED        = 2;
  localparam int EWS_FLAG      = 3;
  localparam int DECODING      = 18;

  localparam int STREAM_DEPTH = 262144;
  localparam int WORD_DEPTH = 2048;
  localparam int PACKET_WORDS = 380;
  localparam int CODEWORD_BITS = 34782;
  localparam int TMCC_BITS = 12150;
  localparam int LEAD_IN_SLOTS = 2;
  localparam int RESTART_LEAD = 20;
  localparam int ITERATION_CYCLES = 13178;
  localparam int ITERATION_STALLS = 144;
  localparam int BUFFER_WORDS = 512;
  localparam int HIGH_WATER = 448;
  localparam int WORD_CYCLES = 16;
  // cycles from the edge that samples a codeword's last symbol to the decoder's start: 29 where
  // symbols arrive at the full rate, as at 34 Mbaud. After an idle period the loader has no word
  // left to unpack and starts the decoder 8 cycles sooner; that figure and the one from ews_flag to
  // word 0 with tmcc_ready high are measured on release 1.1, since the specification gives neither.
  localparam int DECODER_START_CYCLES = 29;
  localparam int DECODER_START_IDLE_CYCLES = 21;
  localparam int FIRST_WORD_CYCLES = 68;
  localparam int IDLE_CYCLES = 12000;
  localparam int END_IDLE_CYCLES = 6000;
  localparam realtime COMMIT_LOAD_NS = 10000.0;
  // cycles from the edge that samples the symbol which fills the buffer to the high-water mark to
  // the edge at which the readout cut rises, measured on this RTL with the readout held
  localparam int CUT_CYCLES = 17;
  // cycles from the edge that samples a frame's boundary symbol to the edge at which the core loads
  // a waiting commit, measured on this RTL
  localparam int LOAD_CYCLES = 10;
  localparam logic [31:0] COMMIT_THRESHOLD = 32'h17FF;
  localparam int LEAD_ZEROS = 64;

  localparam realtime HCLK_START = 7.3;
  localparam realtime HCLK_PERIOD = 20.0;

  // clocks
  real period_ns = 11.111;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_START);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // design under test
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        sym_valid = 1'b0;
  logic [9:0]  sym_i = '0;
  logic [9:0]  sym_q = '0;
  logic        tmcc_ready = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [2:0]  hburst = 3'b000;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;

  wire         tmcc_valid;
  wire  [31:0] tmcc_data;
  wire         tmcc_last;
  wire         tmcc_error;
  wire         ews_flag;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  wire  [8:0]  scan_out;

  initial begin
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  tmcc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .sym_valid  (sym_valid),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .tmcc_valid (tmcc_valid),
    .tmcc_ready (tmcc_ready),
    .tmcc_data  (tmcc_data),
    .tmcc_last  (tmcc_last),
    .tmcc_error (tmcc_error),
    .ews_flag   (ews_flag),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  tmcc_port_checks checks (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .sym_valid  (sym_valid),
    .tmcc_valid (tmcc_valid),
    .tmcc_ready (tmcc_ready),
    .tmcc_data  (tmcc_data),
    .tmcc_last  (tmcc_last),
    .tmcc_error (tmcc_error),
    .ews_flag   (ews_flag),
    .hsel       (hsel),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq)
  );

  // verdict
  int errors = 0;
  bit finished = 0;

  task automatic finish_run(input bit complete);
    int total;
    if (finished)
      return;
    finished = 1;
    total = errors + checks.errors;
    $display("%0d clk cycles, %.0f ns simulated", clk_count, $realtime);
    if (complete && total == 0) begin
      $display("BENCH PASS");
    end else begin
      if (!complete)
        $display("run stopped early");
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
    if (errors >= 20)
      finish_run(0);
  endtask

  function automatic int unsigned xorshift(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  int unsigned stimulus_random = 32'h3C4B_5A69;
  int unsigned host_random = 32'h7887_96A5;

  // case files
  logic [19:0] stream [STREAM_DEPTH];
  logic [33:0] packet_memory [WORD_DEPTH];
  logic [31:0] result_memory [64];
  logic [31:0] config_memory [64];
  logic [31:0] cycles_memory [16];
  int stream_length = 0;
  int config_pairs = 0;
  int case_codewords = 0;
  int case_locks = 0;
  logic [31:0] case_hypothesis [4];
  logic [31:0] case_result [4];
  bit case_ews [4];
  int case_bch_cycles [4];

  int slot_length = 9276;
  int slot_count = 120;
  int tmcc_offset = 64;
  int tmcc_length = 290;

  task automatic load_case(input string name, input int locks_expected = 1);
    string base;
    string hypotheses;
    base = {"tests/cases/", name};
    for (int i = 0; i < STREAM_DEPTH; i++)
      stream[i] = 20'hFFFFF;
    for (int i = 0; i < WORD_DEPTH; i++)
      packet_memory[i] = 34'h3_FFFF_FFFF;
    for (int i = 0; i < 64; i++) begin
      result_memory[i] = 32'hFFFF_FFFF;
      config_memory[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < 16; i++)
      cycles_memory[i] = 32'hFFFF_FFFF;
    $readmemh({base, ".sym"}, stream);
    $readmemh({base, ".out"}, packet_memory);
    $readmemh({base, ".res"}, result_memory);
    $readmemh({base, ".cfg"}, config_memory);
    $readmemh({base, ".cyc"}, cycles_memory);

    stream_length = 0;
    while (stream_length < STREAM_DEPTH && stream[stream_length] !== 20'hFFFFF)
      stream_length++;
    config_pairs = 0;
    while (config_pairs < 32 && config_memory[2 * config_pairs] !== 32'h0000_0FFF)
      config_pairs++;
    case_codewords = int'(result_memory[0]);
    case_locks = int'(result_memory[1]);
    if (stream_length == 0 || config_pairs < 2 || case_codewords < 1 || case_codewords > 4
        || case_locks != locks_expected || result_memory[2 + case_locks + 2 * case_codewords] !== 32'hFFFF_FFFF
        || packet_memory[case_codewords * PACKET_WORDS - 1] === 34'h3_FFFF_FFFF
        || config_memory[2 * config_pairs - 2] !== 32'(REG_COMMIT)) begin
      fail({base, ": case files missing or not as expected"});
      finish_run(0);
    end
    hypotheses = "";
    for (int i = 0; i < case_locks; i++) begin
      case_hypothesis[i] = result_memory[2 + i];
      hypotheses = {hypotheses, $sformatf(" %0d", case_hypothesis[i])};
    end
    for (int i = 0; i < case_codewords; i++) begin
      case_result[i] = result_memory[2 + case_locks + i];
      case_ews[i] = result_memory[2 + case_locks + case_codewords + i][0];
      case_bch_cycles[i] = int'(cycles_memory[i]);
    end
    for (int i = 0; i < config_pairs; i++)
      case (config_memory[2 * i][11:0])
        REG_SLOT_LENGTH: slot_length = int'(config_memory[2 * i + 1][15:0]);
        REG_SLOT_COUNT:  slot_count = int'(config_memory[2 * i + 1][7:0]);
        REG_TMCC_FIELD: begin
          tmcc_offset = int'(config_memory[2 * i + 1][15:0]);
          tmcc_length = int'(config_memory[2 * i + 1][31:16]);
        end
        default: ;
      endcase
    $display("case %s: %0d symbols, %0d codewords, %s%s", name, stream_length, case_codewords,
             case_locks > 1 ? "hypotheses" : "hypothesis", hypotheses);
  endtask

  function automatic int frame_start_index(input int frame);
    return (LEAD_IN_SLOTS + frame * slot_count) * slot_length;
  endfunction

  function automatic int codeword_end_index(input int frame);
    int full_slots;
    full_slots = CODEWORD_BITS / tmcc_length;
    return frame_start_index(frame) + full_slots * slot_length + tmcc_offset + CODEWORD_BITS % tmcc_length - 1;
  endfunction

  function automatic bit packet_bit(input int packet, input int position);
    return packet_memory[packet * PACKET_WORDS + position / 32][31 - position % 32];
  endfunction

  function automatic int case_value(input logic [11:0] address);
    for (int i = 0; i < config_pairs; i++)
      if (config_memory[2 * i][11:0] == address)
        return int'(config_memory[2 * i + 1]);
    return -1;
  endfunction

  task automatic append_zeros(input int count, output int first);
    first = stream_length;
    for (int i = 0; i < count; i++)
      stream[stream_length + i] = 20'h00000;
    stream_length += count;
  endtask

  // the slot's sync field sent with the opposite sign, so that no frame start is seen
  task automatic invert_sync(input int first);
    for (int i = first; i < first + 32; i++) begin
      logic signed [9:0] in_phase;
      logic signed [9:0] quadrature;
      in_phase = stream[i][19:10];
      quadrature = stream[i][9:0];
      in_phase = (in_phase == -10'sd512) ? 10'sd511 : -in_phase;
      quadrature = (quadrature == -10'sd512) ? 10'sd511 : -quadrature;
      stream[i] = {in_phase, quadrature};
    end
  endtask

  // symbol feed, one symbol every two cycles
  int clk_count = 0;
  int watchdog_cycles = 100000;
  string waiting_for = "start";
  bit feed_on = 0;
  bit feed_noise = 0;
  bit feed_gap = 0;
  int feed_index = 0;
  int feed_stop = 0;
  int jump_edge = -1;
  int jump_index = 0;
  int feed_edge [STREAM_DEPTH];

  localparam int READY_RANDOM = 0;
  localparam int READY_LOW = 1;
  localparam int READY_HIGH = 2;
  int ready_mode = READY_HIGH;

  always @(posedge clk) begin
    clk_count++;
    if (clk_count > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d clk cycles, waiting for %s", watchdog_cycles, waiting_for));
      finish_run(0);
    end

    if (jump_edge == clk_count) begin
      feed_on = 1;
      feed_index = jump_index;
    end
    if (!feed_gap && feed_on && feed_index < feed_stop) begin
      sym_valid <= 1'b1;
      sym_i <= stream[feed_index][19:10];
      sym_q <= stream[feed_index][9:0];
      feed_edge[feed_index] = clk_count;
      feed_index++;
      feed_gap = 1;
    end else if (!feed_gap && feed_noise) begin
      // the core is in reset and must ignore these
      sym_valid <= 1'b1;
      sym_i <= 10'(xorshift(stimulus_random));
      sym_q <= 10'(xorshift(stimulus_random));
      feed_gap = 1;
    end else begin
      sym_valid <= 1'b0;
      sym_i <= 10'(xorshift(stimulus_random));
      sym_q <= 10'(xorshift(stimulus_random));
      feed_gap = 0;
    end

    case (ready_mode)
      READY_LOW:  tmcc_ready <= 1'b0;
      READY_HIGH: tmcc_ready <= 1'b1;
      default:    tmcc_ready <= (xorshift(stimulus_random) % 100) < 70;
    endcase
  end

  // edge that samples a symbol
  function automatic int sample_edge(input int index);
    return feed_edge[index] + 1;
  endfunction

  task automatic wait_fed(input int index);
    while (feed_index <= index)
      @(posedge clk);
  endtask

  // stream port, sampled at the falling edge
  logic [33:0] expected_words [$];
  int words_taken = 0;
  int words_in_packet = 0;
  int packets_taken = 0;
  int last_word_edge = -1;
  int first_word_edge [$];
  int ews_rise_edge [$];
  int valid_fall_edge = -1;
  bit valid_previous = 0;
  bit ews_previous = 0;
  bit ready_gap = 1;
  int spacing_checked = 0;

  always @(negedge clk) begin
    if (clk_count >= 4) begin
      if (tmcc_ready !== 1'b1)
        ready_gap = 1;
      if (tmcc_valid === 1'b1 && tmcc_ready === 1'b1) begin
        take_word({tmcc_error, tmcc_last, tmcc_data}, clk_count + 1);
        ready_gap = 0;
      end
      if (valid_previous && tmcc_valid !== 1'b1)
        valid_fall_edge = clk_count;
      if (ews_flag === 1'b1 && !ews_previous)
        ews_rise_edge.push_back(clk_count);
    end
    valid_previous = (tmcc_valid === 1'b1);
    ews_previous = (ews_flag === 1'b1);
  end

  task automatic take_word(input logic [33:0] word, input int taken_edge);
    if (expected_words.size() == 0) begin
      fail($sformatf("stream word %h not expected (packet %0d, word %0d)", word, packets_taken, words_in_packet));
    end else if (word !== expected_words[0]) begin
      fail($sformatf("stream word %h, expected %h (packet %0d, word %0d)", word, expected_words[0], packets_taken,
                     words_in_packet));
      void'(expected_words.pop_front());
    end else begin
      void'(expected_words.pop_front());
    end

    // a word every 16 cycles while the host takes every word
    if (words_in_packet == 0) begin
      first_word_edge.push_back(taken_edge);
    end else if (ready_mode == READY_HIGH && !ready_gap) begin
      spacing_checked++;
      if (taken_edge - last_word_edge != WORD_CYCLES)
        fail($sformatf("word %0d of packet %0d taken %0d cycles after the one before, expected %0d",
                       words_in_packet, packets_taken, taken_edge - last_word_edge, WORD_CYCLES));
    end
    last_word_edge = taken_edge;
    words_taken++;
    words_in_packet++;
    if (word[32]) begin
      packets_taken++;
      words_in_packet = 0;
    end
  endtask

  task automatic expect_packet(input int packet);
    for (int i = 0; i < PACKET_WORDS; i++)
      expected_words.push_back(packet_memory[packet * PACKET_WORDS + i]);
  endtask

  // AHB-Lite master; inputs change 2 ns after the hclk edge
  bit bus_taken = 0;
  int transfer_count = 0;
  bit          transfer_write [16];
  logic [11:0] transfer_address [16];
  logic [31:0] transfer_data [16];
  logic [31:0] transfer_read [16];

  task automatic bus_get();
    while (bus_taken)
      @(posedge hclk);
    bus_taken = 1;
  endtask

  task automatic bus_put();
    bus_taken = 0;
  endtask

  task automatic drive_point();
    @(posedge hclk);
    #2.0;
  endtask

  task automatic drive_transfer(input int item);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = transfer_address[item];
    hwrite = transfer_write[item];
    hsize = 3'b010;
  endtask

  task automatic drive_idle();
    int unsigned noise;
    noise = xorshift(host_random);
    hsel = noise[20];
    htrans = {1'b0, noise[21]};
    haddr = 12'(noise);
    hwrite = noise[12];
    hsize = 3'b010;
  endtask

  task automatic queue_read(input logic [11:0] address);
    transfer_write[transfer_count] = 0;
    transfer_address[transfer_count] = address;
    transfer_data[transfer_count] = '0;
    transfer_count++;
  endtask

  task automatic queue_write(input logic [11:0] address, input logic [31:0] data);
    transfer_write[transfer_count] = 1;
    transfer_address[transfer_count] = address;
    transfer_data[transfer_count] = data;
    transfer_count++;
  endtask

  // runs the queue back to back; with at_point the caller already stands 2 ns after an edge
  task automatic bus_go(input bit at_point);
    if (!at_point)
      drive_point();
    drive_transfer(0);
    hwdata = xorshift(host_random);
    for (int item = 0; item <= transfer_count; item++) begin
      @(negedge hclk);
      if (item > 0 && !transfer_write[item - 1])
        transfer_read[item - 1] = hrdata;
      @(posedge hclk);
      #2.0;
      if (item + 1 < transfer_count)
        drive_transfer(item + 1);
      else
        drive_idle();
      hwdata = (item < transfer_count && transfer_write[item]) ? transfer_data[item] : xorshift(host_random);
    end
    transfer_count = 0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bus_get();
    queue_read(address);
    bus_go(0);
    data = transfer_read[0];
    bus_put();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bus_get();
    queue_write(address, data);
    bus_go(0);
    bus_put();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      REG_ID:             return 32'h544D_4301;
      REG_SYNC_WORD:      return 32'h072D_957B;
      REG_SLOT_LENGTH:    return 32'd9276;
      REG_SLOT_COUNT:     return 32'd120;
      REG_PILOT_FIELD:    return 32'h0020_0020;
      REG_TMCC_FIELD:     return 32'h0122_0040;
      REG_THRESHOLD:      return 32'd6144;
      REG_LLR_SCALE:      return 32'd12;
      REG_MAX_ITERATIONS: return 32'd20;
      REG_EWS_POSITION:   return 32'd26;
      default:            return 32'h0;
    endcase
  endfunction

  // expected codewords, in order
  logic [31:0] want_result [$];
  int want_bch_cycles [$];
  bit want_ews [$];
  int want_count [$];

  task automatic expect_codeword(input logic [31:0] result, input int bch_cycles, input bit ews_after, input int count);
    want_result.push_back(result);
    want_bch_cycles.push_back(bch_cycles);
    want_ews.push_back(ews_after);
    want_count.push_back(count);
  endtask

  // events and results seen by the host
  int event_count [8] = '{default: 0};
  int codewords_seen = 0;
  bit locked_expected = 0;
  bit check_hypothesis = 0;
  int hypotheses_checked = 0;
  logic [31:0] decode_cycles_seen [$];
  logic [31:0] bch_cycles_seen [$];

  task automatic codeword_done();
    logic [31:0] result;
    logic [31:0] decode_cycles;
    logic [31:0] stall_cycles;
    logic [31:0] bch_cycles;
    logic [31:0] count;
    bit flag;
    bus_get();
    queue_read(REG_DECODE_RESULT);
    queue_read(REG_DECODE_CYCLES);
    queue_read(REG_STALL_CYCLES);
    queue_read(REG_BCH_CYCLES);
    queue_read(REG_CODEWORD_COUNT);
    bus_go(0);
    flag = (ews_flag === 1'b1);
    result = transfer_read[0];
    decode_cycles = transfer_read[1];
    stall_cycles = transfer_read[2];
    bch_cycles = transfer_read[3];
    count = transfer_read[4];
    bus_put();
    codewords_seen++;
    decode_cycles_seen.push_back(decode_cycles);
    bch_cycles_seen.push_back(bch_cycles);
    $display("%t: codeword %0d: DECODE_RESULT %h, DECODE_CYCLES %0d, STALL_CYCLES %0d, BCH_CYCLES %0d, CODEWORD_COUNT %0d",
             $realtime, codewords_seen, result, decode_cycles, stall_cycles, bch_cycles, count);

    if (want_result.size() == 0) begin
      fail("CODEWORD_DONE without a codeword due");
      return;
    end
    if (result !== want_result[0])
      fail($sformatf("DECODE_RESULT %h, expected %h", result, want_result[0]));
    if (int'(bch_cycles) != want_bch_cycles[0])
      fail($sformatf("BCH_CYCLES %0d, the model gives %0d", bch_cycles, want_bch_cycles[0]));
    if (int'(count) != want_count[0])
      fail($sformatf("CODEWORD_COUNT %0d, expected %0d", count, want_count[0]));
    if (flag != want_ews[0])
      fail($sformatf("ews_flag %b after the codeword, expected %b", flag, want_ews[0]));
    if (decode_cycles - stall_cycles < ITERATION_CYCLES * result[4:0]
        || decode_cycles - stall_cycles > ITERATION_CYCLES * result[4:0] + 16)
      fail($sformatf("%0d iterations in %0d cycles without stall", result[4:0], decode_cycles - stall_cycles));
    if (stall_cycles != ITERATION_STALLS * result[4:0])
      fail($sformatf("%0d stall cycles in %0d iterations", stall_cycles, result[4:0]));
    void'(want_result.pop_front());
    void'(want_bch_cycles.pop_front());
    void'(want_ews.pop_front());
    void'(want_count.pop_front());
  endtask

  task automatic handle_events(input logic [31:0] events);
    logic [31:0] status;
    if (events[31:8] != 0)
      fail($sformatf("IRQ_STATUS %h has bits above bit 7", events));
    for (int i = 0; i < 8; i++)
      if (events[i])
        event_count[i]++;
    if (events[LOCK_ACQUIRED]) begin
      read_register(REG_STATUS, status);
      if (locked_expected)
        fail("LOCK_ACQUIRED twice without LOCK_LOST");
      if (!status[LOCKED])
        fail($sformatf("STATUS %h after LOCK_ACQUIRED", status));
      if (check_hypothesis) begin
        if (32'(status[7:4]) != case_hypothesis[hypotheses_checked])
          fail($sformatf("lock %0d at hypothesis %0d, the model gives %0d", hypotheses_checked + 1, status[7:4],
                         case_hypothesis[hypotheses_checked]));
        hypotheses_checked++;
        check_hypothesis = hypotheses_checked < case_locks;
      end
      locked_expected = 1;
      $display("%t: lock at hypothesis %0d, symbol %0d sent", $realtime, status[7:4], feed_index);
    end
    if (events[LOCK_LOST]) begin
      if (!locked_expected)
        fail("LOCK_LOST without a lock");
      locked_expected = 0;
      $display("%t: lock lost, symbol %0d sent", $realtime, feed_index);
    end
    if (events[CODEWORD_DONE])
      codeword_done();
  endtask

  // status polls
  bit host_on = 0;
  bit host_idle = 1;
  int poll_interval = 40;
  int status_polls = 0;
  int empty_polls = 0;
  int level_polls = 0;
  bit decoding_seen = 0;
  bit expect_empty = 0;
  int level_frame_first = -1;
  bit check_level = 0;
  int busy_until_index = -1;
  realtime busy_cleared_time = -1.0;
  int ews_mismatch = 0;

  // words of TMCC LLRs that the frame starting at first_index has put in the buffer up to index
  function automatic int buffered_words(input int first_index, input int index);
    int llrs;
    llrs = 0;
    for (int slot = 0; first_index + slot * slot_length < index; slot++) begin
      int seen;
      seen = index - (first_index + slot * slot_length + tmcc_offset);
      if (seen > 0)
        llrs += (seen < tmcc_length) ? seen : tmcc_length;
    end
    return llrs / 10;
  endfunction

  task automatic check_status(input logic [31:0] status, input int index_before, input realtime time_before);
    int level;
    level = int'(status[17:8]);
    status_polls++;
    if (status[31:19] != 0)
      fail($sformatf("STATUS %h has bits above bit 18", status));
    if (level > BUFFER_WORDS)
      fail($sformatf("BUFFER_LEVEL %0d", level));
    if (status[DECODING])
      decoding_seen = 1;
    if (status[EWS_FLAG] != (ews_flag === 1'b1)) begin
      if (++ews_mismatch >= 3)
        fail("STATUS.EWS_FLAG does not follow ews_flag");
    end else begin
      ews_mismatch = 0;
    end

    // the loader keeps up while the memory is free, and nothing is decoded
    if (expect_empty) begin
      empty_polls++;
      if (level > 1 || status[DECODING])
        fail($sformatf("STATUS %h: buffer level or decoding where the receiver has nothing to hold", status));
    end

    // while the decoder holds the memory the buffer keeps the next frame's words
    if (check_level && status[DECODING] && level_frame_first >= 0) begin
      int low;
      int high;
      low = buffered_words(level_frame_first, index_before - 40) - 1;
      high = buffered_words(level_frame_first, feed_index) + 1;
      if (high < HIGH_WATER) begin
        level_polls++;
        if (level < low || level > high)
          fail($sformatf("BUFFER_LEVEL %0d during the decode, the frame's LLRs give %0d to %0d", level, low, high));
      end
    end

    // a commit waits for the boundary symbol and loads soon after it
    if (busy_until_index >= 0) begin
      if (!status[COMMIT_BUSY] && (boundary_time < 0.0 || time_before < boundary_time)) begin
        fail($sformatf("COMMIT_BUSY cleared before the frame boundary symbol %0d (symbol %0d sent)",
                       busy_until_index, feed_index));
        busy_until_index = -1;
      end else if (!status[COMMIT_BUSY]) begin
        $display("%t: commit loaded, COMMIT_BUSY seen clear %.0f ns after the boundary symbol", $realtime,
                 $realtime - boundary_time);
        busy_cleared_time = $realtime;
        busy_until_index = -1;
      end else if (boundary_time >= 0.0 && time_before - boundary_time > COMMIT_LOAD_NS) begin
        fail("COMMIT_BUSY still set 10 us after the frame boundary");
        busy_until_index = -1;
      end
    end
  endtask

  // time of the edge that samples the boundary symbol, once it has been sent
  realtime boundary_time = -1.0;
  always @(posedge clk)
    if (busy_until_index >= 0 && feed_index == busy_until_index + 1 && feed_edge[busy_until_index] == clk_count - 1)
      boundary_time = $realtime;

  task automatic host_poll();
    logic [31:0] events;
    logic [31:0] status;
    int index_before;
    realtime time_before;
    read_register(REG_IRQ_STATUS, events);
    if (events != 0) begin
      write_register(REG_IRQ_STATUS, events);
      handle_events(events);
    end
    index_before = feed_index;
    time_before = $realtime;
    read_register(REG_STATUS, status);
    check_status(status, index_before, time_before);
  endtask

  task automatic host_loop();
    forever begin
      for (int i = 0; i < poll_interval; i++) begin
        @(posedge hclk);
        if (irq === 1'b1 && host_on)
          break;
      end
      if (host_on) begin
        host_idle = 0;
        host_poll();
        host_idle = 1;
      end
    end
  endtask

  task automatic host_pause();
    host_on = 0;
    wait (host_idle);
  endtask

  // common steps
  task automatic start_up();
    wait_hclk(4);
    drive_point();
    hresetn = 1'b1;
    #3.7;
    rst_n = 1'b1;
    wait_ready(100);
    for (int i = 0; i < config_pairs; i++)
      write_register(config_memory[2 * i][11:0], config_memory[2 * i + 1]);
    wait_ready(100);
    write_register(REG_IRQ_ENABLE, 32'hFF);
  endtask

  task automatic wait_ready(input int limit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_register(REG_STATUS, status);
      if (status[1:0] == 2'b00)
        return;
      wait_hclk(4);
    end
    fail($sformatf("STATUS %h: the core does not come out of reset or take the load", status));
  endtask

  task automatic start_feed(input int index, input int stop);
    feed_stop = stop;
    jump_index = index;
    jump_edge = clk_count + 1;
    repeat (2) @(posedge clk);
  endtask

  // IRQ_STATUS and irq with every event enabled, then a W1C of the bits seen
  task automatic expect_events(input logic [7:0] expected, input string when);
    logic [31:0] events;
    read_register(REG_IRQ_STATUS, events);
    @(negedge hclk);
    if (irq !== (expected != 0))
      fail($sformatf("irq %b %s with IRQ_STATUS %h", irq, when, events));
    if (events !== {24'h0, expected})
      fail($sformatf("IRQ_STATUS %h %s, expected %h", events, when, expected));
    if (events != 0) begin
      write_register(REG_IRQ_STATUS, events);
      handle_events(events);
    end
  endtask

  // the flag rises one cycle after the BCH result, which ends DECODE_CYCLES and BCH_CYCLES after the
  // decoder's start
  task automatic check_ews_rise(input int last_symbol, input int start_cycles, input string label);
    int expected_edge;
    if (ews_rise_edge.size() == 0 || decode_cycles_seen.size() == 0) begin
      fail({label, ": no rise of ews_flag or no codeword to time it by"});
      return;
    end
    expected_edge = sample_edge(last_symbol) + start_cycles + int'(decode_cycles_seen[$])
                    + int'(bch_cycles_seen[$]) + 1;
    if (ews_rise_edge[$] != expected_edge)
      fail($sformatf("%s: ews_flag rose at edge %0d, %0d cycles after the codeword's last symbol, expected edge %0d",
                     label, ews_rise_edge[$], ews_rise_edge[$] - sample_edge(last_symbol), expected_edge));
    else
      $display("%s: ews_flag rose %0d cycles after the codeword's last symbol, as its counts give", label,
               ews_rise_edge[$] - sample_edge(last_symbol));
  endtask

  task automatic check_first_word(input string label);
    if (first_word_edge.size() == 0 || ews_rise_edge.size() == 0)
      fail({label, ": no first word to time"});
    else if (first_word_edge[$] - ews_rise_edge[$] != FIRST_WORD_CYCLES)
      fail($sformatf("%s: word 0 taken %0d cycles after ews_flag rose, release 1.1 takes %0d", label,
                     first_word_edge[$] - ews_rise_edge[$], FIRST_WORD_CYCLES));
  endtask

  // core reset asserted a third of a cycle after an edge at which a word is on offer; tmcc_valid must
  // fall at the second edge after it
  task automatic core_reset_in_readout(output int reset_edge);
    ready_mode = READY_LOW;
    do
      @(posedge clk);
    while (tmcc_valid !== 1'b1);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    reset_edge = clk_count;
    feed_on = 0;
    feed_noise = 1;
    valid_fall_edge = -1;
    repeat (4) @(posedge clk);
    if (valid_fall_edge != reset_edge + 2)
      fail($sformatf("tmcc_valid fell at edge %0d after rst_n fell, expected 2", valid_fall_edge - reset_edge));
  endtask

  task automatic core_reset_plain();
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    feed_on = 0;
    feed_noise = 1;
  endtask

  // rst_n rises between edges, and the first symbol is sampled at the third edge after it, the first
  // cycle after the core reset ends
  task automatic core_release(input int first_index, input int stop);
    @(posedge clk);
    #(0.55 * period_ns);
    rst_n = 1'b1;
    feed_noise = 0;
    feed_stop = stop;
    jump_index = first_index;
    jump_edge = clk_count + 2;
    locked_expected = 0;
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      read_register(REG_STATUS, status);
      if (!status[CORE_IN_RESET])
        break;
    end
    if (status[CORE_IN_RESET])
      fail("CORE_IN_RESET stays set after the core reset");
  endtask

  task automatic close_run(input int codewords);
    repeat (400) @(posedge clk);
    host_pause();
    host_poll();
    if (expected_words.size() != 0)
      fail($sformatf("%0d stream words never came", expected_words.size()));
    if (codewords_seen != codewords || want_result.size() != 0)
      fail($sformatf("%0d codewords reported, expected %0d", codewords_seen, codewords));
    $display("%0d words in %0d packets, %0d status polls (%0d in empty windows, %0d buffer levels), %0d word spacings",
             words_taken, packets_taken, status_polls, empty_polls, level_polls, spacing_checked);
  endtask

  task automatic expect_event_totals(input int totals [8]);
    string names [8] = '{"CODEWORD_DONE", "EWS_RISE", "BCH_FAIL", "LOCK_ACQUIRED", "LOCK_LOST", "BUFFER_OVERFLOW",
                         "STREAM_OVERRUN", "STREAM_ABORTED"};
    for (int i = 0; i < 8; i++)
      if (event_count[i] != totals[i])
        fail($sformatf("%0d %s events, expected %0d", event_count[i], names[i], totals[i]));
  endtask

  // a TMCC bit position whose value in the packet differs from that at position
  function automatic int other_position(input int packet, input int position);
    for (int candidate = 100; candidate < TMCC_BITS; candidate++)
      if (packet_bit(packet, candidate) != packet_bit(packet, position))
        return candidate;
    return 0;
  endfunction

  // runs

  // two_frames with the sync field of frame 1's first slot inverted: the receiver stays locked but
  // sees no frame start, so the buffer holds nothing and no boundary comes at the end of that frame. A
  // fabric reset in it must then keep COMMIT_BUSY until the end of frame 2, since the reset values
  // (slot length 9276) would lose the lock before frame 2 if they loaded earlier. The codeword's last
  // symbol waits through a long idle period, and ews_flag must rise as the counts give.
  task automatic run_lost_frame_start();
    int hold_index;
    int fabric_reset_index;
    logic [31:0] status;
    watchdog_cycles = 280000;
    load_case("two_frames");
    invert_sync(frame_start_index(0));
    hold_index = codeword_end_index(1);
    fabric_reset_index = frame_start_index(0) + 30 * slot_length;
    if (case_codewords != 2 || case_result[1][12] != 1 || case_result[1][6] != 1)
      fail("two_frames: frame 2 must carry a correct codeword with emergency bit 1");
    expect_codeword(case_result[1], case_bch_cycles[1], 1'b1, 1);
    expect_packet(1);
    start_up();
    check_hypothesis = 1;
    expect_empty = 1;
    host_on = 1;
    start_feed(0, hold_index);

    waiting_for = "the fabric reset point";
    wait_fed(fabric_reset_index);
    host_pause();
    if (!locked_expected)
      fail("no lock before frame 1");
    fabric_reset_alone(case_hypothesis[0]);
    boundary_time = -1.0;
    busy_until_index = frame_start_index(2) - 1;
    host_on = 1;

    waiting_for = "the end of frame 1";
    wait_fed(frame_start_index(1) + 2 * slot_length);
    if (busy_until_index < 0)
      fail("the reset values loaded before the end of frame 2");

    // the last symbol of the codeword waits while every unit is idle
    waiting_for = "the codeword's last symbol";
    while (feed_index < hold_index)
      @(posedge clk);
    repeat (IDLE_CYCLES / 2) @(posedge clk);
    host_pause();
    read_register(REG_STATUS, status);
    if (!status[LOCKED] || status[DECODING] || status[17:8] > 1 || status[COMMIT_BUSY] != 1)
      fail($sformatf("STATUS %h in the idle period, expected locked, not decoding, an empty buffer, COMMIT_BUSY",
                     status));
    if (ews_flag !== 1'b0 || tmcc_valid !== 1'b0)
      fail("ews_flag or tmcc_valid high before the first codeword");
    host_on = 1;
    repeat (IDLE_CYCLES / 2) @(posedge clk);
    expect_empty = 0;
    feed_stop = stream_length;

    waiting_for = "the codeword and its packet";
    while (codewords_seen < 1 || packets_taken < 1)
      @(posedge hclk);
    check_ews_rise(hold_index, DECODER_START_IDLE_CYCLES, "decode after a long idle period");
    check_first_word("packet after a long idle period");
    if (busy_until_index >= 0 || busy_cleared_time < 0.0)
      fail("the reset values never loaded");

    // the flag holds through a long idle period with nothing arriving
    waiting_for = "the end of the stream";
    while (feed_index < stream_length)
      @(posedge clk);
    repeat (END_IDLE_CYCLES) @(posedge clk);
    if (ews_flag !== 1'b1)
      fail("ews_flag dropped in the idle period");
    close_run(1);
    read_register(REG_STATUS, status);
    if (!status[LOCKED] || !status[EWS_FLAG] || status[DECODING] || status[COMMIT_BUSY] || status[17:8] != 0)
      fail($sformatf("STATUS %h at the end, expected locked, EWS_FLAG, idle", status));
    for (logic [11:0] address = REG_SYNC_WORD; address <= REG_EWS_POSITION; address += 12'h4)
      expect_register(address, reset_value(address), "register after the fabric reset");
    expect_register(REG_CODEWORD_COUNT, 32'd1, "CODEWORD_COUNT");
    if (spacing_checked < PACKET_WORDS - 2)
      fail($sformatf("only %0d word spacings checked", spacing_checked));
    expect_event_totals('{1, 1, 0, 1, 0, 0, 0, 0});
  endtask

  // hresetn alone, asserted in mid-cycle, and transfers from the first hclk cycle after it rises
  task automatic fabric_reset_alone(input logic [31:0] hypothesis);
    logic [31:0] status;
    bus_get();
    drive_point();
    #4.3;
    hresetn = 1'b0;
    fabric_reset_release(status);
    if (status !== (32'h6 | (hypothesis << 4)))
      fail($sformatf("STATUS %h after the fabric reset, expected %h (locked, commit busy, hypothesis %0d)", status,
                     32'h6 | (hypothesis << 4), hypothesis));
    write_register(REG_IRQ_ENABLE, 32'hFF);
    expect_events(8'h00, "after the fabric reset");
  endtask

  // hresetn released on hclk with the bus held, then the registers and the first status snapshot
  task automatic fabric_reset_release(output logic [31:0] status);
    wait_hclk(3);
    drive_point();
    hresetn = 1'b1;
    queue_read(REG_IRQ_STATUS);
    queue_read(REG_STATUS);
    queue_write(REG_IRQ_ENABLE, 32'h0000_005A);
    queue_read(REG_IRQ_ENABLE);
    bus_go(1);
    bus_put();
    if (transfer_read[0] !== 32'h0)
      fail($sformatf("IRQ_STATUS %h in the first cycle after the fabric reset", transfer_read[0]));
    if (transfer_read[1] !== 32'h3)
      fail($sformatf("STATUS %h in the first cycle after the fabric reset, expected 3", transfer_read[1]));
    if (transfer_read[3] !== 32'h5A)
      fail($sformatf("IRQ_ENABLE %h after a write in the first cycle after the fabric reset", transfer_read[3]));
    expect_register(REG_ID, 32'h544D_4301, "ID after the fabric reset");
    for (logic [11:0] address = REG_SYNC_WORD; address <= REG_EWS_POSITION; address += 12'h4)
      expect_register(address, reset_value(address), "register after the fabric reset");
    expect_register(REG_CODEWORD_COUNT, 32'h0, "CODEWORD_COUNT after the fabric reset");

    // the first snapshot shows the locked core and the load still waiting for a boundary
    for (int i = 0; i < 50; i++) begin
      read_register(REG_STATUS, status);
      if (!status[CORE_IN_RESET])
        break;
    end
  endtask

  // bch: codeword 1 decodes while frame 2 arrives at the full rate, which overflows the buffer, and a
  // core reset cuts its readout. Frame 2 is sent again from 20 symbols ahead of a sync field two slots
  // before it, as the model checks for a restart, and a second core reset strikes in its decode. The
  // third time the lock is lost on zeros after a few slots of frame 2, a commit while not locked moves
  // the emergency bit, and frame 2 then decodes whole while a commit waits for its boundary.
  task automatic run_core_reset();
    int restart_index;
    int zero_first;
    int reset_edge;
    int moved_position;
    logic [31:0] status;
    watchdog_cycles = 420000;
    load_case("bch");
    append_zeros(2000, zero_first);
    restart_index = frame_start_index(1) - 2 * slot_length - RESTART_LEAD;
    moved_position = other_position(1, case_value(REG_EWS_POSITION));
    if (packet_bit(1, case_value(REG_EWS_POSITION)) != case_result[1][12])
      fail("bch: the failed packet's emergency bit differs from its DECODE_RESULT");
    if (case_codewords != 2 || case_result[0][12] != 1 || case_result[0][6] != 1 || case_result[1][6] != 0)
      fail("bch: expected a correct codeword with emergency bit 1, then a failed one");
    expect_codeword(case_result[0], case_bch_cycles[0], 1'b1, 1);
    expect_packet(0);
    start_up();
    check_hypothesis = 1;
    ready_mode = READY_RANDOM;
    level_frame_first = frame_start_index(1);
    check_level = 1;
    host_on = 1;
    start_feed(0, zero_first);

    // first decode starts with frame 2 arriving at the full rate
    waiting_for = "codeword 1";
    while (codewords_seen < 1)
      @(posedge hclk);
    check_ews_rise(codeword_end_index(0), DECODER_START_CYCLES, "decode with symbols at the full rate");
    check_level = 0;
    if (!decoding_seen)
      fail("STATUS.DECODING never seen");
    waiting_for = "word 60 of packet 1";
    while (words_taken < 60)
      @(posedge clk);
    host_pause();
    if (event_count[BUFFER_OVERFLOW] != 1)
      fail($sformatf("%0d BUFFER_OVERFLOW events from frame 2 at the full rate, expected 1",
                     event_count[BUFFER_OVERFLOW]));

    // core reset in mid-readout
    core_reset_in_readout(reset_edge);
    expected_words.delete();
    words_in_packet = 0;
    wait_hclk(20);
    read_register(REG_STATUS, status);
    if (!status[CORE_IN_RESET] || !status[COMMIT_BUSY])
      fail($sformatf("STATUS %h in core reset, expected CORE_IN_RESET and COMMIT_BUSY", status));
    expect_register(REG_EWS_POSITION, 32'(case_value(REG_EWS_POSITION)), "EWS_POSITION in core reset");
    expect_register(REG_IRQ_ENABLE, 32'hFF, "IRQ_ENABLE in core reset");

    // a commit in the first hclk cycle after the core reset ends is ignored, since the load after the
    // reset is still busy; with its threshold the receiver could never lock
    write_register(REG_THRESHOLD, 32'hFFFF);
    core_release(restart_index, zero_first);
    ready_mode = READY_RANDOM;
    repeat (3) @(posedge clk);
    bus_get();
    drive_point();
    queue_write(REG_COMMIT, 32'h1);
    queue_read(REG_STATUS);
    bus_go(1);
    bus_put();
    if (!transfer_read[1][COMMIT_BUSY])
      fail($sformatf("STATUS %h right after the core reset, expected COMMIT_BUSY", transfer_read[1]));
    wait_core_out_of_reset();
    wait_ready(100);
    expect_register(REG_THRESHOLD, 32'hFFFF, "THRESHOLD written while the load after the reset waits");
    write_register(REG_THRESHOLD, 32'(case_value(REG_THRESHOLD)));
    expect_events(8'h1 << STREAM_ABORTED, "after a core reset in mid-packet");
    // the result registers keep their values until the next CODEWORD_DONE, and the count then
    // starts again from 1
    expect_register(REG_DECODE_RESULT, case_result[0], "DECODE_RESULT after the core reset");
    expect_register(REG_CODEWORD_COUNT, 32'h1, "CODEWORD_COUNT after the core reset");
    read_register(REG_STATUS, status);
    if (status[LOCKED] || status[EWS_FLAG] || status[DECODING] || status[17:8] != 0)
      fail($sformatf("STATUS %h after the core reset, expected an idle core", status));

    // core reset in mid-decode, no packet open
    decoding_seen = 0;
    host_on = 1;
    waiting_for = "the second decode";
    while (!decoding_seen)
      @(posedge hclk);
    repeat (3000) @(posedge clk);
    host_pause();
    if (codewords_seen != 1 || !locked_expected)
      fail("the second decode is not running");
    core_reset_plain();
    wait_hclk(20);
    core_release(restart_index, frame_start_index(1) + 3 * slot_length);
    repeat (3) @(posedge clk);
    bus_get();
    drive_point();
    queue_read(REG_STATUS);
    queue_read(REG_IRQ_STATUS);
    bus_go(1);
    bus_put();
    if (transfer_read[0][1:0] != 2'b11)
      fail($sformatf("STATUS %h in the hclk cycle where the core reset ends, expected CORE_IN_RESET and COMMIT_BUSY",
                     transfer_read[0]));
    wait_core_out_of_reset();
    wait_ready(100);
    expect_events(8'h00, "after a core reset in mid-decode");

    // lock lost on zeros three slots into frame 2, then a commit while not locked
    host_on = 1;
    waiting_for = "three slots of frame 2";
    wait_fed(frame_start_index(1) + 3 * slot_length - 1);
    if (!locked_expected)
      fail("no lock after the second core reset");
    start_feed(zero_first, stream_length);
    waiting_for = "LOCK_LOST on zeros";
    while (event_count[LOCK_LOST] < 1)
      @(posedge hclk);
    host_pause();
    write_register(REG_EWS_POSITION, 32'(moved_position));
    bus_get();
    queue_write(REG_COMMIT, 32'h1);
    queue_read(REG_STATUS);
    bus_go(0);
    bus_put();
    if (!transfer_read[1][COMMIT_BUSY])
      fail($sformatf("STATUS %h right after a commit, expected COMMIT_BUSY", transfer_read[1]));
    wait_hclk(100);
    read_register(REG_STATUS, status);
    if (status[COMMIT_BUSY] || status[LOCKED])
      fail($sformatf("STATUS %h 100 hclk cycles after a commit while not locked", status));
    expect_events(8'h00, "after a commit while not locked");

    // frame 2 again, whole, with the moved emergency bit
    waiting_for = "the end of the zeros";
    while (feed_index < stream_length)
      @(posedge clk);
    expect_codeword({case_result[1][31:13], packet_bit(1, moved_position), case_result[1][11:0]},
                    case_bch_cycles[1], 1'b0, 1);
    expect_packet(1);
    ready_mode = READY_HIGH;
    start_feed(restart_index, zero_first);
    host_on = 1;

    // a commit while locked loads at the boundary, too late for the codeword that is arriving
    waiting_for = "the middle of frame 2";
    wait_fed(frame_start_index(1) + slot_count * slot_length / 2);
    if (!locked_expected)
      fail("no lock after the lock was lost");
    host_pause();
    write_register(REG_EWS_POSITION, 32'(case_value(REG_EWS_POSITION)));
    bus_get();
    queue_write(REG_COMMIT, 32'h1);
    queue_read(REG_STATUS);
    bus_go(0);
    bus_put();
    if (!transfer_read[1][COMMIT_BUSY])
      fail($sformatf("STATUS %h right after a commit, expected COMMIT_BUSY", transfer_read[1]));
    boundary_time = -1.0;
    busy_until_index = frame_start_index(2) - 1;
    host_on = 1;

    waiting_for = "the clean decode and its packet";
    while (codewords_seen < 2 || packets_taken < 1)
      @(posedge hclk);
    close_run(2);
    if (busy_until_index >= 0 || busy_cleared_time < 0.0)
      fail("the commit at the frame boundary never loaded");
    if (ews_flag !== 1'b0 || ews_rise_edge.size() != 1)
      fail("ews_flag must stay low after the core reset, since the last codeword failed");
    expect_register(REG_EWS_POSITION, 32'(case_value(REG_EWS_POSITION)), "EWS_POSITION after the commit");
    expect_register(REG_CODEWORD_COUNT, 32'd1, "CODEWORD_COUNT");
    expect_event_totals('{2, 1, 1, 4, 1, 1, 0, 1});
  endtask

  // correlator metric of the window ending at symbol last, as the specification forms it
  localparam int TWIDDLE_COS [16] = '{64, 59, 45, 24, 0, -24, -45, -59, -64, -59, -45, -24, 0, 24, 45, 59};

  function automatic int window_metric(input int last, input logic [31:0] sync_word);
    int segment_i [4];
    int segment_q [4];
    int best;
    best = 0;
    for (int m = 0; m < 4; m++) begin
      segment_i[m] = 0;
      segment_q[m] = 0;
    end
    for (int k = 0; k < 32; k++) begin
      int in_phase;
      int quadrature;
      int rotated_i;
      int rotated_q;
      in_phase = int'($signed(stream[last - 31 + k][19:10]));
      quadrature = int'($signed(stream[last - 31 + k][9:0]));
      case (k % 4)
        0: begin rotated_i = in_phase;    rotated_q = quadrature;  end
        1: begin rotated_i = quadrature;  rotated_q = -in_phase;   end
        2: begin rotated_i = -in_phase;   rotated_q = -quadrature; end
        default: begin rotated_i = -quadrature; rotated_q = in_phase; end
      endcase
      if (sync_word[31 - k]) begin
        rotated_i = -rotated_i;
        rotated_q = -rotated_q;
      end
      segment_i[k / 8] += rotated_i;
      segment_q[k / 8] += rotated_q;
    end
    for (int h = 0; h < 16; h++) begin
      longint sum_i;
      longint sum_q;
      int metric;
      sum_i = 0;
      sum_q = 0;
      for (int m = 0; m < 4; m++) begin
        int q;
        int cosine;
        int sine;
        q = ((h - 8) * m) & 15;
        cosine = TWIDDLE_COS[q];
        sine = TWIDDLE_COS[(q + 12) % 16];
        sum_i += longint'(segment_i[m]) * cosine + longint'(segment_q[m]) * sine;
        sum_q += longint'(segment_q[m]) * cosine - longint'(segment_i[m]) * sine;
      end
      if (sum_i < 0)
        sum_i = -sum_i;
      if (sum_q < 0)
        sum_q = -sum_q;
      metric = int'((sum_i + sum_q + 32) >> 6);
      if (metric > 65535)
        metric = 65535;
      if (metric > best)
        best = metric;
    end
    return best;
  endfunction

  task automatic prepend_zeros(input int count);
    for (int i = stream_length - 1; i >= 0; i--)
      stream[i + count] = stream[i];
    for (int i = 0; i < count; i++)
      stream[i] = 20'h00000;
    stream_length += count;
  endtask

  // two_frames behind a run of zeros, so the search is armed when the first sync field arrives, and
  // with THRESHOLD set to the best metric of the windows that end one, three or five symbols before
  // the field's end. The search then crosses early and must still find the peak among the next seven
  // windows, lock at the right slot index and decode codeword 1 bit-exact.
  task automatic run_early_crossing();
    logic [31:0] sync_word;
    int sync_end;
    int early_end;
    int threshold;
    int peak_end;
    int peak;
    watchdog_cycles = 160000;
    load_case("two_frames");
    prepend_zeros(LEAD_ZEROS);
    sync_word = 32'(case_value(REG_SYNC_WORD));
    sync_end = LEAD_ZEROS + 31;

    // early window and threshold from the stream
    threshold = 0;
    early_end = -1;
    for (int offset = 1; offset <= 5; offset += 2)
      if (window_metric(sync_end - offset, sync_word) > threshold) begin
        threshold = window_metric(sync_end - offset, sync_word);
        early_end = sync_end - offset;
      end
    for (int last = 31; last < early_end; last++)
      if (window_metric(last, sync_word) >= threshold)
        fail($sformatf("window ending at %0d crosses THRESHOLD %0d ahead of the early window", last, threshold));
    peak = 0;
    peak_end = -1;
    for (int last = early_end; last < early_end + 8; last++)
      if (window_metric(last, sync_word) > peak) begin
        peak = window_metric(last, sync_word);
        peak_end = last;
      end
    if (peak_end != sync_end || early_end < 0)
      fail($sformatf("peak %0d at %0d, early crossing %0d at %0d: the case does not cross early", peak, peak_end,
                     threshold, early_end));
    $display("THRESHOLD %0d crossed %0d symbols before the sync field's end, peak %0d", threshold,
             sync_end - early_end, peak);
    for (int i = 0; i < config_pairs; i++)
      if (config_memory[2 * i][11:0] == REG_THRESHOLD)
        config_memory[2 * i + 1] = 32'(threshold);

    expect_codeword(case_result[0], case_bch_cycles[0], case_result[0][12] && case_result[0][6], 1);
    expect_packet(0);
    start_up();
    expect_register(REG_THRESHOLD, 32'(threshold), "THRESHOLD");
    check_hypothesis = 1;
    host_on = 1;
    start_feed(0, LEAD_ZEROS + codeword_end_index(0) + 1);

    waiting_for = "codeword 1 and its packet";
    while (codewords_seen < 1 || packets_taken < 1)
      @(posedge hclk);
    close_run(1);
    expect_event_totals('{1, int'(case_result[0][12] && case_result[0][6]), 0, 1, 0, 0, 0, 0});
  endtask

  // bch: the readout of codeword 1 is held with tmcc_ready low and the feed paused after its last
  // symbol. Frame 2 then fills the buffer to the high-water mark, and the core reset is timed to land
  // at the edge of the readout cut. Nothing may be offered after the reset, and the host must see the
  // aborted packet but no stream overrun.
  task automatic run_cut_reset();
    int hold_index;
    int water_index;
    int target_edge;
    logic [31:0] status;
    watchdog_cycles = 160000;
    load_case("bch");
    hold_index = codeword_end_index(0) + 1;
    water_index = frame_start_index(1);
    while (buffered_words(frame_start_index(1), water_index + 1) < HIGH_WATER)
      water_index++;
    expect_codeword(case_result[0], case_bch_cycles[0], 1'b1, 1);
    start_up();
    check_hypothesis = 1;
    ready_mode = READY_LOW;
    host_on = 1;
    start_feed(0, hold_index);

    waiting_for = "word 0 of packet 1 on offer";
    while (tmcc_valid !== 1'b1)
      @(posedge clk);
    if (feed_index != hold_index)
      fail("word 0 on offer before the feed paused");
    repeat (100) @(posedge clk);
    feed_stop = stream_length;

    // core reset two edges ahead of the cut
    waiting_for = "the high-water mark";
    wait_fed(water_index);
    target_edge = sample_edge(water_index) + CUT_CYCLES - 2;
    if (clk_count >= target_edge)
      fail("too late for the cut");
    while (clk_count < target_edge)
      @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    feed_on = 0;
    feed_noise = 1;
    ready_mode = READY_HIGH;
    repeat (4) @(posedge clk);
    if (tmcc_valid !== 1'b0)
      fail("tmcc_valid still high two edges after the core reset");
    host_pause();
    wait_hclk(20);

    @(posedge clk);
    #(0.55 * period_ns);
    rst_n = 1'b1;
    feed_noise = 0;
    locked_expected = 0;
    wait_core_out_of_reset();
    repeat (3000) @(posedge clk);
    if (words_taken != 0)
      fail($sformatf("%0d words taken after the core reset", words_taken));
    expect_events(8'h1 << STREAM_ABORTED, "after a core reset at the readout cut");
    read_register(REG_STATUS, status);
    if (status[LOCKED] || status[DECODING] || status[17:8] != 0)
      fail($sformatf("STATUS %h after the core reset, expected an idle core", status));
    close_run(1);
    expect_event_totals('{1, 1, 0, 1, 0, 0, 0, 1});
  endtask

  // symbol after which the case commits its second block, or -1 where that block does not hold the
  // register reset values
  function automatic int reset_commit_index();
    int item;
    item = 2 * config_pairs + 2;
    if (config_memory[item] !== 32'h0000_0FFE || config_memory[item + 2] === 32'h0000_0FFF)
      return -1;
    for (int i = item + 2; i < 62 && config_memory[i] !== 32'h0000_0FFF; i += 2)
      if (config_memory[i][11:0] != REG_COMMIT && config_memory[i + 1] !== reset_value(config_memory[i][11:0]))
        return -1;
    return int'(config_memory[item + 1]);
  endfunction

  // operation: in mid-frame the host commits the register reset values with THRESHOLD one below its
  // own, and hresetn falls half a cycle before the edge at which the core loads them at the dense
  // frame's boundary. The core must load a holding set that is not changing. Either set gives the
  // full-length slots that follow, so the receiver stays locked and the codeword in progress decodes
  // whichever set the core takes, and the ports match an RTL that takes the other. The reset values
  // then wait for the next boundary, which is a full-length frame later and beyond the stream.
  task automatic run_fabric_reset_load();
    int boundary;
    int commit_index;
    int load_edge;
    int next_boundary;
    realtime fall_time;
    logic [31:0] status;
    watchdog_cycles = 170000;
    load_case("operation");
    boundary = frame_start_index(1) - 1;
    next_boundary = boundary + int'(reset_value(REG_SLOT_COUNT) * reset_value(REG_SLOT_LENGTH));
    commit_index = reset_commit_index();
    if (commit_index <= frame_start_index(0) || commit_index >= boundary - 400)
      fail("operation: no commit of the reset values in the dense frame");
    if (case_codewords != 1 || case_result[0][12] != 1 || case_result[0][6] != 1)
      fail("operation: expected one correct codeword with emergency bit 1");
    expect_codeword(case_result[0], case_bch_cycles[0], 1'b1, 1);
    expect_packet(0);
    start_up();
    check_hypothesis = 1;
    host_on = 1;
    start_feed(0, stream_length);

    // reset values and the changed THRESHOLD, committed while locked
    waiting_for = "the commit point";
    wait_fed(commit_index);
    host_pause();
    if (!locked_expected)
      fail("no lock before the commit");
    for (logic [11:0] address = REG_SYNC_WORD; address <= REG_EWS_POSITION; address += 12'h4)
      write_register(address, (address == REG_THRESHOLD) ? COMMIT_THRESHOLD : reset_value(address));
    bus_get();
    queue_write(REG_COMMIT, 32'h1);
    queue_read(REG_STATUS);
    bus_go(0);
    bus_put();
    if (!transfer_read[1][COMMIT_BUSY])
      fail($sformatf("STATUS %h right after a commit, expected COMMIT_BUSY", transfer_read[1]));
    expect_register(REG_THRESHOLD, COMMIT_THRESHOLD, "THRESHOLD before the commit loads");
    boundary_time = -1.0;
    busy_until_index = boundary;
    host_on = 1;

    // hresetn half a cycle ahead of the load edge, with the bus held
    waiting_for = "the frame boundary";
    wait_fed(boundary - 200);
    host_pause();
    if (busy_until_index < 0)
      fail("the commit loaded before the frame boundary");
    bus_get();
    wait_fed(boundary);
    load_edge = sample_edge(boundary) + LOAD_CYCLES;
    if (clk_count >= load_edge - 1)
      fail("too late for the load edge");
    while (clk_count < load_edge - 1)
      @(negedge clk);
    #(0.05 * period_ns);
    hresetn = 1'b0;
    fall_time = $realtime;
    @(posedge clk);
    $display("%t: hresetn fell %.3f ns before the load edge, %0d cycles after the boundary symbol's edge",
             $realtime, $realtime - fall_time, LOAD_CYCLES);
    fabric_reset_release(status);
    if ((status & 32'h0004_00FF) !== (32'h0004_0006 | (case_hypothesis[0] << 4)))
      fail($sformatf("STATUS %h after the fabric reset, expected locked, commit busy, decoding and hypothesis %0d",
                     status, case_hypothesis[0]));
    write_register(REG_IRQ_ENABLE, 32'hFF);
    expect_events(8'h00, "after the fabric reset");
    boundary_time = -1.0;
    busy_until_index = next_boundary;
    host_on = 1;

    waiting_for = "codeword 1 and its packet";
    while (codewords_seen < 1 || packets_taken < 1)
      @(posedge hclk);
    check_ews_rise(codeword_end_index(0), DECODER_START_CYCLES, "decode across the fabric reset");
    check_first_word("packet after the fabric reset");
    close_run(1);
    $display("symbol %0d sent, next frame boundary at symbol %0d", feed_index, next_boundary);
    read_register(REG_STATUS, status);
    if (!status[LOCKED] || !status[EWS_FLAG] || !status[COMMIT_BUSY] || status[DECODING])
      fail($sformatf("STATUS %h at the end, expected locked, EWS_FLAG, COMMIT_BUSY and not decoding", status));
    if (busy_until_index < 0)
      fail("the reset values loaded before the next frame boundary");
    for (logic [11:0] address = REG_SYNC_WORD; address <= REG_EWS_POSITION; address += 12'h4)
      expect_register(address, reset_value(address), "register after the fabric reset");
    expect_register(REG_CODEWORD_COUNT, 32'd1, "CODEWORD_COUNT");
    expect_event_totals('{1, 1, 0, 1, 0, 0, 0, 0});
  endtask

  // bank_ends: a segment at -8 steps, then noise slots that lose the lock, then a segment at +7 steps,
  // each sent at a carrier phase at which the segment sums alone prefer the other end of the bank.
  // Symbols come at the peak rate and the host takes every word; each lock must take the model's
  // hypothesis and every codeword must decode as the model's.
  task automatic run_bank_ends();
    int flag_rises;
    watchdog_cycles = 520000;
    load_case("bank_ends", 2);
    if (case_codewords != 4 || case_hypothesis[0] != 0 || case_hypothesis[1] != 15)
      fail("bank_ends: expected four codewords and locks at hypotheses 0 and 15");
    flag_rises = 0;
    for (int c = 0; c < case_codewords; c++) begin
      if (!case_result[c][6])
        fail($sformatf("bank_ends: codeword %0d does not decode in the model", c + 1));
      if (case_ews[c] && (c == 0 || !case_ews[c - 1]))
        flag_rises++;
      expect_codeword(case_result[c], case_bch_cycles[c], case_ews[c], c + 1);
      expect_packet(c);
    end
    start_up();
    check_hypothesis = 1;
    host_on = 1;
    start_feed(0, stream_length);

    waiting_for = "every codeword and its packet";
    while (codewords_seen < case_codewords || packets_taken < case_codewords)
      @(posedge hclk);
    close_run(case_codewords);
    if (hypotheses_checked != case_locks)
      fail($sformatf("%0d of %0d locks checked", hypotheses_checked, case_locks));
    expect_register(REG_CODEWORD_COUNT, 32'(case_codewords), "CODEWORD_COUNT");
    expect_event_totals('{case_codewords, flag_rises, 0, case_locks, case_locks - 1, 0, 0, 0});
  endtask

  // run selection
  string test_name;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "lost_frame_start";
    if ($value$plusargs("seed=%d", seed)) begin
      stimulus_random ^= seed * 32'h9E37_79B9;
      host_random ^= seed * 32'h85EB_CA6B;
      if (stimulus_random == 0)
        stimulus_random = 1;
      if (host_random == 0)
        host_random = 1;
    end
    $timeformat(-9, 0, " ns", 0);
    $display("test %s, clk period %.3f ns", test_name, period_ns);
    fork
      host_loop();
    join_none
    case (test_name)
      "lost_frame_start":  run_lost_frame_start();
      "core_reset":        run_core_reset();
      "early_crossing":    run_early_crossing();
      "cut_reset":         run_cut_reset();
      "fabric_reset_load": run_fabric_reset_load();
      "bank_ends":         run_bank_ends();
      default:             fail({"unknown test ", test_name});
    endcase
    finish_run(1);
  end

endmodule
