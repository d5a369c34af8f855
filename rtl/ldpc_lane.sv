module ldpc_lane (
  input  logic        clk,
  input  logic        decode_clk,
  input  logic        scan_en,

  input  logic        pipeline_enable,
  input  logic        minimum_enable,
  input  logic [7:0]  posterior_in,
  input  logic        state_load,
  input  logic        first_iteration,
  input  logic [17:0] stored_state,
  input  logic [2:0]  shift_edge,
  input  logic [2:0]  q_edge,
  input  logic        q_first,
  input  logic        q_last,
  output logic        parity_odd,

  input  logic [2:0]  write_edge,
  input  logic [2:0]  pop_index,
  output logic [17:0] final_state,
  output logic [7:0]  posterior_out,
  output logic        decision_changed
);

  localparam int DEPTH = 5;

  logic pipeline_clk;
  logic minimum_clk;
  logic state_clk;
  logic final_clk;
  logic final_load;

  assign final_load = minimum_enable && q_last;

  clock_gate u_gate_pipeline (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  clock_gate u_gate_minimum (
    .clk         (clk),
    .enable      (minimum_enable),
    .test_enable (scan_en),
    .gated_clk   (minimum_clk)
  );

  clock_gate u_gate_state (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  clock_gate u_gate_final (
    .clk         (clk),
    .enable      (final_load),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  // stored state of the layer
  logic [4:0] stored_min1;
  logic [4:0] stored_min2;
  logic [2:0] stored_index;
  logic [4:0] stored_sign;
  logic       stored_parity;
  logic [4:0] stored_magnitude1;
  logic [4:0] stored_magnitude2;

  assign stored_min1 = stored_state[4:0];
  assign stored_min2 = stored_state[9:5];
  assign stored_index = stored_state[12:10];
  assign stored_sign = stored_state[17:13];
  assign stored_parity = ^stored_sign;
  assign stored_magnitude1 = (stored_min1 == 5'd0) ? 5'd0 : stored_min1 - 5'd1;
  assign stored_magnitude2 = (stored_min2 == 5'd0) ? 5'd0 : stored_min2 - 5'd1;

  logic [4:0] old_magnitude1;
  logic [4:0] old_magnitude2;
  logic [2:0] old_index;
  logic [4:0] old_negate;

  // the first iteration starts from r_old = 0
  always_ff @(posedge state_clk) begin
    old_magnitude1 <= first_iteration ? 5'd0 : stored_magnitude1;
    old_magnitude2 <= first_iteration ? 5'd0 : stored_magnitude2;
    old_index <= first_iteration ? 3'd0 : stored_index;
    old_negate <= first_iteration ? 5'd0 : stored_sign ^ {5{stored_parity}};
  end

  // q = p - r_old
  logic [7:0]        posterior;
  logic [4:0]        old_magnitude;
  logic [7:0]        old_negate_wide;
  logic              old_negative;
  logic signed [5:0] old_message;
  logic signed [8:0] difference;
  logic [7:0]        q_next;
  logic [7:0]        q;
  logic              q_read_sign;

  assign old_magnitude = (shift_edge == old_index) ? old_magnitude2 : old_magnitude1;
  assign old_negate_wide = {3'd0, old_negate};
  assign old_negative = old_negate_wide[shift_edge];
  assign old_message = old_negative ? -$signed({1'b0, old_magnitude}) : $signed({1'b0, old_magnitude});
  assign difference = $signed({posterior[7], posterior}) - 9'(old_message);

  always_comb begin
    if (difference > 9'sd127) begin
      q_next = 8'sd127;
    end else if (difference < -9'sd127) begin
      q_next = -8'sd127;
    end else begin
      q_next = difference[7:0];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    posterior <= posterior_in;
    q <= q_next;
    q_read_sign <= posterior[7];
  end

  // minimum update and signs
  logic [7:0] q_absolute;
  logic [4:0] q_magnitude;
  logic [4:0] min1;
  logic [4:0] min2;
  logic [2:0] index;
  logic [4:0] sign;
  logic       parity;
  logic [4:0] previous_min1;
  logic [4:0] previous_min2;
  logic [2:0] previous_index;
  logic [4:0] previous_sign;
  logic       previous_parity;
  logic [4:0] next_min1;
  logic [4:0] next_min2;
  logic [2:0] next_index;
  logic [4:0] next_sign;

  assign q_absolute = q[7] ? -q : q;
  assign q_magnitude = (q_absolute > 8'd31) ? 5'd31 : q_absolute[4:0];
  assign previous_min1 = q_first ? 5'd31 : min1;
  assign previous_min2 = q_first ? 5'd31 : min2;
  assign previous_index = q_first ? 3'd0 : index;
  assign previous_sign = q_first ? 5'd0 : sign;
  assign previous_parity = q_first ? 1'b0 : parity;

  always_comb begin
    next_min1 = previous_min1;
    next_min2 = previous_min2;
    next_index = previous_index;
    if (q_magnitude < previous_min1) begin
      next_min1 = q_magnitude;
      next_min2 = previous_min1;
      next_index = q_edge;
    end else if (q_magnitude < previous_min2) begin
      next_min2 = q_magnitude;
    end
  end

  assign next_sign = previous_sign | (5'(q[7]) << q_edge);
  assign parity_odd = previous_parity ^ q_read_sign;

  // q queue, newest first
  logic [8:0] queue [DEPTH];

  always_ff @(posedge minimum_clk) begin
    min1 <= next_min1;
    min2 <= next_min2;
    index <= next_index;
    sign <= next_sign;
    parity <= parity_odd;
    queue[0] <= {q_read_sign, q};
    for (int k = 1; k < DEPTH; k++) begin
      queue[k] <= queue[k-1];
    end
  end

  always_ff @(posedge final_clk) begin
    final_state <= {next_sign, next_index, next_min2, next_min1};
  end

  // r_new selection with offset
  logic [4:0]        final_min1;
  logic [4:0]        final_min2;
  logic [2:0]        final_index;
  logic [4:0]        final_sign;
  logic [4:0]        new_minimum;
  logic [4:0]        new_magnitude;
  logic [7:0]        final_sign_wide;
  logic              new_negative;
  logic signed [5:0] new_message;
  logic [8:0]        popped;

  assign final_min1 = final_state[4:0];
  assign final_min2 = final_state[9:5];
  assign final_index = final_state[12:10];
  assign final_sign = final_state[17:13];
  assign new_minimum = (write_edge == final_index) ? final_min2 : final_min1;
  assign new_magnitude = (new_minimum == 5'd0) ? 5'd0 : new_minimum - 5'd1;
  assign final_sign_wide = {3'd0, final_sign};
  assign new_negative = final_sign_wide[write_edge] ^ (^final_sign);
  assign new_message = new_negative ? -$signed({1'b0, new_magnitude}) : $signed({1'b0, new_magnitude});
  always_comb begin
    popped = 9'd0;
    for (int k = 0; k < DEPTH; k++) begin
      if (pop_index == 3'(k)) begin
        popped = queue[k];
      end
    end
  end

  logic signed [5:0] message;
  logic [7:0]        q_write;
  logic              q_write_sign;

  always_ff @(posedge decode_clk) begin
    message <= new_message;
    q_write <= popped[7:0];
    q_write_sign <= popped[8];
  end

  // p = q + r_new
  logic signed [8:0] sum;
  logic [7:0]        posterior_next;

  assign sum = $signed({q_write[7], q_write}) + 9'(message);

  always_comb begin
    if (sum > 9'sd127) begin
      posterior_next = 8'sd127;
    end else if (sum < -9'sd127) begin
      posterior_next = -8'sd127;
    end else begin
      posterior_next = sum[7:0];
    end
  end

  always_ff @(posedge decode_clk) begin
    posterior_out <= posterior_next;
    decision_changed <= posterior_next[7] ^ q_write_sign;
  end

endmodule
