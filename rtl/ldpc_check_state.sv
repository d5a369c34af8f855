module ldpc_check_state (
  input  logic             clk,
  input  logic             decode_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             restart_decode,
  input  logic             restart_iteration,
  input  logic             read_slices,
  input  logic             read_last_slice,
  input  logic             write_slices,
  input  logic             write_last_slice,
  input  logic [305:0]     final_state,
  output logic [305:0]     stored_state,
  output logic [3:0]       macro_enable,
  output logic [3:0]       macro_write,
  output logic [3:0][10:0] macro_address,
  output logic [3:0][63:0] macro_write_data,
  input  logic [3:0][63:0] macro_read_data
);

  // slice k of layer L sits at word (5L + k) / 4 of bank (5L + k) % 4
  localparam logic [10:0] LAST_ROW = 11'd1648;
  localparam logic [1:0]  LAST_BANK = 2'd3;

  logic [10:0] prefetch_row;
  logic [1:0]  prefetch_bank;
  logic [10:0] write_row;
  logic [1:0]  write_bank;

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_row <= 11'd1;
      prefetch_bank <= 2'd1;
    end else if (restart_decode) begin
      prefetch_row <= 11'd1;
      prefetch_bank <= 2'd1;
    end else if (read_slices) begin
      if (prefetch_row == LAST_ROW && prefetch_bank == LAST_BANK) begin
        prefetch_row <= 11'd0;
        prefetch_bank <= 2'd0;
      end else begin
        prefetch_row <= prefetch_row + ((prefetch_bank == 2'd3) ? 11'd2 : 11'd1);
        prefetch_bank <= prefetch_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= 11'd0;
      write_bank <= 2'd0;
    end else if (restart_iteration) begin
      write_row <= 11'd0;
      write_bank <= 2'd0;
    end else if (write_last_slice) begin
      write_row <= write_row + ((write_bank == 2'd3) ? 11'd2 : 11'd1);
      write_bank <= write_bank + 2'd1;
    end
  end

  // macro ports, reads in issue cycles and writes in decide cycles
  logic [3:0]      read_enable;
  logic [3:0]      write_enable;
  logic [2:0]      write_slice [4];
  logic [4:0][63:0] final_slice;

  assign final_slice[0] = final_state[63:0];
  assign final_slice[1] = final_state[127:64];
  assign final_slice[2] = final_state[191:128];
  assign final_slice[3] = final_state[255:192];
  assign final_slice[4] = {14'd0, final_state[305:256]};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_enable[m] = read_slices || (read_last_slice && prefetch_bank == 2'(m));
      write_enable[m] = write_slices || (write_last_slice && write_bank == 2'(m));
      write_slice[m] = write_last_slice ? 3'd4 : {1'b0, 2'(m) - write_bank};
      macro_enable[m] = read_enable[m] || write_enable[m];
      macro_write[m] = write_enable[m];
      if (write_enable[m]) begin
        macro_address[m] = write_row + ((write_last_slice || 2'(m) < write_bank) ? 11'd1 : 11'd0);
      end else begin
        macro_address[m] = prefetch_row + ((read_last_slice || 2'(m) < prefetch_bank) ? 11'd1 : 11'd0);
      end
      macro_write_data[m] = final_slice[write_slice[m]];
    end
  end

  // read registers at the macro pins
  logic [3:0]       read_captured;
  logic [1:0]       state_bank;
  logic             slices_captured;
  logic [3:0][63:0] read_data;
  logic [49:0]      last_slice;

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_captured <= 4'd0;
      slices_captured <= 1'b0;
    end else begin
      read_captured <= read_enable & ~write_enable;
      slices_captured <= read_slices;
    end
  end

  always_ff @(posedge decode_clk) begin
    if (read_slices) begin
      state_bank <= prefetch_bank;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : gen_bank
    logic        read_clk;
    logic [63:0] word;

    clock_gate u_gate_read (
      .clk         (clk),
      .enable      (read_captured[m]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      word <= macro_read_data[m];
    end

    assign read_data[m] = word;
  end

  // slice 4 was read into the first slice's bank, so it is kept before that bank is read again
  always_ff @(posedge decode_clk) begin
    if (slices_captured) begin
      last_slice <= read_data[state_bank][49:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stored_state[64*k +: 64] = read_data[2'(state_bank + 2'(k))];
    end
    stored_state[305:256] = last_slice;
  end

  a_port_use: assert property (@(posedge decode_clk) disable iff (rst_n !== 1'b1) !((read_slices || read_last_slice) && (write_slices || write_last_slice)));

endmodule
