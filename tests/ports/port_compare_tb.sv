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

  // port groups as bit ranges of the port vectors, from the top
  localparam int GROUPS = 6;
  localparam string GROUP_NAME [GROUPS] = '{"tmcc_stream", "ews_flag", "hreadyout_hresp", "hrdata", "irq",
                                            "scan_out"};
  localparam int GROUP_HIGH [GROUPS] = '{79, 44, 43, 41, 9, 8};
  localparam int GROUP_LOW [GROUPS] = '{45, 44, 42, 10, 9, 0};

  // sampled in mid-cycle of each clock, where every output has settled
  int samples;
  int differences;
  int group_differences [GROUPS];
  realtime group_first [GROUPS];

  task automatic compare(input string clock_name);
    samples++;
    if (design_ports !== reference_ports) begin
      differences++;
      if (differences <= 10) begin
        $display("PORT DIFFERENCE at %0t (%s): design %h reference %h", $realtime, clock_name,
                 design_ports, reference_ports);
      end
      for (int g = 0; g < GROUPS; g++) begin
        logic [79:0] mask;
        mask = ((80'b1 << (GROUP_HIGH[g] - GROUP_LOW[g] + 1)) - 80'b1) << GROUP_LOW[g];
        if (((design_ports ^ reference_ports) & mask) !== 80'b0) begin
          if (group_differences[g] == 0)
            group_first[g] = $realtime;
          group_differences[g]++;
        end
      end
    end
  endtask

  always @(negedge u_bench.dut.clk) begin
    compare("clk");
  end

  always @(negedge u_bench.dut.hclk) begin
    compare("hclk");
  end

  final begin
    for (int g = 0; g < GROUPS; g++)
      if (group_differences[g] != 0)
        $display("PORT GROUP %s differs from %0t, in %0d samples", GROUP_NAME[g], group_first[g],
                 group_differences[g]);
    if (samples == 0) begin
      $error("PORT COMPARE FAIL: no sample taken");
    end else if (differences != 0) begin
      $error("PORT COMPARE FAIL: %0d of %0d samples differ", differences, samples);
    end else begin
      $display("PORT COMPARE PASS: %0d samples equal over the whole run", samples);
    end
  end

endmodule
