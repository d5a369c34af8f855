module bch_chien (
  input  logic        clk,
  input  logic        rotate,
  input  logic [15:0] tail,
  input  logic        step,
  output logic [15:0] head,
  output logic        root_first,
  output logic        root_second,
  input  logic        scan_en
);

  function automatic logic [15:0] times_alpha(input logic [15:0] value, input int power);
    logic [15:0] result;
    result = value;
    for (int k = 0; k < power; k++) begin
      result = {result[14:0], 1'b0} ^ (result[15] ? 16'h002D : 16'h0000);
    end
    return result;
  endfunction

  // coefficient k of the locator, scaled to the current position pair
  logic        coefficient_clk;
  logic [15:0] coefficient [13];
  logic [15:0] shifted [13];
  logic [15:0] advanced [13];

  for (genvar k = 0; k < 13; k++) begin : g_term
    assign shifted[k] = times_alpha(coefficient[k], k);
    assign advanced[k] = times_alpha(shifted[k], k);
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (rotate || step),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    if (step) begin
      for (int k = 0; k < 13; k++) begin
        coefficient[k] <= advanced[k];
      end
    end else begin
      for (int k = 0; k < 12; k++) begin
        coefficient[k] <= coefficient[k + 1];
      end
      coefficient[12] <= tail;
    end
  end

  // locator value at the pair's two positions
  logic [15:0] sum_first;
  logic [15:0] sum_second;

  always_comb begin
    sum_first = '0;
    sum_second = '0;
    for (int k = 0; k < 13; k++) begin
      sum_first = sum_first ^ coefficient[k];
      sum_second = sum_second ^ shifted[k];
    end
  end

  assign head = coefficient[0];
  assign root_first = sum_first == 16'h0000;
  assign root_second = sum_second == 16'h0000;

endmodule
