module ldpc_hazard (
  input  logic        clk,
  input  logic        decode_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        decide,
  input  logic        request,
  input  logic [10:0] candidate_address,
  input  logic        push,
  input  logic [10:0] push_address,
  input  logic [4:0]  push_rotation,
  input  logic        pop,
  output logic [10:0] pop_address,
  output logic [4:0]  pop_rotation,
  input  logic        late_valid,
  input  logic [10:0] late_address,
  output logic        empty,
  output logic        stall
);

  localparam int DEPTH = 8;

  // write-backs in flight, newest first
  logic [3:0]  level;
  logic [10:0] address [DEPTH];
  logic [4:0]  rotation [DEPTH];
  logic        push_clk;

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= 4'd0;
    end else if (clear) begin
      level <= 4'd0;
    end else if (push) begin
      level <= level + 4'd1;
    end else if (pop) begin
      level <= level - 4'd1;
    end
  end

  clock_gate u_gate_push (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    address[0] <= push_address;
    rotation[0] <= push_rotation;
    for (int k = 1; k < DEPTH; k++) begin
      address[k] <= address[k-1];
      rotation[k] <= rotation[k-1];
    end
  end

  assign pop_address = address[3'(level - 4'd1)];
  assign pop_rotation = rotation[3'(level - 4'd1)];
  assign empty = (level == 4'd0);

  // the queue holds writes due two or more slots after the candidate's read,
  // the late entry (p + r stage) the one due in the slot right after it
  logic [DEPTH-1:0] match;
  logic             hazard;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      match[k] = (4'(k) < level) && (address[k] == candidate_address);
    end
  end

  assign hazard = (|match) || (late_valid && (late_address == candidate_address));

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else if (clear) begin
      stall <= 1'b0;
    end else if (decide) begin
      stall <= request && hazard;
    end
  end

  a_no_overflow: assert property (@(posedge decode_clk) disable iff (rst_n !== 1'b1) push |-> level < 4'(DEPTH) && !pop);
  a_no_underflow: assert property (@(posedge decode_clk) disable iff (rst_n !== 1'b1) pop |-> level != 4'd0);

endmodule
