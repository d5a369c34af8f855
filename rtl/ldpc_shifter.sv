module ldpc_shifter #(
  parameter int LANES = 17,
  parameter int WIDTH = 8,
  parameter bit INVERSE = 1'b0
) (
  input  logic [LANES*WIDTH-1:0] data_in,
  input  logic [4:0]             amount,
  output logic [LANES*WIDTH-1:0] data_out
);

  // rotation by amount mod LANES as five conditional rotations by 1, 2, 4, 8 and 16
  logic [WIDTH-1:0] stage [0:5][0:LANES-1];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      stage[0][l] = data_in[l*WIDTH +: WIDTH];
    end
    for (int k = 0; k < 5; k++) begin
      for (int l = 0; l < LANES; l++) begin
        if (amount[k]) begin
          if (INVERSE) begin
            stage[k+1][l] = stage[k][(l + LANES - ((1 << k) % LANES)) % LANES];
          end else begin
            stage[k+1][l] = stage[k][(l + (1 << k)) % LANES];
          end
        end else begin
          stage[k+1][l] = stage[k][l];
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      data_out[l*WIDTH +: WIDTH] = stage[5][l];
    end
  end

endmodule
