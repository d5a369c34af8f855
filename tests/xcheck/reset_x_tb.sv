module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int SYMBOL_CYCLES = 400;

  // register map after ID
  localparam logic [11:0] REGISTERS[18] = '{
    12'h004, 12'h008, 12'h00C, 12'h010,
    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040,
    12'h050, 12'h054, 12'h058, 12'h05C, 12'h060
  };

  // functional clocks, hclk on a phase of its own
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #5.5555 clk = ~clk;

  initial begin
    #3.1;
    forever #10 hclk = ~hclk;
  end

  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        sym_valid = 1'b0;
  logic [9:0]  sym_i = '0;
  logic [9:0]  sym_q = '0;
  logic        tmcc_ready = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;

  logic        tmcc_valid;
  logic [31:0] tmcc_data;
  logic        tmcc_last;
  logic        tmcc_error;
  logic        ews_flag;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [8:0]  scan_out;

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
    .hsize      (3'b010),
    .hburst     (3'b000),
    .hprot      (4'b0011),
    .hwdata     (hwdata),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // outputs are judged once both resets have acted
  bit checking = 1'b0;
  int core_samples = 0;
  int fabric_samples = 0;
  int unknown = 0;
  int read_count = 0;
  logic [31:0] read_data;
  logic [31:0] identity;

  task automatic judge(input string name, input logic [31:0] value, input int width);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        if (width == 1) begin
          $display("unknown at %t: %s is %b", $realtime, name, value[0]);
        end else begin
          $display("unknown at %t: %s is %h", $realtime, name, value);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      judge("tmcc_valid", 32'(tmcc_valid), 1);
      judge("tmcc_last", 32'(tmcc_last), 1);
      judge("tmcc_error", 32'(tmcc_error), 1);
      judge("tmcc_data", tmcc_data, 32);
      judge("ews_flag", 32'(ews_flag), 1);
    end
  end

  // hrdata counts in every cycle, as it is held at 0 outside a read's data phase
  always @(negedge hclk) begin
    if (checking) begin
      fabric_samples++;
      judge("hreadyout", 32'(hreadyout), 1);
      judge("hresp", 32'(hresp), 1);
      judge("irq", 32'(irq), 1);
      judge("hrdata", hrdata, 32);
    end
  end

  // address phase, then the middle of the data phase
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
  endtask

  task automatic ahb_read(input logic [11:0] address);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    read_data = hrdata;
    read_count++;
    judge($sformatf("hrdata of a read at 0x%03h", address), hrdata, 32);
  endtask

  // symbols with sym_valid in every other cycle
  task automatic send_symbols(input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      sym_valid = n[0];
      sym_i = 10'($urandom_range(0, 1023));
      sym_q = 10'($urandom_range(0, 1023));
    end
    @(negedge clk);
    sym_valid = 1'b0;
  endtask

  initial begin
    // the design's own assertions wait for the reset too, since they see an unknown reset before it
    $assertoff(0, dut);
    $timeformat(-9, 1, " ns", 10);

    // both resets asserted with an edge, judged once the core's synchroniser has passed them
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge clk);
    repeat (2) @(posedge hclk);
    checking = 1'b1;
    $asserton(0, dut);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // register traffic and symbols side by side
    // every register is read once before the first write, because a write would hide a missing reset
    fork
      begin
        ahb_read(12'h000);
        identity = read_data;
        foreach (REGISTERS[n]) begin
          ahb_read(REGISTERS[n]);
        end
        ahb_write(12'h010, 32'h0000_00FF);
        ahb_read(12'h00C);
        ahb_read(12'h020);
        ahb_write(12'h004, 32'h0000_0001);
        ahb_read(12'h050);
        ahb_read(12'h060);
        ahb_read(12'h0FC);
        ahb_read(12'h008);
      end
      send_symbols(SYMBOL_CYCLES);
    join
    repeat (20) @(posedge hclk);
    ahb_read(12'h008);
    ahb_read(12'h00C);
    repeat (4) @(posedge hclk);

    // a read that returns the identification shows that the slave answers at all
    if (identity !== 32'h544D_4301) begin
      $fatal(1, "XCHECK FAIL: ID read 0x%08h", identity);
    end
    if (unknown != 0) begin
      $fatal(1, "XCHECK FAIL: %0d unknown values in %0d clk and %0d hclk samples", unknown, core_samples,
             fabric_samples);
    end
    $display("XCHECK PASS: %0d clk and %0d hclk samples, %0d reads, no X or Z", core_samples, fabric_samples,
             read_count);
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
