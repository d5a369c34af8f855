module scan_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 9;
  localparam int MACROS = 8;
  localparam int LOAD_EXTRA = 16;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  // shift clocks of 40 ns, hclk a quarter period behind clk as in the scan shift bench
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

  // macro pins seen in the netlist
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  string macro_name [MACROS] = '{"u_ldpc.u_post0", "u_ldpc.u_post1", "u_ldpc.u_post2", "u_ldpc.u_check0",
                                 "u_ldpc.u_check1", "u_ldpc.u_check2", "u_ldpc.u_check3", "u_symbol_buffer.u_fifo_mem"};

  assign macro_enable[0] = dut.\u_ldpc.u_post0.u_macro .A_MEN;
  assign macro_enable[1] = dut.\u_ldpc.u_post1.u_macro .A_MEN;
  assign macro_enable[2] = dut.\u_ldpc.u_post2.u_macro .A_MEN;
  assign macro_enable[3] = dut.\u_ldpc.u_check0.u_macro .A_MEN;
  assign macro_enable[4] = dut.\u_ldpc.u_check1.u_macro .A_MEN;
  assign macro_enable[5] = dut.\u_ldpc.u_check2.u_macro .A_MEN;
  assign macro_enable[6] = dut.\u_ldpc.u_check3.u_macro .A_MEN;
  assign macro_enable[7] = dut.\u_symbol_buffer.u_fifo_mem.u_macro .A_MEN;

  assign macro_write[0] = dut.\u_ldpc.u_post0.u_macro .A_WEN;
  assign macro_write[1] = dut.\u_ldpc.u_post1.u_macro .A_WEN;
  assign macro_write[2] = dut.\u_ldpc.u_post2.u_macro .A_WEN;
  assign macro_write[3] = dut.\u_ldpc.u_check0.u_macro .A_WEN;
  assign macro_write[4] = dut.\u_ldpc.u_check1.u_macro .A_WEN;
  assign macro_write[5] = dut.\u_ldpc.u_check2.u_macro .A_WEN;
  assign macro_write[6] = dut.\u_ldpc.u_check3.u_macro .A_WEN;
  assign macro_write[7] = dut.\u_symbol_buffer.u_fifo_mem.u_macro .A_WEN;

  // macro contents at random, as after power-up, so that reads in shift return data and not X
  initial begin
    for (int a = 0; a < 2048; a++) begin
      dut.\u_ldpc.u_post0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom, $urandom};
      dut.\u_ldpc.u_post1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom, $urandom};
      dut.\u_ldpc.u_post2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom, $urandom};
      dut.\u_ldpc.u_check0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom, $urandom};
      dut.\u_ldpc.u_check1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom, $urandom};
      dut.\u_ldpc.u_check2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom, $urandom};
      dut.\u_ldpc.u_check3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom, $urandom};
    end
    for (int a = 0; a < 512; a++) begin
      dut.\u_symbol_buffer.u_fifo_mem.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom, $urandom};
    end
  end

  int length [CHAINS];
  int longest;
  int load_cycles;
  int window_cycles;
  string vcd_file;
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  logic [31:0] lfsr [CHAINS];
  int input_toggles;
  int mismatches;
  int enabled [MACROS];
  int written [MACROS];
  int unknown [MACROS];
  bit counting = 1'b0;

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // macro accesses by the edge that follows, sampled half a cycle ahead of it
  always @(negedge clk) begin
    if (counting) begin
      for (int m = 0; m < MACROS; m++) begin
        if ($isunknown({macro_enable[m], macro_write[m]})) begin
          unknown[m]++;
        end else if (macro_enable[m]) begin
          enabled[m]++;
          if (macro_write[m]) begin
            written[m]++;
          end
        end
      end
    end
  end

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), length[c])) begin
        $fatal(1, "scan power: no length given for chain %0d", c);
      end
      if (length[c] < 1) begin
        $fatal(1, "scan power: chain %0d has length %0d", c, length[c]);
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
      lfsr[c] = 32'hC2B2_AE35 ^ (32'h0101_0101 * (c + 1));
    end
    if (!$value$plusargs("window=%d", window_cycles) || window_cycles < 1) begin
      $fatal(1, "scan power: no window length given (+window=CYCLES)");
    end
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $fatal(1, "scan power: no activity file given (+vcd=FILE)");
    end

    // every chain is filled with pseudo-random data before the window opens
    load_cycles = longest + LOAD_EXTRA;
    for (int t = 0; t < load_cycles + window_cycles; t++) begin
      logic [CHAINS-1:0] bits;
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = lfsr_step(lfsr[c]);
        bits[c] = lfsr[c][0];
      end
      @(negedge clk);
      if (t == load_cycles) begin
        $dumpfile(vcd_file);
        $dumpvars(0, dut);
        counting = 1'b1;
      end
      if (t > load_cycles) begin
        input_toggles += $countones(bits ^ scan_in);
      end
      seen.push_back(scan_out);
      sent.push_back(bits);
      scan_in = bits;
    end

    // the window ends on the falling edge of clk that closes its last cycle
    @(negedge clk);
    counting = 1'b0;
    $dumpflush;

    // the chains must have shifted through the whole window
    mismatches = 0;
    for (int t = load_cycles; t < load_cycles + window_cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (seen[t][c] !== sent[t - length[c]][c]) begin
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      $fatal(1, "SCAN POWER FAIL: %0d scan output bits of the window differ from their inputs", mismatches);
    end

    $display("window: %0d shift cycles of 40 ns from %0.1f ns to %0.1f ns, after %0d load cycles",
             window_cycles, (load_cycles + 1) * 40.0, (load_cycles + window_cycles + 1) * 40.0, load_cycles);
    $display("scan_in toggle rate: %0.3f (%0d toggles over %0d chains and %0d cycles)",
             real'(input_toggles) / (CHAINS * (window_cycles - 1)), input_toggles, CHAINS, window_cycles - 1);
    for (int m = 0; m < MACROS; m++) begin
      $display("macro %s: enabled on %0d of %0d edges, %0d of them writes, %0d edges unknown",
               macro_name[m], enabled[m], window_cycles, written[m], unknown[m]);
    end
    $display("SCAN POWER WORKLOAD PASS: %0d chains shifted %0d cycles, activity in %s", CHAINS, window_cycles, vcd_file);
    $finish;
  end

endmodule
