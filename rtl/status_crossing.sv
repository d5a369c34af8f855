module status_crossing (
  // fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_up,
  input  logic        fabric_up,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [3:0]  lanes,
  input  logic [7:0]  write_data,
  input  logic        commit_busy,
  output logic [31:0] read_data,
  output logic        irq,
  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_reset_n,
  input  logic        core_live,
  input  logic        fabric_live,
  input  logic        packet_open,
  input  logic        locked,
  input  logic [3:0]  hypothesis,
  input  logic [9:0]  buffer_level,
  input  logic        decoding,
  input  logic        ews_flag,
  input  logic [4:0]  iterations,
  input  logic        converged,
  input  logic        bch_success,
  input  logic [3:0]  bch_errors,
  input  logic        ews_bit,
  input  logic [19:0] decode_cycles,
  input  logic [19:0] stall_cycles,
  input  logic [15:0] bch_cycles,
  input  logic        codeword_done,
  input  logic        ews_rise,
  input  logic        bch_fail,
  input  logic        lock_acquired,
  input  logic        lock_lost,
  input  logic        buffer_overflow,
  input  logic        stream_overrun,
  // test
  input  logic        scan_en
);

  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] IRQ_STATUS = 10'h003;
  localparam logic [9:0] IRQ_ENABLE = 10'h004;
  localparam logic [9:0] DECODE_RESULT = 10'h014;
  localparam logic [9:0] DECODE_CYCLES = 10'h015;
  localparam logic [9:0] STALL_CYCLES = 10'h016;
  localparam logic [9:0] BCH_CYCLES = 10'h017;
  localparam logic [9:0] CODEWORD_COUNT = 10'h018;

  logic [6:0]  events;
  logic [6:0]  events_pending;
  logic        launch;
  logic        snapshot_request;
  logic        acknowledge_seen;
  logic [6:0]  snapshot_events;
  logic [16:0] snapshot_status;
  logic [15:0] snapshot_count;
  logic [15:0] codeword_count;
  logic [12:0] result;
  logic [19:0] result_decode_cycles;
  logic [19:0] result_stall_cycles;
  logic [15:0] result_bch_cycles;
  logic        open_at_reset;
  logic        abort_toggle;
  logic        snapshot_clk;
  logic        snapshot_count_clk;
  logic        codeword_clk;

  logic        request_seen;
  logic        snapshot_acknowledge;
  logic        arrive;
  logic        take;
  logic        core_in_reset;
  logic        status_clk;
  logic [16:0] status;
  logic        copy_clk;
  logic [12:0] decode_result;
  logic [19:0] decode_cycles_copy;
  logic [19:0] stall_cycles_copy;
  logic [15:0] bch_cycles_copy;
  logic [15:0] codeword_count_copy;
  logic        abort_seen;
  logic        abort_last;
  logic        abort;
  logic [7:0]  irq_set;
  logic [7:0]  irq_clear;
  logic [7:0]  irq_status;
  logic [7:0]  irq_enable;

  assign events = {stream_overrun, buffer_overflow, lock_lost, lock_acquired, bch_fail, ews_rise, codeword_done};

  // snapshot launch
  // the request toggle and the snapshot belong to the fabric reset, and a core reset leaves
  // a snapshot in flight alone, so the fabric side never sees a toggle that no launch made
  assign launch = core_live && fabric_live && (snapshot_request == acknowledge_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_pending <= '0;
    end else if (!fabric_live) begin
      events_pending <= '0;
    end else if (launch) begin
      events_pending <= events;
    end else begin
      events_pending <= events_pending | events;
    end
  end

  always_ff @(posedge clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      snapshot_request <= 1'b0;
    end else if (!fabric_live) begin
      snapshot_request <= 1'b0;
    end else if (launch) begin
      snapshot_request <= !snapshot_request;
    end
  end

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      snapshot_events <= '0;
      snapshot_status <= '0;
    end else begin
      snapshot_events <= events_pending;
      snapshot_status <= {decoding, buffer_level, hypothesis, ews_flag, locked};
    end
  end

  clock_gate u_snapshot_count_gate (
    .clk         (clk),
    .enable      (launch && events_pending[0]),
    .test_enable (scan_en),
    .gated_clk   (snapshot_count_clk)
  );

  always_ff @(posedge snapshot_count_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      snapshot_count <= '0;
    end else begin
      snapshot_count <= codeword_count;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (fabric_reset_n),
    .data_in  (snapshot_acknowledge),
    .data_out (acknowledge_seen)
  );

  // decode results
  // loaded at codeword_done and copied by the fabric side after the next snapshot, which
  // holds because codewords are tens of thousands of cycles apart
  clock_gate u_codeword_gate (
    .clk         (clk),
    .enable      (codeword_done),
    .test_enable (scan_en),
    .gated_clk   (codeword_clk)
  );

  always_ff @(posedge codeword_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      result <= '0;
      result_decode_cycles <= '0;
      result_stall_cycles <= '0;
      result_bch_cycles <= '0;
    end else begin
      result <= {ews_bit, bch_errors, 1'b0, bch_success, converged, iterations};
      result_decode_cycles <= decode_cycles;
      result_stall_cycles <= stall_cycles;
      result_bch_cycles <= bch_cycles;
    end
  end

  always_ff @(posedge codeword_clk or negedge rst_n) begin
    if (!rst_n) begin
      codeword_count <= '0;
    end else begin
      codeword_count <= codeword_count + 16'd1;
    end
  end

  // stream abort
  // these flops outlive the core reset: the packet state is taken at the edge where the core
  // reset asserts, and a packet open then flips the toggle in the next cycle
  always_ff @(posedge clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      open_at_reset <= 1'b0;
      abort_toggle <= 1'b0;
    end else if (rst_n) begin
      open_at_reset <= packet_open;
    end else if (open_at_reset) begin
      open_at_reset <= 1'b0;
      abort_toggle <= !abort_toggle;
    end
  end

  // snapshot arrival
  // a snapshot that arrives while the core is down was launched before its reset and is
  // acknowledged to keep the toggles paired, but its contents are dropped
  sync_2ff u_request_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (snapshot_request),
    .data_out (request_seen)
  );

  assign arrive = fabric_up && (request_seen != snapshot_acknowledge);
  assign take = arrive && core_up;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_acknowledge <= 1'b0;
    end else if (arrive) begin
      snapshot_acknowledge <= request_seen;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_in_reset <= 1'b1;
    end else if (!core_up) begin
      core_in_reset <= 1'b1;
    end else if (take) begin
      core_in_reset <= 1'b0;
    end
  end

  clock_gate u_status_gate (
    .clk         (hclk),
    .enable      (take || !core_up),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge hresetn) begin
    if (!hresetn) begin
      status <= '0;
    end else begin
      status <= core_up ? snapshot_status : 17'd0;
    end
  end

  clock_gate u_copy_gate (
    .clk         (hclk),
    .enable      (take && snapshot_events[0]),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge hresetn) begin
    if (!hresetn) begin
      decode_result <= '0;
      decode_cycles_copy <= '0;
      stall_cycles_copy <= '0;
      bch_cycles_copy <= '0;
      codeword_count_copy <= '0;
    end else begin
      decode_result <= result;
      decode_cycles_copy <= result_decode_cycles;
      stall_cycles_copy <= result_stall_cycles;
      bch_cycles_copy <= result_bch_cycles;
      codeword_count_copy <= snapshot_count;
    end
  end

  sync_2ff u_abort_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (abort_toggle),
    .data_out (abort_seen)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      abort_last <= 1'b0;
    end else begin
      abort_last <= abort_seen;
    end
  end

  assign abort = fabric_up && (abort_seen != abort_last);

  // interrupt status, an event wins over a clear in the same cycle
  assign irq_set = {abort, take ? snapshot_events : 7'd0};
  assign irq_clear = (write && address == IRQ_STATUS && lanes[0]) ? write_data : 8'd0;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write && address == IRQ_ENABLE && lanes[0]) begin
        irq_enable <= write_data;
      end
    end
  end

  assign irq = |(irq_status & irq_enable);

  always_comb begin
    case (address)
      STATUS: read_data = {13'd0, status, commit_busy, core_in_reset};
      IRQ_STATUS: read_data = {24'd0, irq_status};
      IRQ_ENABLE: read_data = {24'd0, irq_enable};
      DECODE_RESULT: read_data = {19'd0, decode_result};
      DECODE_CYCLES: read_data = {12'd0, decode_cycles_copy};
      STALL_CYCLES: read_data = {12'd0, stall_cycles_copy};
      BCH_CYCLES: read_data = {16'd0, bch_cycles_copy};
      CODEWORD_COUNT: read_data = {16'd0, codeword_count_copy};
      default: read_data = '0;
    endcase
  end

endmodule
