module bch_stream (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst_n,
  input  logic        begin_pass,
  input  logic        tmcc_only,
  input  logic        abort,
  input  logic        advance,
  output logic        hd_read,
  output logic [10:0] hd_address,
  input  logic        hd_valid,
  input  logic [16:0] hd_bits,
  output logic        filling,
  output logic [1:0]  in_flight,
  output logic        pair_valid,
  output logic        pair_first,
  output logic        pair_second,
  output logic        pair_last,
  input  logic        scan_en
);

  // issue position, where group g + 1 emits column group g and group 0 only fills
  logic       running;
  logic       tmcc_mode;
  logic [5:0] group;
  logic [4:0] lane;
  logic [3:0] slot;

  logic        issue;
  logic        fill_even;
  logic        fill_odd;
  logic        emit;
  logic        last_step;
  logic [10:0] address;

  assign issue = running && advance;
  assign fill_even = lane == 5'd15 && group <= 6'd32;
  assign fill_odd = lane == 5'd16 && group <= 6'd32;
  assign emit = group != 6'd0;
  assign address = 11'(group) * 11'd22 + 11'({slot, 1'b0}) + 11'(lane == 5'd16);
  assign filling = running && group == 6'd0;

  always_comb begin
    if (tmcc_mode) begin
      last_step = group == 6'd33 && lane == 5'd8 && slot == 4'd2;
    end else begin
      last_step = group == 6'd33 && lane == 5'd16 && slot == 4'd10;
    end
  end

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      tmcc_mode <= 1'b0;
      group <= '0;
      lane <= '0;
      slot <= '0;
    end else if (abort) begin
      running <= 1'b0;
    end else if (begin_pass) begin
      running <= 1'b1;
      tmcc_mode <= tmcc_only;
      group <= '0;
      lane <= 5'd15;
      slot <= '0;
    end else if (issue) begin
      if (last_step) begin
        running <= 1'b0;
      end

      if (slot == 4'd10) begin
        slot <= '0;
        if (lane == 5'd16) begin
          lane <= '0;
          group <= group + 6'd1;
        end else begin
          lane <= lane + 5'd1;
        end
      end else begin
        slot <= slot + 4'd1;
      end
    end
  end

  // three stages match the read latency of the decoder's port
  logic [3:1] stage_valid;
  logic [3:1] stage_fill_even;
  logic [3:1] stage_fill_odd;
  logic [3:1] stage_emit;
  logic [3:1] stage_last;

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_fill_even <= '0;
      stage_fill_odd <= '0;
      stage_emit <= '0;
      stage_last <= '0;
      hd_read <= 1'b0;
      hd_address <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], issue && !abort};
      stage_fill_even <= {stage_fill_even[2:1], fill_even};
      stage_fill_odd <= {stage_fill_odd[2:1], fill_odd};
      stage_emit <= {stage_emit[2:1], emit};
      stage_last <= {stage_last[2:1], last_step};
      if (abort) begin
        stage_valid <= '0;
      end

      hd_read <= issue && !abort && (fill_even || fill_odd);
      if (issue) begin
        hd_address <= address;
      end
    end
  end

  assign in_flight = 2'(stage_valid[1]) + 2'(stage_valid[2]) + 2'(stage_valid[3]);

  // column group buffer
  // words circulate two stages a step and lose one lane on each wrap. Even words are
  // refilled one pass early and keep their last lane in an extra low bit, which lets a
  // refill of one word a cycle keep pace with the two-bit stream.
  logic        ring_clk;
  logic [17:0] even_stage [11];
  logic [16:0] odd_stage [11];

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int m = 0; m < 10; m++) begin
      even_stage[m] <= even_stage[m + 1];
      odd_stage[m] <= odd_stage[m + 1];
    end

    if (stage_fill_even[3]) begin
      even_stage[10] <= {hd_bits, even_stage[0][1]};
    end else begin
      even_stage[10] <= {1'b0, even_stage[0][17:1]};
    end

    if (stage_fill_odd[3]) begin
      odd_stage[10] <= hd_bits;
    end else begin
      odd_stage[10] <= {1'b0, odd_stage[0][16:1]};
    end
  end

  // every refill step finds its word on the read port
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stage_valid[3] && (stage_fill_even[3] || stage_fill_odd[3]) |-> hd_valid);

  assign pair_valid = stage_valid[3] && stage_emit[3];
  assign pair_first = even_stage[0][0];
  assign pair_second = odd_stage[0][0];
  assign pair_last = stage_last[3];

endmodule
