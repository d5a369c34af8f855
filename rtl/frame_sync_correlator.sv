module frame_sync_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic signed [9:0]  sample_i,
  input  logic signed [9:0]  sample_q,
  input  logic        [31:0] sync_word,
  input  logic               window_enable,
  input  logic               metric_enable,
  output logic               result_valid,
  output logic signed [9:0]  result_i,
  output logic signed [9:0]  result_q,
  output logic        [15:0] result_metric,
  output logic        [3:0]  result_hypothesis,
  input  logic               scan_en
);

  // stage valids, one bit a cycle behind the sample
  logic [8:2] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[7:2], sample_valid};
    end
  end

  // window of the last 32 symbols
  // Positions 27 to 31 shift with every symbol, since result_i and result_q come from 28 to 31.
  // Position 27 is kept with them so that the older positions need only the symbols of slot index
  // 5 to 31, which the index places without cfg_slot_length.
  logic window_clk;
  logic older_enable;
  logic older_clk;
  logic signed [9:0] recent_i [5];
  logic signed [9:0] recent_q [5];
  logic signed [9:0] older_i [27];
  logic signed [9:0] older_q [27];
  logic signed [9:0] window_i [32];
  logic signed [9:0] window_q [32];

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // The older positions take the free clock with the window gate's enable folded in, so that no
  // register sits behind two gates in series.
  assign older_enable = sample_valid && window_enable;

  clock_gate u_older_gate (
    .clk         (clk),
    .enable      (older_enable),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int k = 0; k < 4; k++) begin
      recent_i[k] <= recent_i[k + 1];
      recent_q[k] <= recent_q[k + 1];
    end
    recent_i[4] <= sample_i;
    recent_q[4] <= sample_q;
  end

  always_ff @(posedge older_clk) begin
    for (int k = 0; k < 26; k++) begin
      older_i[k] <= older_i[k + 1];
      older_q[k] <= older_q[k + 1];
    end
    older_i[26] <= recent_i[0];
    older_q[26] <= recent_q[0];
  end

  always_comb begin
    for (int k = 0; k < 27; k++) begin
      window_i[k] = older_i[k];
      window_q[k] = older_q[k];
    end
    for (int k = 0; k < 5; k++) begin
      window_i[k + 27] = recent_i[k];
      window_q[k + 27] = recent_q[k];
    end
  end

  // segment sums, one half of the window a cycle
  // stage[2] sums positions 0 to 15 (segments 0 and 1), stage[3] positions 16 to 31
  // The select stays on the first half while the metrics are closed, so that the trees see only the
  // older positions and stand still between tests. It is a register of its own, equal to stage[3]
  // while the metrics run, to keep its wide fan-out off the enable logic.
  logic second_half;
  logic signed [13:0] half_sum_re [2];
  logic signed [13:0] half_sum_im [2];
  logic signed [14:0] end_u_re;
  logic signed [14:0] end_u_im;
  logic signed [14:0] end_v_re;
  logic signed [14:0] end_v_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
    end else begin
      second_half <= stage[2] && metric_enable;
    end
  end

  // Each segment is also summed as two quarters of four symbols, for the test at the ends of the
  // bank: the quarter sums of this half give U (first quarters) and V (second quarters), each the
  // even segment's less the odd segment's, which the d = -8 weights W[0] and W[8] take.
  always_comb begin
    logic signed [13:0] quarter_re [2][2];
    logic signed [13:0] quarter_im [2][2];

    for (int s = 0; s < 2; s++) begin
      for (int part = 0; part < 2; part++) begin
        logic [2:0] negations_re;
        logic [2:0] negations_im;

        quarter_re[s][part] = '0;
        quarter_im[s][part] = '0;
        negations_re = '0;
        negations_im = '0;
        for (int j = 8 * s + 4 * part; j < 8 * s + 4 * part + 4; j++) begin
          logic signed [9:0] symbol_i;
          logic signed [9:0] symbol_q;
          logic              bit_set;
          logic              negate_re;
          logic              negate_im;
          logic signed [9:0] part_re;
          logic signed [9:0] part_im;
          logic signed [9:0] flipped_re;
          logic signed [9:0] flipped_im;

          symbol_i = second_half ? window_i[j + 16] : window_i[j];
          symbol_q = second_half ? window_q[j + 16] : window_q[j];
          bit_set = second_half ? sync_word[15 - j] : sync_word[31 - j];

          // a = r * (-j)^(k mod 4) takes (I, Q), (Q, -I), (-I, -Q), (-Q, I)
          negate_re = (j % 4 >= 2) ^ bit_set;
          negate_im = (j % 4 == 1 || j % 4 == 2) ^ bit_set;
          part_re = (j % 2 == 0) ? symbol_i : symbol_q;
          part_im = (j % 2 == 0) ? symbol_q : symbol_i;

          // a negation is the inverted word here, and its missing one is added once a quarter
          flipped_re = part_re ^ {10{negate_re}};
          flipped_im = part_im ^ {10{negate_im}};
          quarter_re[s][part] = quarter_re[s][part] + 14'(flipped_re);
          quarter_im[s][part] = quarter_im[s][part] + 14'(flipped_im);
          negations_re = negations_re + 3'(negate_re);
          negations_im = negations_im + 3'(negate_im);
        end
        quarter_re[s][part] = quarter_re[s][part] + 14'(negations_re);
        quarter_im[s][part] = quarter_im[s][part] + 14'(negations_im);
      end
      half_sum_re[s] = quarter_re[s][0] + quarter_re[s][1];
      half_sum_im[s] = quarter_im[s][0] + quarter_im[s][1];
    end
    end_u_re = 15'(quarter_re[0][0]) - 15'(quarter_re[1][0]);
    end_u_im = 15'(quarter_im[0][0]) - 15'(quarter_im[1][0]);
    end_v_re = 15'(quarter_re[0][1]) - 15'(quarter_re[1][1]);
    end_v_im = 15'(quarter_im[0][1]) - 15'(quarter_im[1][1]);
  end

  // segments 0 and 1 wait one cycle for segments 2 and 3, then all four hold for both groups
  logic               metric_clk;
  logic signed [13:0] first_re [2];
  logic signed [13:0] first_im [2];
  logic               segment_enable;
  logic               segment_clk;
  logic signed [13:0] segment_re [4];
  logic signed [13:0] segment_im [4];

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (metric_enable),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    first_re <= half_sum_re;
    first_im <= half_sum_im;
  end

  assign segment_enable = stage[3] && metric_enable;

  clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (segment_enable),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  // the test at the ends of the bank
  // U = sum over m of (-1)^m Q[2m] and V = sum over m of (-1)^m Q[2m + 1], where Q[2m] and
  // Q[2m + 1] are the first and second quarters of segment m. Between the quarters the carrier
  // turns 4 d / 128 of a cycle, a quarter turn back at d = -8 and forward at d = +8, which the
  // segment sums alone cannot tell apart. U + jV gathers the first and U - jV the second.
  logic signed [14:0] first_u_re;
  logic signed [14:0] first_u_im;
  logic signed [14:0] first_v_re;
  logic signed [14:0] first_v_im;
  logic signed [15:0] bank_u_re;
  logic signed [15:0] bank_u_im;
  logic signed [15:0] bank_v_re;
  logic signed [15:0] bank_v_im;
  logic signed [16:0] minus8_re;
  logic signed [16:0] minus8_im;
  logic signed [16:0] plus8_re;
  logic signed [16:0] plus8_im;
  logic        [17:0] minus8_metric;
  logic        [17:0] plus8_metric;
  logic               negative_end;
  logic               negative_end_late;

  always_ff @(posedge metric_clk) begin
    first_u_re <= end_u_re;
    first_u_im <= end_u_im;
    first_v_re <= end_v_re;
    first_v_im <= end_v_im;
  end

  always_ff @(posedge segment_clk) begin
    bank_u_re <= 16'(first_u_re) + 16'(end_u_re);
    bank_u_im <= 16'(first_u_im) + 16'(end_u_im);
    bank_v_re <= 16'(first_v_re) + 16'(end_v_re);
    bank_v_im <= 16'(first_v_im) + 16'(end_v_im);
  end

  assign minus8_re = 17'(bank_u_re) - 17'(bank_v_im);
  assign minus8_im = 17'(bank_u_im) + 17'(bank_v_re);
  assign plus8_re = 17'(bank_u_re) + 17'(bank_v_im);
  assign plus8_im = 17'(bank_u_im) - 17'(bank_v_re);
  assign minus8_metric = 18'(minus8_re < 0 ? -minus8_re : minus8_re) + 18'(minus8_im < 0 ? -minus8_im : minus8_im);
  assign plus8_metric = 18'(plus8_re < 0 ? -plus8_re : plus8_re) + 18'(plus8_im < 0 ? -plus8_im : plus8_im);

  // taken with the segments' group 0 and moved on with its best, so that it meets its own window's
  // choice while the next window's segments are already in
  always_ff @(posedge metric_clk) begin
    if (stage[4]) begin
      negative_end <= minus8_metric >= plus8_metric;
    end
    if (stage[6]) begin
      negative_end_late <= negative_end;
    end
  end

  always_ff @(posedge segment_clk) begin
    segment_re[0] <= first_re[0];
    segment_im[0] <= first_im[0];
    segment_re[1] <= first_re[1];
    segment_im[1] <= first_im[1];
    segment_re[2] <= half_sum_re[0];
    segment_im[2] <= half_sum_im[0];
    segment_re[3] <= half_sum_re[1];
    segment_im[3] <= half_sum_im[1];
  end

  // twiddle products
  // C[d0 + 4 d1] = sum over m of (-j)^(d1 m) U[m] with U[m] = S[m] W[(d0 m) mod 16], exact
  // because W[q + 4] = -j W[q], so W1 = 59 - 24j, W2 = 45 - 45j and W3 = 24 - 59j are all it
  // needs. Group 0 (stage[4]) takes d0 = 0 and 2 (even h), group 1 (stage[5]) d0 = 1 and 3
  // (odd h). Butterfly x has d0 = group and butterfly y d0 = group + 2, and y's U[2] is -j
  // times that of x.
  logic               group_odd;
  logic signed [13:0] w2_input_re;
  logic signed [13:0] w2_input_im;
  logic signed [19:0] shared_w2_re;
  logic signed [19:0] shared_w2_im;
  logic signed [19:0] third_w2_re;
  logic signed [19:0] third_w2_im;
  logic signed [19:0] times59_re [2];
  logic signed [19:0] times59_im [2];
  logic signed [19:0] times24_re [2];
  logic signed [19:0] times24_im [2];

  assign group_odd = stage[5];

  // one W2 product serves S1 for group 0 and S2 for group 1
  assign w2_input_re = group_odd ? segment_re[2] : segment_re[1];
  assign w2_input_im = group_odd ? segment_im[2] : segment_im[1];
  assign shared_w2_re = (20'(w2_input_re) + 20'(w2_input_im)) * 20'sd45;
  assign shared_w2_im = (20'(w2_input_im) - 20'(w2_input_re)) * 20'sd45;
  assign third_w2_re = (20'(segment_re[3]) + 20'(segment_im[3])) * 20'sd45;
  assign third_w2_im = (20'(segment_im[3]) - 20'(segment_re[3])) * 20'sd45;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      times59_re[i] = 20'(segment_re[2 * i + 1]) * 20'sd59;
      times59_im[i] = 20'(segment_im[2 * i + 1]) * 20'sd59;
      times24_re[i] = 20'(segment_re[2 * i + 1]) * 20'sd24;
      times24_im[i] = 20'(segment_im[2 * i + 1]) * 20'sd24;
    end
  end

  logic signed [19:0] x_u_re [4];
  logic signed [19:0] x_u_im [4];
  logic signed [19:0] y_u1_re;
  logic signed [19:0] y_u1_im;
  logic signed [19:0] y_u3_re;
  logic signed [19:0] y_u3_im;

  // butterfly inputs of the group, y's U[2] being -j times that of x
  always_ff @(posedge metric_clk) begin
    x_u_re[0] <= 20'(segment_re[0]) <<< 6;
    x_u_im[0] <= 20'(segment_im[0]) <<< 6;
    if (group_odd) begin
      x_u_re[1] <= times59_re[0] + times24_im[0];
      x_u_im[1] <= times59_im[0] - times24_re[0];
      x_u_re[2] <= shared_w2_re;
      x_u_im[2] <= shared_w2_im;
      x_u_re[3] <= times24_re[1] + times59_im[1];
      x_u_im[3] <= times24_im[1] - times59_re[1];
      y_u1_re <= times24_re[0] + times59_im[0];
      y_u1_im <= times24_im[0] - times59_re[0];
      y_u3_re <= -(times59_re[1] + times24_im[1]);
      y_u3_im <= times24_re[1] - times59_im[1];
    end else begin
      x_u_re[1] <= 20'(segment_re[1]) <<< 6;
      x_u_im[1] <= 20'(segment_im[1]) <<< 6;
      x_u_re[2] <= 20'(segment_re[2]) <<< 6;
      x_u_im[2] <= 20'(segment_im[2]) <<< 6;
      x_u_re[3] <= 20'(segment_re[3]) <<< 6;
      x_u_im[3] <= 20'(segment_im[3]) <<< 6;
      y_u1_re <= shared_w2_re;
      y_u1_im <= shared_w2_im;
      y_u3_re <= third_w2_im;
      y_u3_im <= -third_w2_re;
    end
  end

  // butterflies and metrics
  // metric[i] belongs to h = 2i + group
  logic        [15:0] metric [8];

  function automatic logic [15:0] magnitude(input logic signed [21:0] re, input logic signed [21:0] im);
    logic [21:0] total;

    // |re| + |im| + 32 stays below 2^22, so the clamp to 65535 never acts after the shift
    total = 22'(re < 0 ? -re : re) + 22'(im < 0 ? -im : im) + 22'd32;
    magnitude = total[21:6];
  endfunction

  logic signed [21:0] even_plus_re [2];
  logic signed [21:0] even_plus_im [2];
  logic signed [21:0] even_minus_re [2];
  logic signed [21:0] even_minus_im [2];
  logic signed [21:0] odd_plus_re [2];
  logic signed [21:0] odd_plus_im [2];
  logic signed [21:0] odd_minus_re [2];
  logic signed [21:0] odd_minus_im [2];

  always_comb begin
    even_plus_re[0] = 22'(x_u_re[0]) + 22'(x_u_re[2]);
    even_plus_im[0] = 22'(x_u_im[0]) + 22'(x_u_im[2]);
    even_minus_re[0] = 22'(x_u_re[0]) - 22'(x_u_re[2]);
    even_minus_im[0] = 22'(x_u_im[0]) - 22'(x_u_im[2]);
    odd_plus_re[0] = 22'(x_u_re[1]) + 22'(x_u_re[3]);
    odd_plus_im[0] = 22'(x_u_im[1]) + 22'(x_u_im[3]);
    odd_minus_re[0] = 22'(x_u_re[1]) - 22'(x_u_re[3]);
    odd_minus_im[0] = 22'(x_u_im[1]) - 22'(x_u_im[3]);

    even_plus_re[1] = 22'(x_u_re[0]) + 22'(x_u_im[2]);
    even_plus_im[1] = 22'(x_u_im[0]) - 22'(x_u_re[2]);
    even_minus_re[1] = 22'(x_u_re[0]) - 22'(x_u_im[2]);
    even_minus_im[1] = 22'(x_u_im[0]) + 22'(x_u_re[2]);
    odd_plus_re[1] = 22'(y_u1_re) + 22'(y_u3_re);
    odd_plus_im[1] = 22'(y_u1_im) + 22'(y_u3_im);
    odd_minus_re[1] = 22'(y_u1_re) - 22'(y_u3_re);
    odd_minus_im[1] = 22'(y_u1_im) - 22'(y_u3_im);
  end

  always_ff @(posedge metric_clk) begin
    // d1 = 2, 3, 0, 1 give h - d0 = 0, 4, 8, 12
    for (int b = 0; b < 2; b++) begin
      metric[b] <= magnitude(even_plus_re[b] - odd_plus_re[b], even_plus_im[b] - odd_plus_im[b]);
      metric[b + 2] <= magnitude(even_minus_re[b] - odd_minus_im[b], even_minus_im[b] + odd_minus_re[b]);
      metric[b + 4] <= magnitude(even_plus_re[b] + odd_plus_re[b], even_plus_im[b] + odd_plus_im[b]);
      metric[b + 6] <= magnitude(even_minus_re[b] + odd_minus_im[b], even_minus_im[b] - odd_minus_re[b]);
    end
  end

  // best of the eight, the lower h on a tie
  logic [15:0] group_metric;
  logic [2:0]  group_index;

  always_comb begin
    logic [15:0] pair_metric [4];
    logic [2:0]  pair_index [4];
    logic [15:0] quad_metric [2];
    logic [2:0]  quad_index [2];

    for (int i = 0; i < 4; i++) begin
      if (metric[2 * i + 1] > metric[2 * i]) begin
        pair_metric[i] = metric[2 * i + 1];
        pair_index[i] = 3'(2 * i + 1);
      end else begin
        pair_metric[i] = metric[2 * i];
        pair_index[i] = 3'(2 * i);
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (pair_metric[2 * i + 1] > pair_metric[2 * i]) begin
        quad_metric[i] = pair_metric[2 * i + 1];
        quad_index[i] = pair_index[2 * i + 1];
      end else begin
        quad_metric[i] = pair_metric[2 * i];
        quad_index[i] = pair_index[2 * i];
      end
    end
    if (quad_metric[1] > quad_metric[0]) begin
      group_metric = quad_metric[1];
      group_index = quad_index[1];
    end else begin
      group_metric = quad_metric[0];
      group_index = quad_index[0];
    end
  end

  logic [15:0] even_metric;
  logic [2:0]  even_index;
  logic [15:0] odd_metric;
  logic [2:0]  odd_index;

  always_ff @(posedge metric_clk) begin
    if (stage[6]) begin
      even_metric <= group_metric;
      even_index <= group_index;
    end
    odd_metric <= group_metric;
    odd_index <= group_index;
  end

  // final choice and the symbol that the window was formed for
  // the symbol has moved down one place for each later symbol already shifted in
  logic        odd_wins;
  logic [1:0]  later_symbols;
  logic [4:0]  symbol_position;

  assign odd_wins = (odd_metric > even_metric) || (odd_metric == even_metric && odd_index < even_index);
  assign later_symbols = 2'(stage[2] + stage[3] + stage[4] + stage[5] + stage[6]);
  assign symbol_position = 5'd31 - 5'(later_symbols);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage[8];
    end
  end

  // result_i and result_q are read only with result_valid
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage[8]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_i <= window_i[symbol_position];
    result_q <= window_q[symbol_position];
  end

  // a choice at either end of the bank, h = 0 or 15, goes to the end that the quarter test gives
  logic [3:0] chosen_hypothesis;

  assign chosen_hypothesis = odd_wins ? {odd_index, 1'b1} : {even_index, 1'b0};

  always_ff @(posedge metric_clk) begin
    result_metric <= odd_wins ? odd_metric : even_metric;
    result_hypothesis <= (chosen_hypothesis == 4'd0 || chosen_hypothesis == 4'd15)
                         ? {4{!negative_end_late}} : chosen_hypothesis;
  end

endmodule
