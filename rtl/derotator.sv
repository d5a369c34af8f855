module derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  input  logic [15:0] in_index,
  input  logic        seed_valid,
  input  logic [3:0]  seed,
  input  logic        lock_lost,
  input  logic [31:0] cfg_sync_word,
  input  logic [15:0] cfg_pilot_offset,
  input  logic [15:0] cfg_pilot_length,
  input  logic [15:0] cfg_tmcc_offset,
  input  logic [15:0] cfg_tmcc_length,
  input  logic [7:0]  cfg_llr_scale,
  output logic        frame_start,
  output logic        llr_valid,
  output logic [5:0]  llr,
  output logic        llr_first,
  input  logic        scan_en
);

  // r * (-j)^turn
  function automatic logic signed [21:0] quarter_rotate(input logic signed [9:0] re, input logic signed [9:0] im,
                                                         input logic [1:0] turn);
    logic signed [10:0] wide_re;
    logic signed [10:0] wide_im;

    wide_re = 11'(re);
    wide_im = 11'(im);
    case (turn)
      2'd0:    quarter_rotate = {wide_re, wide_im};
      2'd1:    quarter_rotate = {wide_im, -wide_re};
      2'd2:    quarter_rotate = {-wide_re, -wide_im};
      default: quarter_rotate = {-wide_im, wide_re};
    endcase
  endfunction

  // to nearest, ties away from zero
  function automatic logic signed [10:0] round_256(input logic signed [18:0] value);
    logic signed [18:0] biased;

    biased = value + 19'sd127 + 19'(value >= 0);
    round_256 = biased[18:8];
  endfunction

  function automatic logic signed [7:0] clamp_error(input logic signed [11:0] value);
    if (value > 12'sd127) begin
      clamp_error = 8'sd127;
    end else if (value < -12'sd128) begin
      clamp_error = -8'sd128;
    end else begin
      clamp_error = value[7:0];
    end
  endfunction

  function automatic logic signed [5:0] clamp_llr(input logic signed [10:0] value);
    if (value > 11'sd31) begin
      clamp_llr = 6'sd31;
    end else if (value < -11'sd31) begin
      clamp_llr = -6'sd31;
    end else begin
      clamp_llr = value[5:0];
    end
  endfunction

  // field of the symbol
  // symbols 0 to 31 are always the sync field, and the pilot field wins over the tmcc field
  logic        running;
  logic        accept;
  logic        is_sync;
  logic        is_pilot;
  logic        is_tmcc;
  logic [16:0] pilot_end;
  logic [16:0] tmcc_end;
  logic        before_pilot_end;
  logic        before_tmcc_end;
  logic        in_pilot_field;
  logic        in_tmcc_field;

  assign accept = running && in_valid && !lock_lost;
  assign pilot_end = 17'(cfg_pilot_offset) + 17'(cfg_pilot_length);
  assign tmcc_end = 17'(cfg_tmcc_offset) + 17'(cfg_tmcc_length);
  assign before_pilot_end = 17'(in_index) < pilot_end;
  assign before_tmcc_end = 17'(in_index) < tmcc_end;
  assign in_pilot_field = in_index >= cfg_pilot_offset && before_pilot_end;
  assign in_tmcc_field = in_index >= cfg_tmcc_offset && before_tmcc_end;
  assign is_sync = in_index < 16'd32;
  assign is_pilot = !is_sync && in_pilot_field;
  assign is_tmcc = !is_sync && !in_pilot_field && in_tmcc_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (lock_lost) begin
      running <= 1'b0;
    end else if (seed_valid) begin
      running <= 1'b1;
    end
  end

  // field symbols
  // A symbol takes the field path when it is a sync symbol, or when the symbol before it lay short
  // of a field's end or is unknown after a reset, a seed or a loss of lock. Main-signal symbols in a
  // gap between fields and the first one after them are taken too, so that the gate enable never
  // waits for the field comparators.
  logic index_unknown;
  logic field_possible;
  logic take_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_unknown <= 1'b1;
      field_possible <= 1'b1;
    end else begin
      if (seed_valid || lock_lost) begin
        index_unknown <= 1'b1;
      end else if (accept) begin
        index_unknown <= 1'b0;
      end
      field_possible <= index_unknown || before_pilot_end || before_tmcc_end;
    end
  end

  assign take_field = accept && (is_sync || field_possible);

  // clock gates
  // The field gate opens for every stage of a field symbol and for the clears at seed and loss of
  // lock. A pilot's second multiplier cycle is covered by product_valid, which is high with
  // second_valid, and its last polarity step by third_valid. The NCO's two gates open only in the
  // cycles in which its registers load.
  logic rotate_valid;
  logic rotate_field;
  logic error_valid;
  logic error_field;
  logic post_valid;
  logic product_valid;
  logic third_valid;
  logic field_enable;
  logic field_clk;
  logic step_clk;
  logic phase_clk;

  assign field_enable = take_field || rotate_field || error_field || post_valid || product_valid || third_valid
                        || seed_valid || lock_lost;

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (field_enable),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (rotate_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (error_valid || seed_valid),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  // stage 1 registers
  logic signed [9:0] rotate_i;
  logic signed [9:0] rotate_q;
  logic [1:0]        rotate_turn;
  logic              rotate_sync;
  logic              rotate_pilot;
  logic              rotate_tmcc;
  logic              rotate_last_pilot;
  logic              rotate_slot_start;
  logic              rotate_sync_end;
  logic              rotate_sync_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
      rotate_field <= 1'b0;
    end else begin
      rotate_valid <= accept;
      rotate_field <= take_field;
    end
  end

  always_ff @(posedge field_clk) begin
    rotate_i <= in_i;
    rotate_q <= in_q;
    rotate_turn <= in_index[1:0];
    rotate_sync <= is_sync;
    rotate_pilot <= is_pilot;
    rotate_tmcc <= is_tmcc;
    rotate_last_pilot <= is_pilot && 17'(in_index) == pilot_end - 17'd1;
    rotate_slot_start <= in_index == 16'd0;
    rotate_sync_end <= in_index == 16'd31;
    rotate_sync_bit <= cfg_sync_word[5'd31 - in_index[4:0]];
  end

  // loop, first cycle: sine table and products
  // p = 1024 t + f turns a by (-j)^t exactly, and the table covers f alone. The rounding bias
  // of 128 is added here so that the second cycle needs no carry for it. The rotation reads
  // rotate_phase, a copy of phase[19:8] taken with each field symbol, so that the table and the
  // products hold still while the NCO runs through the main signal.
  logic        [19:0] phase;
  logic        [19:0] phase_update;
  logic        [11:0] rotate_phase;
  logic signed [19:0] integ;
  logic signed [17:0] seed_step;
  logic signed [10:0] turned_re;
  logic signed [10:0] turned_im;
  logic        [8:0]  cosine;
  logic        [8:0]  sine;
  logic signed [9:0]  cosine_signed;
  logic signed [9:0]  sine_signed;

  assign {turned_re, turned_im} = quarter_rotate(rotate_i, rotate_q, rotate_turn + rotate_phase[11:10]);

  derotator_sine_table u_sine_table (
    .angle  (rotate_phase[9:0]),
    .cosine (cosine),
    .sine   (sine)
  );

  assign cosine_signed = 10'(cosine);
  assign sine_signed = 10'(sine);

  logic signed [18:0] product_re;
  logic signed [18:0] product_im;
  logic        [19:0] phase_step;
  logic        [19:0] phase_free;
  logic               error_sync;
  logic               error_pilot;
  logic               error_tmcc;
  logic               error_last_pilot;
  logic               error_slot_start;
  logic               error_sync_end;
  logic               error_sync_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_field <= 1'b0;
    end else begin
      error_valid <= rotate_valid && !lock_lost;
      error_field <= rotate_field && !lock_lost;
    end
  end

  always_ff @(posedge step_clk) begin
    phase_step <= phase + 20'(seed_step);
    phase_free <= phase + 20'(seed_step) + 20'(integ);
  end

  always_ff @(posedge field_clk) begin
    product_re <= 19'(turned_re * cosine_signed) + 19'(turned_im * sine_signed) + 19'sd128;
    product_im <= 19'(turned_im * cosine_signed) - 19'(turned_re * sine_signed) + 19'sd128;
    error_sync <= rotate_sync;
    error_pilot <= rotate_pilot;
    error_tmcc <= rotate_tmcc;
    error_last_pilot <= rotate_last_pilot;
    error_slot_start <= rotate_slot_start;
    error_sync_end <= rotate_sync_end;
    error_sync_bit <= rotate_sync_bit;
  end

  // loop, second cycle: rounding, phase error, integrator and phase
  // a product p + 128 gives round(p / 256) as its upper bits, less one where p is a negative tie
  logic signed [10:0] y_re;
  logic signed [10:0] y_im;
  logic               y_re_negative_tie;
  logic               y_im_negative_tie;
  logic signed [7:0]  error;
  logic               loop_tmcc;
  logic               loop_last_pilot;
  logic signed [20:0] integ_sum;
  logic signed [19:0] integ_next;
  logic        [19:0] phase_next;

  assign y_re_negative_tie = product_re[7:0] == 8'd0 && product_re <= 0;
  assign y_im_negative_tie = product_im[7:0] == 8'd0 && product_im <= 0;
  assign y_re = product_re[18:8] - 11'(y_re_negative_tie);
  assign y_im = product_im[18:8] - 11'(y_im_negative_tie);

  // |y| stays within 724, so the saturation of y to 1023 never acts. y_re >= 0 is p + 128 > 0.
  assign error = product_re > 0 ? clamp_error(12'(y_im)) : clamp_error(-12'(y_im));
  assign integ_sum = 21'(integ) + 21'(error);

  always_comb begin
    if (integ_sum > 21'sd524287) begin
      integ_next = 20'sd524287;
    end else if (integ_sum < -21'sd524288) begin
      integ_next = -20'sd524288;
    end else begin
      integ_next = integ_sum[19:0];
    end
  end

  // pilot sum as Re + Im and Re - Im, whose signs give the quadrant without magnitudes
  logic signed [27:0] pilot_sum;
  logic signed [27:0] pilot_difference;
  logic signed [27:0] pilot_sum_next;
  logic signed [27:0] pilot_difference_next;
  logic [1:0]         quadrant;

  assign pilot_sum_next = pilot_sum + 28'(y_re) + 28'(y_im);
  assign pilot_difference_next = pilot_difference + 28'(y_re) - 28'(y_im);

  // n = 0 where Re >= |Im|, 1 where Im > |Re|, 2 where -Re >= |Im|, else 3
  always_comb begin
    if (pilot_difference_next >= 0 && pilot_sum_next >= 0) begin
      quadrant = 2'd0;
    end else if (pilot_difference_next < 0 && pilot_sum_next > 0) begin
      quadrant = 2'd1;
    end else if (pilot_difference_next <= 0 && pilot_sum_next <= 0) begin
      quadrant = 2'd2;
    end else begin
      quadrant = 2'd3;
    end
  end

  // the error flags keep the last field symbol's values through the main signal, so every use is
  // qualified by error_field
  assign loop_tmcc = error_field && error_tmcc;
  assign loop_last_pilot = error_field && error_last_pilot;

  always_comb begin
    if (loop_tmcc) begin
      phase_next = phase_step + integ_next + (20'(error) <<< 7);
    end else if (loop_last_pilot) begin
      phase_next = phase_free + {quadrant, 18'd0};
    end else begin
      phase_next = phase_free;
    end
  end

  always_comb begin
    if (seed_valid) begin
      phase_update = '0;
    end else if (error_valid) begin
      phase_update = phase_next;
    end else begin
      phase_update = phase;
    end
  end

  // nco
  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      integ <= '0;
      seed_step <= '0;
    end else begin
      phase <= phase_update;
      if (seed_valid) begin
        integ <= '0;
        seed_step <= 18'({seed, 13'd0}) - 18'sd65536;
      end else if (loop_tmcc) begin
        integ <= integ_next;
      end
    end
  end

  always_ff @(posedge field_clk) begin
    rotate_phase <= phase_update[19:8];
  end

  always_ff @(posedge field_clk) begin
    if (seed_valid || (error_field && error_slot_start)) begin
      pilot_sum <= '0;
      pilot_difference <= '0;
    end else if (error_field && error_pilot) begin
      pilot_sum <= pilot_sum_next;
      pilot_difference <= pilot_difference_next;
    end
  end

  // stage 3 registers
  // only field symbols go on from here, since a main-signal symbol changes nothing past the NCO
  logic signed [10:0] post_re;
  logic signed [10:0] post_im;
  logic               post_sync;
  logic               post_pilot;
  logic               post_tmcc;
  logic               post_last_pilot;
  logic               post_slot_start;
  logic               post_sync_end;
  logic               post_sync_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
    end else begin
      post_valid <= error_field && !lock_lost;
    end
  end

  always_ff @(posedge field_clk) begin
    post_re <= y_re;
    post_im <= y_im;
    post_sync <= error_sync;
    post_pilot <= error_pilot;
    post_tmcc <= error_tmcc;
    post_last_pilot <= error_last_pilot;
    post_slot_start <= error_slot_start;
    post_sync_end <= error_sync_end;
    post_sync_bit <= error_sync_bit;
  end

  // sync sum of the slot
  logic signed [15:0] sync_re;
  logic signed [15:0] sync_im;
  logic               sync_started;
  logic               sync_complete;
  logic signed [15:0] sync_re_base;
  logic signed [15:0] sync_im_base;
  logic signed [15:0] signed_re;
  logic signed [15:0] signed_im;

  assign sync_re_base = post_slot_start ? 16'sd0 : sync_re;
  assign sync_im_base = post_slot_start ? 16'sd0 : sync_im;
  assign signed_re = post_sync_bit ? -16'(post_re) : 16'(post_re);
  assign signed_im = post_sync_bit ? -16'(post_im) : 16'(post_im);

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_re <= '0;
      sync_im <= '0;
      sync_started <= 1'b0;
      sync_complete <= 1'b0;
    end else if (seed_valid || lock_lost) begin
      sync_re <= '0;
      sync_im <= '0;
      sync_started <= 1'b0;
      sync_complete <= 1'b0;
    end else if (post_valid && post_sync) begin
      sync_re <= sync_re_base + signed_re;
      sync_im <= sync_im_base + signed_im;
      if (post_slot_start) begin
        sync_started <= 1'b1;
        sync_complete <= 1'b0;
      end else if (post_sync_end && sync_started) begin
        sync_complete <= 1'b1;
      end
    end
  end

  // one multiplier, two cycles a symbol
  // A pilot adds Re Ysync * y_re, then Im Ysync * y_im, to the polarity sum, which is the dot
  // product of the slot's Ysync and Ypilot once its last pilot is in. A TMCC symbol takes
  // y_re * LLR_SCALE in the first cycle.
  logic               second_valid;
  logic               second_last_pilot;
  logic signed [10:0] second_im;
  logic signed [15:0] factor_a;
  logic signed [10:0] factor_b;
  logic signed [26:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= post_valid && post_pilot && !lock_lost;
    end
  end

  always_ff @(posedge field_clk) begin
    second_im <= post_im;
    second_last_pilot <= post_last_pilot;
  end

  always_comb begin
    if (second_valid) begin
      factor_a = sync_im;
      factor_b = second_im;
    end else if (post_pilot) begin
      factor_a = sync_re;
      factor_b = post_re;
    end else begin
      factor_a = 16'(cfg_llr_scale);
      factor_b = post_re;
    end
  end

  always_ff @(posedge field_clk) begin
    product <= 27'(factor_a * factor_b);
  end

  logic               product_pilot;
  logic               product_tmcc;
  logic               product_slot_start;
  logic               third_last_pilot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      product_valid <= post_valid && !lock_lost;
      third_valid <= second_valid && !lock_lost;
    end
  end

  always_ff @(posedge field_clk) begin
    product_pilot <= post_pilot;
    product_tmcc <= post_tmcc;
    product_slot_start <= post_slot_start;
    third_last_pilot <= second_last_pilot;
  end

  // polarity sum and frame decision
  logic signed [42:0] polarity;
  logic signed [42:0] polarity_next;
  logic               frame_open;

  assign polarity_next = polarity + 43'(product);

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      polarity <= '0;
    end else if (seed_valid || lock_lost) begin
      polarity <= '0;
    end else if (product_valid && product_slot_start) begin
      polarity <= '0;
    end else if ((product_valid && product_pilot) || third_valid) begin
      polarity <= polarity_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      if (seed_valid || lock_lost) begin
        frame_open <= 1'b0;
      end else if (third_valid && third_last_pilot && sync_complete && polarity_next < 0) begin
        frame_open <= 1'b1;
        frame_start <= 1'b1;
      end else if (product_valid && (product_slot_start || product_tmcc)) begin
        frame_open <= 1'b0;
      end
    end
  end

  // llr
  logic signed [18:0] scaled;

  assign scaled = product[18:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= product_valid && product_tmcc && !lock_lost;
    end
  end

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      llr <= '0;
      llr_first <= 1'b0;
    end else if (product_valid && product_tmcc) begin
      llr <= clamp_llr(round_256(scaled));
      llr_first <= frame_open;
    end
  end

endmodule
