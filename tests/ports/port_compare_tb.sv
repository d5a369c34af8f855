`timescale 1ns/1ps

module port_compare_tb;

  `BENCH_TOP u_bench ();

  // the reference design in lock step, on the bench's own inputs
  logic        reference_tmcc_valid;
  logic [31:0] reference_tmcc_data;
  logic        reference_tmcc_last;
  logic        reference_tmcc_error;
  logic        reference_ews_flag;
  logic        reference_hreadyout;
  logic        reference_hresp;
  logic [31:0] reference_hrdata;
  logic        reference_irq;
  logic [8:0]  reference_scan_out;

  reference_tmcc_top u_reference (
    .clk        (u_bench.dut.clk),
    .rst_n      (u_bench.dut.rst_n),
    .hclk       (u_bench.dut.hclk),
    .hresetn    (u_bench.dut.hresetn),
    .sym_valid  (u_bench.dut.sym_valid),
    .sym_i      (u_bench.dut.sym_i),
    .sym_q      (u_bench.dut.sym_q),
    .tmcc_valid (reference_tmcc_valid),
    .tmcc_ready (u_bench.dut.tmcc_ready),
    .tmcc_data  (reference_tmcc_data),
    .tmcc_last  (reference_tmcc_last),
    .tmcc_error (reference_tmcc_error),
    .ews_flag   (reference_ews_flag),
    .hsel       (u_bench.dut.hsel),
    .haddr      (u_bench.dut.haddr),
    .htrans     (u_bench.dut.htrans),
    .hwrite     (u_bench.dut.hwrite),
    .hsize      (u_bench.dut.hsize),
    .hburst     (u_bench.dut.hburst),
    .hprot      (u_bench.dut.hprot),
    .hwdata     (u_bench.dut.hwdata),
    .hready     (u_bench.dut.hready),
    .hreadyout  (reference_hreadyout),
    .hresp      (reference_hresp),
    .hrdata     (reference_hrdata),
    .irq        (reference_irq),
    .scan_en    (u_bench.dut.scan_en),
    .test_mode  (u_bench.dut.test_mode),
    .scan_in    (u_bench.dut.scan_in),
    .scan_out   (reference_scan_out)
  );

  logic [79:0] design_ports;
  logic [79:0] reference_ports;

  assign design_ports = {u_bench.dut.tmcc_valid, u_bench.dut.tmcc_data, u_bench.dut.tmcc_last,
                         u_bench.dut.tmcc_error, u_bench.dut.ews_flag, u_bench.dut.hreadyout,
                         u_bench.dut.hresp, u_bench.dut.hrdata, u_bench.dut.irq, u_bench.dut.scan_out};
  assign reference_ports = {reference_tmcc_valid, reference_tmcc_data, reference_tmcc_last,
                            reference_tmcc_error, reference_ews_flag, reference_hreadyout,
                            reference_hresp, reference_hrdata, reference_irq, reference_scan_out};

  // end of the comparison
  // Release 1.4 restarts the slot index at a frame boundary, so it parts from release 1.3 after a
  // commit that changes SLOT_LENGTH loads while locked. The comparison ends at the clk edge of the
  // reference's own shadow load of such a commit, which is seen in mid-cycle before that edge.
  logic        slot_length_load;
  logic        cut_pending;
  logic        cut;
  longint      cycles;
  longint      cut_cycle;
  realtime     cut_time;
  logic [15:0] old_slot_length;
  logic [15:0] new_slot_length;

  assign slot_length_load = u_reference.u_regfile.u_config.load && u_reference.locked
                            && u_reference.u_regfile.u_config.hold_slot_length
                               != u_reference.u_regfile.u_config.cfg_slot_length;

  initial begin
    cut_pending = 1'b0;
    cut = 1'b0;
    cycles = 0;
  end

  always @(posedge u_bench.dut.clk) begin
    cycles++;
    if (cut_pending && !cut) begin
      cut = 1'b1;
      cut_cycle = cycles;
      cut_time = $realtime;
    end
  end

  // sampled in mid-cycle of each clock, where every output has settled
  int samples;
  int differences;

  task automatic compare(input string clock_name);
    if (cut) begin
      return;
    end
    samples++;
    if (design_ports !== reference_ports) begin
      differences++;
      if (differences <= 10) begin
        $display("PORT DIFFERENCE at %0t (%s): design %h reference %h", $realtime, clock_name,
                 design_ports, reference_ports);
      end
    end
  endtask

  always @(negedge u_bench.dut.clk) begin
    compare("clk");
    if (slot_length_load === 1'b1 && !cut_pending) begin
      cut_pending = 1'b1;
      old_slot_length = u_reference.u_regfile.u_config.cfg_slot_length;
      new_slot_length = u_reference.u_regfile.u_config.hold_slot_length;
    end
  end

  always @(negedge u_bench.dut.hclk) begin
    compare("hclk");
  end

  final begin
    if (samples == 0) begin
      $error("PORT COMPARE FAIL: no sample taken");
    end else if (differences != 0) begin
      $error("PORT COMPARE FAIL: %0d of %0d samples differ", differences, samples);
    end else if (cut) begin
      $display("PORT COMPARE PASS up to the frame boundary at clk cycle %0d (%.3f ns): %0d samples equal, then SLOT_LENGTH %0d to %0d loaded while locked and the comparison stopped",
               cut_cycle, cut_time, samples, old_slot_length, new_slot_length);
    end else begin
      $display("PORT COMPARE PASS: %0d samples equal over the whole run", samples);
    end
  end

endmodule
