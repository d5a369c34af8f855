module config_register #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             scan_en,
  input  logic             select,
  input  logic [3:0]       lanes,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  localparam int LANES = (WIDTH + 7) / 8;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW = 8 * lane;
    localparam int HIGH = (LOW + 7 < WIDTH) ? LOW + 7 : WIDTH - 1;

    logic              lane_clk;
    logic [HIGH-LOW:0] stored;

    clock_gate u_gate (
      .clk         (hclk),
      .enable      (select && lanes[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge hresetn) begin
      if (!hresetn) begin
        stored <= RESET_VALUE[HIGH:LOW];
      end else begin
        stored <= write_data[HIGH:LOW];
      end
    end

    assign value[HIGH:LOW] = stored;
  end

endmodule
