module ahb_reset_crossing (
  input  logic hclk,
  input  logic hresetn,
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic fabric_reset_n,
  output logic core_up,
  output logic fabric_up,
  output logic core_live,
  output logic fabric_live
);

  logic core_started;
  logic core_down;
  logic core_down_seen;
  logic fabric_started;
  logic fabric_down;
  logic fabric_down_seen;

  // fabric reset for the clk flops that a core reset must not clear
  reset_sync u_fabric_reset_sync (
    .clk       (clk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_reset_n)
  );

  // each side holds its started flag low after its own reset until the other side reports
  // having seen it low, which catches a reset shorter than a cycle of the other clock

  // core reset seen from the fabric
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_started <= 1'b0;
    end else if (core_down_seen) begin
      core_started <= 1'b1;
    end
  end

  sync_2ff u_core_started_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (core_started),
    .data_out (core_up)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_down <= 1'b1;
    end else begin
      core_down <= !core_up;
    end
  end

  sync_2ff u_core_down_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_down),
    .data_out (core_down_seen)
  );

  assign core_live = core_started && !core_down_seen;

  // fabric reset seen from the core
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_started <= 1'b0;
    end else if (fabric_down_seen) begin
      fabric_started <= 1'b1;
    end
  end

  sync_2ff u_fabric_started_sync (
    .clk      (clk),
    .rst_n    (fabric_reset_n),
    .data_in  (fabric_started),
    .data_out (fabric_live)
  );

  always_ff @(posedge clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      fabric_down <= 1'b1;
    end else begin
      fabric_down <= !fabric_live;
    end
  end

  sync_2ff u_fabric_down_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (fabric_down),
    .data_out (fabric_down_seen)
  );

  assign fabric_up = fabric_started && !fabric_down_seen;

endmodule
