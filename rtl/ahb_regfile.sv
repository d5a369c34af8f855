module ahb_regfile (
  // fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,
  // core side
  input  logic        clk,
  input  logic        rst_n,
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
  input  logic        load_allowed,
  output logic        load_done,
  input  logic        locked,
  input  logic [3:0]  hypothesis,
  input  logic [9:0]  buffer_level,
  input  logic        decoding,
  input  logic        ews_flag,
  input  logic        packet_open,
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
  input  logic        scan_en,
  input  logic        test_mode
);

  localparam logic [9:0] ID = 10'h000;
  localparam logic [31:0] ID_VALUE = 32'h544D4301;

  logic        transfer;
  logic [3:0]  lanes;
  logic        read;
  logic        write;
  logic [9:0]  address;
  logic [3:0]  write_lanes;
  logic [31:0] config_read;
  logic [31:0] status_read;
  logic        commit_busy;
  logic        fabric_reset_n;
  logic        core_up;
  logic        fabric_up;
  logic        core_live;
  logic        fabric_live;

  // no wait states and no errors
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // address phase
  assign transfer = hsel && hready && htrans[1];

  always_comb begin
    case (hsize)
      3'd0: lanes = 4'b0001 << haddr[1:0];
      3'd1: lanes = haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      read <= 1'b0;
      write <= 1'b0;
      address <= '0;
      write_lanes <= '0;
    end else begin
      if (hready) begin
        read <= transfer && !hwrite;
        write <= transfer && hwrite;
      end
      if (transfer) begin
        address <= haddr[11:2];
        write_lanes <= lanes;
      end
    end
  end

  // data phase
  // hrdata is held at 0 outside the data phase of a read
  assign hrdata = read ? ((address == ID ? ID_VALUE : 32'd0) | config_read | status_read) : 32'd0;

  ahb_reset_crossing u_reset_crossing (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .fabric_reset_n (fabric_reset_n),
    .core_up        (core_up),
    .fabric_up      (fabric_up),
    .core_live      (core_live),
    .fabric_live    (fabric_live)
  );

  config_crossing u_config (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .core_up            (core_up),
    .fabric_up          (fabric_up),
    .write              (write),
    .address            (address),
    .lanes              (write_lanes),
    .write_data         (hwdata),
    .read_data          (config_read),
    .commit_busy        (commit_busy),
    .clk                (clk),
    .rst_n              (rst_n),
    .fabric_reset_n     (fabric_reset_n),
    .core_live          (core_live),
    .fabric_live        (fabric_live),
    .load_allowed       (load_allowed),
    .load_done          (load_done),
    .cfg_sync_word      (cfg_sync_word),
    .cfg_slot_length    (cfg_slot_length),
    .cfg_slot_count     (cfg_slot_count),
    .cfg_pilot_offset   (cfg_pilot_offset),
    .cfg_pilot_length   (cfg_pilot_length),
    .cfg_tmcc_offset    (cfg_tmcc_offset),
    .cfg_tmcc_length    (cfg_tmcc_length),
    .cfg_threshold      (cfg_threshold),
    .cfg_llr_scale      (cfg_llr_scale),
    .cfg_max_iterations (cfg_max_iterations),
    .cfg_ews_position   (cfg_ews_position),
    .scan_en            (scan_en)
  );

  status_crossing u_status (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .core_up            (core_up),
    .fabric_up          (fabric_up),
    .write              (write),
    .address            (address),
    .lanes              (write_lanes),
    .write_data         (hwdata[7:0]),
    .commit_busy        (commit_busy),
    .read_data          (status_read),
    .irq                (irq),
    .clk                (clk),
    .rst_n              (rst_n),
    .fabric_reset_n     (fabric_reset_n),
    .core_live          (core_live),
    .fabric_live        (fabric_live),
    .packet_open        (packet_open),
    .locked             (locked),
    .hypothesis         (hypothesis),
    .buffer_level       (buffer_level),
    .decoding           (decoding),
    .ews_flag           (ews_flag),
    .iterations         (iterations),
    .converged          (converged),
    .bch_success        (bch_success),
    .bch_errors         (bch_errors),
    .ews_bit            (ews_bit),
    .decode_cycles      (decode_cycles),
    .stall_cycles       (stall_cycles),
    .bch_cycles         (bch_cycles),
    .codeword_done      (codeword_done),
    .ews_rise           (ews_rise),
    .bch_fail           (bch_fail),
    .lock_acquired      (lock_acquired),
    .lock_lost          (lock_lost),
    .buffer_overflow    (buffer_overflow),
    .stream_overrun     (stream_overrun),
    .scan_en            (scan_en)
  );

endmodule
