module bch_gf_multiply (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] product
);

  logic [30:0] full;

  always_comb begin
    full = '0;

    // carry-less product
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        full[i + j] = full[i + j] ^ (a[i] & b[j]);
      end
    end

    // reduce by x^16 = x^5 + x^3 + x^2 + 1
    for (int k = 30; k >= 16; k--) begin
      full[k - 16] = full[k - 16] ^ full[k];
      full[k - 14] = full[k - 14] ^ full[k];
      full[k - 13] = full[k - 13] ^ full[k];
      full[k - 11] = full[k - 11] ^ full[k];
    end

    product = full[15:0];
  end

endmodule
