module ldpc_address_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        advance,
  input  logic        clear_bubble,
  output logic        candidate_valid,
  output logic [10:0] candidate_address,
  output logic [4:0]  candidate_rotation,
  output logic [2:0]  candidate_edge,
  output logic        candidate_first,
  output logic        candidate_last,
  output logic        candidate_bubble,
  output logic        candidate_final
);

  localparam int LAYERS_PER_ROW = 22;
  localparam int POSITIONS = 60;
  localparam int LANES = 17;

  // position, layer and edge counters
  logic       active;
  logic [5:0] position;
  logic [4:0] layer;
  logic [2:0] edge_index;

  logic [6:0]  rom_group;
  logic [4:0]  rom_offset;
  logic [4:0]  rom_rotation;
  logic        rom_last_edge;
  logic        rom_bubble;

  ldpc_schedule_rom u_rom (
    .position     (position),
    .edge_index   (edge_index),
    .group        (rom_group),
    .offset       (rom_offset),
    .rotation     (rom_rotation),
    .last_edge    (rom_last_edge),
    .bubble       (rom_bubble)
  );

  logic lookup_valid;
  logic lookup_load;
  logic candidate_load;
  logic last_position;
  logic last_layer;

  assign candidate_load = lookup_valid && (!candidate_valid || advance);
  assign lookup_load = active && (!lookup_valid || candidate_load);
  assign last_position = (position == 6'(POSITIONS - 1));
  assign last_layer = (layer == 5'(LAYERS_PER_ROW - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= 6'd0;
      layer <= 5'd0;
      edge_index <= 3'd0;
    end else if (restart) begin
      active <= 1'b1;
      position <= 6'd0;
      layer <= 5'd0;
      edge_index <= 3'd0;
    end else if (lookup_load) begin
      if (!rom_last_edge) begin
        edge_index <= edge_index + 3'd1;
      end else begin
        edge_index <= 3'd0;
        if (!last_layer) begin
          layer <= layer + 5'd1;
        end else begin
          layer <= 5'd0;
          if (!last_position) begin
            position <= position + 6'd1;
          end else begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  // rom lookup stage
  logic [6:0]  lookup_group;
  logic [4:0]  lookup_offset;
  logic [4:0]  lookup_rotation;
  logic [4:0]  lookup_layer;
  logic [2:0]  lookup_edge;
  logic        lookup_last;
  logic        lookup_bubble;
  logic        lookup_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (restart) begin
      lookup_valid <= 1'b0;
    end else if (lookup_load) begin
      lookup_valid <= 1'b1;
    end else if (candidate_load) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_load) begin
      lookup_group <= rom_group;
      lookup_offset <= rom_offset;
      lookup_rotation <= rom_rotation;
      lookup_layer <= layer;
      lookup_edge <= edge_index;
      lookup_last <= rom_last_edge;
      lookup_bubble <= rom_bubble && (layer == 5'd0) && (edge_index == 3'd0);
      lookup_final <= rom_last_edge && last_layer && last_position;
    end
  end

  // word offset and lane rotation of the layer
  logic [5:0]  word_sum;
  logic        wrap;
  logic [4:0]  word;
  logic [10:0] group_base;
  logic [10:0] next_address;
  logic [4:0]  rotation_sum;
  logic [4:0]  next_rotation;

  assign word_sum = {1'b0, lookup_offset} + {1'b0, lookup_layer};
  assign wrap = (word_sum >= 6'(LAYERS_PER_ROW));
  assign word = wrap ? 5'(word_sum - 6'(LAYERS_PER_ROW)) : word_sum[4:0];
  assign group_base = 11'(lookup_group) * 11'(LAYERS_PER_ROW);
  assign next_address = group_base + {6'd0, word};
  assign rotation_sum = lookup_rotation + {4'd0, wrap};
  assign next_rotation = (rotation_sum == 5'(LANES)) ? 5'd0 : rotation_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_bubble <= 1'b0;
    end else if (restart) begin
      candidate_valid <= 1'b0;
      candidate_bubble <= 1'b0;
    end else if (candidate_load) begin
      candidate_valid <= 1'b1;
      candidate_bubble <= lookup_bubble;
    end else if (advance) begin
      candidate_valid <= 1'b0;
    end else if (clear_bubble) begin
      candidate_bubble <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_load) begin
      candidate_address <= next_address;
      candidate_rotation <= next_rotation;
      candidate_edge <= lookup_edge;
      candidate_first <= (lookup_edge == 3'd0);
      candidate_last <= lookup_last;
      candidate_final <= lookup_final;
    end
  end

endmodule
