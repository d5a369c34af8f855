module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 9;
  localparam int HCLK_CHAIN = 8;
  localparam int PAYLOAD_EXTRA = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  // shift clocks of 40 ns
  // hclk lags clk by a quarter period, so that a clk flop feeding an hclk flop would shorten its chain by one
  always #20 clk = ~clk;

  initial begin
    #10;
    forever #20 hclk = ~hclk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              tmcc_valid;
  logic [31:0]       tmcc_data;
  logic              tmcc_last;
  logic              tmcc_error;
  logic              ews_flag;
  logic              hreadyout;
  logic              hresp;
  logic [31:0]       hrdata;
  logic              irq;

  // functional inputs rest, resets released, shift selected
  tmcc_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .sym_valid  (1'b0),
    .sym_i      (10'd0),
    .sym_q      (10'd0),
    .tmcc_valid (tmcc_valid),
    .tmcc_ready (1'b0),
    .tmcc_data  (tmcc_data),
    .tmcc_last  (tmcc_last),
    .tmcc_error (tmcc_error),
    .ews_flag   (ews_flag),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hburst     (3'd0),
    .hprot      (4'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  int longest;
  int flush;
  int cycles;
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  logic [31:0] lfsr [CHAINS];
  int failures;
  string clock_name;
  string marker_text;

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // lengths counted in the netlist
  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), length[c])) begin
        $fatal(1, "scan: no length given for chain %0d", c);
      end
      if (length[c] < 1) begin
        $fatal(1, "scan: chain %0d has length %0d", c, length[c]);
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
      lfsr[c] = 32'h9E37_79B9 ^ (32'h0101_0101 * (c + 1));
    end

    // zeros past the longest chain, a lone one as the marker, then a payload that fills every chain
    flush = 2 * longest + 16;
    cycles = flush + 1 + longest + PAYLOAD_EXTRA;

    // drive and sample on the falling edge, so scan_out seen before rising edge t is scan_in of edge t - length
    for (int t = 0; t < cycles; t++) begin
      logic [CHAINS-1:0] bits;
      for (int c = 0; c < CHAINS; c++) begin
        if (t < flush) begin
          bits[c] = 1'b0;
        end else if (t == flush) begin
          bits[c] = 1'b1;
        end else begin
          lfsr[c] = lfsr_step(lfsr[c]);
          bits[c] = lfsr[c][0];
        end
      end
      @(negedge clk);
      seen.push_back(scan_out);
      sent.push_back(bits);
      scan_in = bits;
    end

    // one line a chain
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int marker;
      int mismatches;
      int first_mismatch;
      marker = -1;
      for (int t = flush; t < cycles; t++) begin
        if (seen[t][c] === 1'b1) begin
          marker = t - flush;
          break;
        end
      end
      clock_name = c == HCLK_CHAIN ? "hclk" : "clk";
      marker_text = marker < 0 ? "marker never seen" : $sformatf("marker after %0d cycles", marker);
      mismatches = 0;
      first_mismatch = -1;
      for (int t = length[c]; t < cycles; t++) begin
        if (seen[t][c] !== sent[t - length[c]][c]) begin
          if (mismatches == 0) begin
            first_mismatch = t;
          end
          mismatches++;
        end
      end
      if (marker == length[c] && mismatches == 0) begin
        $display("chain %0d (%s): %0d flops, %s, %0d bits compared, pass",
                 c, clock_name, length[c], marker_text, cycles - length[c]);
      end else begin
        failures++;
        $display("chain %0d (%s): %0d flops, %s, %0d of %0d bits differ from cycle %0d, FAIL",
                 c, clock_name, length[c], marker_text, mismatches, cycles - length[c], first_mismatch);
      end
    end

    if (failures != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
