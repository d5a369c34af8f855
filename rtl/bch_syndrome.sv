module bch_syndrome (
  input  logic        clk,
  input  logic        clear,
  input  logic        update,
  input  logic        pair_first,
  input  logic        pair_second,
  input  logic        convert,
  input  logic [3:0]  convert_select,
  output logic [1:0]  serial_bits,
  input  logic        hold_load,
  input  logic [15:0] hold_value,
  input  logic [3:0]  read_select,
  output logic [15:0] syndrome,
  input  logic        scan_en
);

  // minimal polynomials of alpha^1, alpha^3, .. alpha^23 without their x^16 term
  localparam logic [15:0] MINIMAL [12] = '{
    16'h002D, 16'h0173, 16'h0FBD, 16'h5A55, 16'h1F2F, 16'hF7B5,
    16'hAF65, 16'h7367, 16'h0EA1, 16'h75A7, 16'h3A2D, 16'h1AE3
  };

  // register q holds the remainder of the word by m(2q+1) until conversion. Conversion
  // shifts it out two bits a cycle to the Horner loop and shifts the previous syndrome in
  // from hold, after which register q + 1 holds S(2q+1) and hold holds S23. With the
  // feedback off the update is that same shift, which also clears the registers.
  logic [15:0] remainder [12];
  logic [15:0] hold;
  logic        hold_clk;
  logic        bit_high;
  logic        bit_low;

  assign bit_high = update ? pair_first : !clear && hold[15];
  assign bit_low = update ? pair_second : !clear && hold[14];

  for (genvar q = 0; q < 12; q++) begin : g_remainder
    logic        register_clk;
    logic        enable;
    logic        feedback_one;
    logic        feedback_two;
    logic [15:0] value;

    assign enable = clear || update || (convert && convert_select == 4'(q));
    assign feedback_one = update && value[15];
    assign feedback_two = update && (value[14] ^ (value[15] && MINIMAL[q][15]));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk) begin
      value <= {value[13:0], bit_high, bit_low}
             ^ (feedback_one ? {MINIMAL[q][14:0], 1'b0} : 16'h0000)
             ^ (feedback_two ? MINIMAL[q] : 16'h0000);
    end

    assign remainder[q] = value;
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (clear || convert || hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (clear) begin
      hold <= '0;
    end else if (hold_load) begin
      hold <= hold_value;
    end else begin
      hold <= {hold[13:0], hold[15:14]};
    end
  end

  // read ports
  logic [1:0]  top_bits [16];
  logic [15:0] converted [16];

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      top_bits[q] = '0;
      converted[q] = '0;
    end
    for (int q = 0; q < 12; q++) begin
      top_bits[q] = remainder[q][15:14];
    end
    for (int q = 0; q < 11; q++) begin
      converted[q] = remainder[q + 1];
    end
    converted[11] = hold;
  end

  assign serial_bits = top_bits[convert_select];
  assign syndrome = converted[read_select];

endmodule
