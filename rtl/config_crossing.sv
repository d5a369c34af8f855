module config_crossing (
  // fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_up,
  input  logic        fabric_up,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [3:0]  lanes,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic        commit_busy,
  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_reset_n,
  input  logic        core_live,
  input  logic        fabric_live,
  input  logic        load_allowed,
  output logic        load_done,
  output logic [31:0] cfg_sync_word,
  output logic [15:0] cfg_slot_length,
  output logic [7:0]  cfg_slot_count,
  output logic [15:0] cfg_pilot_offset,
  output logic [15:0] cfg_pilot_length,
  output logic [15:0] cfg_tmcc_offset,
  output logic [15:0] cfg_tmcc_length,
  output logic [15:0] cfg_threshold,
  output logic [7:0]  cfg_llr_scale,
  output logic [4:0]  cfg_max_iterations,
  output logic [13:0] cfg_ews_position,
  // test
  input  logic        scan_en
);

  localparam logic [9:0] COMMIT = 10'h001;
  localparam logic [9:0] SYNC_WORD = 10'h008;
  localparam logic [9:0] SLOT_LENGTH = 10'h009;
  localparam logic [9:0] SLOT_COUNT = 10'h00A;
  localparam logic [9:0] PILOT_FIELD = 10'h00B;
  localparam logic [9:0] TMCC_FIELD = 10'h00C;
  localparam logic [9:0] THRESHOLD = 10'h00D;
  localparam logic [9:0] LLR_SCALE = 10'h00E;
  localparam logic [9:0] MAX_ITERATIONS = 10'h00F;
  localparam logic [9:0] EWS_POSITION = 10'h010;

  localparam logic [31:0] SYNC_WORD_RESET = 32'h072D957B;
  localparam logic [15:0] SLOT_LENGTH_RESET = 16'd9276;
  localparam logic [7:0] SLOT_COUNT_RESET = 8'd120;
  localparam logic [31:0] PILOT_FIELD_RESET = 32'h00200020;
  localparam logic [31:0] TMCC_FIELD_RESET = 32'h01220040;
  localparam logic [15:0] THRESHOLD_RESET = 16'd6144;
  localparam logic [7:0] LLR_SCALE_RESET = 8'd12;
  localparam logic [4:0] MAX_ITERATIONS_RESET = 5'd20;
  localparam logic [13:0] EWS_POSITION_RESET = 14'd26;

  logic [31:0] sync_word;
  logic [15:0] slot_length;
  logic [7:0]  slot_count;
  logic [31:0] pilot_field;
  logic [31:0] tmcc_field;
  logic [15:0] threshold;
  logic [7:0]  llr_scale;
  logic [4:0]  max_iterations;
  logic [13:0] ews_position;

  logic [31:0] hold_sync_word;
  logic [15:0] hold_slot_length;
  logic [7:0]  hold_slot_count;
  logic [31:0] hold_pilot_field;
  logic [31:0] hold_tmcc_field;
  logic [15:0] hold_threshold;
  logic [7:0]  hold_llr_scale;
  logic [4:0]  hold_max_iterations;
  logic [13:0] hold_ews_position;
  logic [162:0] hold_set;

  logic        commit;
  logic        reset_due;
  logic        reset_copy;
  logic        hold_clk;
  logic        load_request;
  logic        load_acknowledge;
  logic        load_wanted;
  logic        commit_waiting;
  logic        outstanding;
  logic        issue;
  logic        request_seen;
  logic        acknowledge;
  logic        load;
  logic        shadow_clk;

  // configuration registers
  config_register #(.WIDTH(32), .RESET_VALUE(SYNC_WORD_RESET)) u_sync_word (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .select     (write && address == SYNC_WORD),
    .lanes      (lanes),
    .write_data (write_data),
    .value      (sync_word)
  );

  config_register #(.WIDTH(16), .RESET_VALUE(SLOT_LENGTH_RESET)) u_slot_length (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .select     (write && address == SLOT_LENGTH),
    .lanes      (lanes),
    .write_data (write_data[15:0]),
    .value      (slot_length)
  );

  config_register #(.WIDTH(8), .RESET_VALUE(SLOT_COUNT_RESET)) u_slot_count (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .select     (write && address == SLOT_COUNT),
    .lanes      (lanes),
    .write_data (write_data[7:0]),
    .value      (slot_count)
  );

  config_register #(.WIDTH(32), .RESET_VALUE(PILOT_FIELD_RESET)) u_pilot_field (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .select     (write && address == PILOT_FIELD),
    .lanes      (lanes),
    .write_data (write_data),
    .value      (pilot_field)
  );

  config_register #(.WIDTH(32), .RESET_VALUE(TMCC_FIELD_RESET)) u_tmcc_field (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .select     (write && address == TMCC_FIELD),
    .lanes      (lanes),
    .write_data (write_data),
    .value      (tmcc_field)
  );

  config_register #(.WIDTH(16), .RESET_VALUE(THRESHOLD_RESET)) u_threshold (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .select     (write && address == THRESHOLD),
    .lanes      (lanes),
    .write_data (write_data[15:0]),
    .value      (threshold)
  );

  config_register #(.WIDTH(8), .RESET_VALUE(LLR_SCALE_RESET)) u_llr_scale (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .select     (write && address == LLR_SCALE),
    .lanes      (lanes),
    .write_data (write_data[7:0]),
    .value      (llr_scale)
  );

  config_register #(.WIDTH(5), .RESET_VALUE(MAX_ITERATIONS_RESET)) u_max_iterations (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .select     (write && address == MAX_ITERATIONS),
    .lanes      (lanes),
    .write_data (write_data[4:0]),
    .value      (max_iterations)
  );

  config_register #(.WIDTH(14), .RESET_VALUE(EWS_POSITION_RESET)) u_ews_position (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .select     (write && address == EWS_POSITION),
    .lanes      (lanes),
    .write_data (write_data[13:0]),
    .value      (ews_position)
  );

  always_comb begin
    case (address)
      SYNC_WORD: read_data = sync_word;
      SLOT_LENGTH: read_data = {16'd0, slot_length};
      SLOT_COUNT: read_data = {24'd0, slot_count};
      PILOT_FIELD: read_data = pilot_field;
      TMCC_FIELD: read_data = tmcc_field;
      THRESHOLD: read_data = {16'd0, threshold};
      LLR_SCALE: read_data = {24'd0, llr_scale};
      MAX_ITERATIONS: read_data = {27'd0, max_iterations};
      EWS_POSITION: read_data = {18'd0, ews_position};
      default: read_data = '0;
    endcase
  end

  // commit and load request
  // the holding set changes only while no request is outstanding, and the automatic load
  // after a reset reads as busy from the reset on
  assign outstanding = fabric_up && (load_request != load_acknowledge);
  assign commit_busy = commit_waiting || load_wanted || outstanding;
  assign commit = write && address == COMMIT && lanes[0] && write_data[0] && !commit_busy;
  // after a fabric reset the holding set takes the reset values once fabric_up reports that the
  // core end has seen the reset, and the automatic load is issued in a later cycle
  assign reset_copy = reset_due && fabric_up && !outstanding;
  assign issue = core_up && fabric_up && !outstanding && !reset_due && (load_wanted || commit_waiting);

  clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (commit || reset_copy),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // the holding set has no reset: the fabric reset reaches the core end two clk cycles late,
  // and a load in between takes the set unchanged
  always_ff @(posedge hold_clk) begin
    hold_sync_word <= reset_due ? SYNC_WORD_RESET : sync_word;
    hold_slot_length <= reset_due ? SLOT_LENGTH_RESET : slot_length;
    hold_slot_count <= reset_due ? SLOT_COUNT_RESET : slot_count;
    hold_pilot_field <= reset_due ? PILOT_FIELD_RESET : pilot_field;
    hold_tmcc_field <= reset_due ? TMCC_FIELD_RESET : tmcc_field;
    hold_threshold <= reset_due ? THRESHOLD_RESET : threshold;
    hold_llr_scale <= reset_due ? LLR_SCALE_RESET : llr_scale;
    hold_max_iterations <= reset_due ? MAX_ITERATIONS_RESET : max_iterations;
    hold_ews_position <= reset_due ? EWS_POSITION_RESET : ews_position;
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reset_due <= 1'b1;
      load_request <= 1'b0;
      load_wanted <= 1'b1;
      commit_waiting <= 1'b0;
    end else begin
      if (reset_copy) begin
        reset_due <= 1'b0;
      end
      if (issue) begin
        load_request <= !load_request;
      end
      load_wanted <= (load_wanted || !core_up) && !issue;
      commit_waiting <= (commit_waiting || commit) && !issue;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (acknowledge),
    .data_out (load_acknowledge)
  );

  // core end, cleared by the fabric reset only
  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (fabric_reset_n),
    .data_in  (load_request),
    .data_out (request_seen)
  );

  assign load = core_live && fabric_live && load_allowed && (request_seen != acknowledge);

  always_ff @(posedge clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      acknowledge <= 1'b0;
    end else if (!fabric_live) begin
      acknowledge <= 1'b0;
    end else if (load) begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_done <= 1'b0;
    end else begin
      load_done <= load;
    end
  end

  // the core takes the holding set only while it is unchanged since the last clk edge
  assign hold_set = {hold_sync_word, hold_slot_length, hold_slot_count, hold_pilot_field, hold_tmcc_field,
                     hold_threshold, hold_llr_scale, hold_max_iterations, hold_ews_position};

  a_hold_stable: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load |-> hold_set == $past(hold_set));

  // shadows
  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sync_word <= SYNC_WORD_RESET;
      cfg_slot_length <= SLOT_LENGTH_RESET;
      cfg_slot_count <= SLOT_COUNT_RESET;
      cfg_pilot_offset <= PILOT_FIELD_RESET[15:0];
      cfg_pilot_length <= PILOT_FIELD_RESET[31:16];
      cfg_tmcc_offset <= TMCC_FIELD_RESET[15:0];
      cfg_tmcc_length <= TMCC_FIELD_RESET[31:16];
      cfg_threshold <= THRESHOLD_RESET;
      cfg_llr_scale <= LLR_SCALE_RESET;
      cfg_max_iterations <= MAX_ITERATIONS_RESET;
      cfg_ews_position <= EWS_POSITION_RESET;
    end else begin
      cfg_sync_word <= hold_sync_word;
      cfg_slot_length <= hold_slot_length;
      cfg_slot_count <= hold_slot_count;
      cfg_pilot_offset <= hold_pilot_field[15:0];
      cfg_pilot_length <= hold_pilot_field[31:16];
      cfg_tmcc_offset <= hold_tmcc_field[15:0];
      cfg_tmcc_length <= hold_tmcc_field[31:16];
      cfg_threshold <= hold_threshold;
      cfg_llr_scale <= hold_llr_scale;
      cfg_max_iterations <= hold_max_iterations;
      cfg_ews_position <= hold_ews_position;
    end
  end

endmodule
