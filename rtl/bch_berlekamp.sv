module bch_berlekamp (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst_n,
  input  logic        begin_decode,
  input  logic        begin_rescale,
  input  logic        abort,
  output logic        done,
  output logic [4:0]  length,
  output logic        convert,
  output logic [3:0]  convert_select,
  input  logic [1:0]  serial_bits,
  output logic        hold_load,
  output logic [15:0] hold_value,
  output logic [3:0]  read_select,
  input  logic [15:0] syndrome,
  output logic        ring_rotate,
  output logic [15:0] ring_tail,
  input  logic [15:0] ring_head,
  input  logic        scan_en
);

  // alpha^(4q+2) for the conversions, then alpha^-12341 and alpha^-12342 for the Chien start
  localparam logic [15:0] CONSTANT [16] = '{
    16'h0004, 16'h0040, 16'h0400, 16'h4000, 16'h00B4, 16'h0B40, 16'hB400, 16'h411F,
    16'h1144, 16'h146D, 16'h46FD, 16'h6F64, 16'h2AAD, 16'h9540, 16'h0000, 16'h0000
  };

  // alpha^(2q+1)
  localparam logic [15:0] ROOT [16] = '{
    16'h0002, 16'h0008, 16'h0020, 16'h0080, 16'h0200, 16'h0800, 16'h2000, 16'h8000,
    16'h005A, 16'h0168, 16'h05A0, 16'h1680, 16'h0000, 16'h0000, 16'h0000, 16'h0000
  };

  typedef enum logic [2:0] {
    IDLE,
    CONVERT,
    DELTA,
    DELTA_END,
    UPDATE,
    SCALE
  } state_t;

  state_t     state;
  logic       rescale;
  logic [3:0] index;
  logic [3:0] term;
  logic [3:0] count;
  logic [2:0] squares;
  logic       half;
  logic       case_one;

  logic [15:0] acc;
  logic [15:0] temp;
  logic [15:0] gamma;
  logic [15:0] delta;
  logic [15:0] delay_one;
  logic [15:0] delay_two;
  logic [15:0] d_ring [13];

  // discrepancy term: S(r + 1 - term) = S(odd)^(2^power)
  function automatic logic [7:0] term_decode(input logic [3:0] iteration, input logic [3:0] position, input logic [4:0] size);
    logic [5:0] syndrome_index;
    logic       valid;
    logic [2:0] exponent;
    syndrome_index = 6'({iteration, 1'b1}) - 6'(position);
    valid = !syndrome_index[5] && syndrome_index != 6'd0 && 5'(position) <= size;
    casez (syndrome_index[4:0])
      5'b????1: exponent = 3'd0;
      5'b???10: exponent = 3'd1;
      5'b??100: exponent = 3'd2;
      5'b?1000: exponent = 3'd3;
      default:  exponent = 3'd4;
    endcase
    return {valid, exponent, 4'(syndrome_index[4:0] >> (exponent + 3'd1))};
  endfunction

  // the decode of the next term is registered to keep the subtraction and the syndrome
  // select out of the multiplier's cycle, and term 0 always reads S(r + 1)
  logic [7:0] next_decode;
  logic       term_valid;
  logic [2:0] power;

  assign term_valid = term == 4'd0 || next_decode[7];
  assign power = term == 4'd0 ? 3'd0 : next_decode[6:4];
  assign read_select = term == 4'd0 ? index : next_decode[3:0];

  logic term_done;
  logic square_step;

  always_comb begin
    term_done = 1'b0;
    square_step = 1'b0;
    if (state == DELTA) begin
      if (!term_valid || squares == power) begin
        term_done = 1'b1;
      end else begin
        square_step = 1'b1;
      end
    end
  end

  // multiplier operands
  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic [15:0] product;
  logic [3:0]  constant_select;

  always_comb begin
    if (state == CONVERT) begin
      constant_select = index;
    end else if (rescale) begin
      constant_select = 4'd13;
    end else begin
      constant_select = 4'd12;
    end
  end

  always_comb begin
    operand_a = temp;
    operand_b = ring_head;
    case (state)
      CONVERT: begin
        operand_a = acc;
        operand_b = CONSTANT[constant_select];
      end
      DELTA: begin
        if (power == 3'd0) begin
          operand_a = syndrome;
        end else if (squares == 3'd0) begin
          operand_a = syndrome;
          operand_b = syndrome;
        end else if (squares != power) begin
          operand_b = temp;
        end
      end
      UPDATE: begin
        if (half) begin
          operand_a = delta;
          operand_b = d_ring[0];
        end else begin
          operand_a = gamma;
        end
      end
      SCALE: begin
        if (!half) begin
          operand_b = CONSTANT[constant_select];
        end
      end
      default: begin
      end
    endcase
  end

  bch_gf_multiply u_multiply (
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // control
  logic conversion_end;
  logic iteration_end;
  logic ring_init;

  assign convert = state == CONVERT && count != 4'd8;
  assign convert_select = index;
  assign hold_load = state == CONVERT && count == 4'd8;
  assign hold_value = acc;
  assign conversion_end = hold_load && index == 4'd11;
  assign iteration_end = state == UPDATE && half && term == 4'd12;
  assign ring_init = state == CONVERT && (index == 4'd0 || (index == 4'd1 && count <= 4'd3));

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      rescale <= 1'b0;
      index <= '0;
      term <= '0;
      count <= '0;
      squares <= '0;
      half <= 1'b0;
      case_one <= 1'b0;
      next_decode <= '0;
      length <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          index <= '0;
          term <= '0;
          count <= '0;
          squares <= '0;
          half <= 1'b0;
          if (begin_decode) begin
            state <= CONVERT;
            rescale <= 1'b0;
            length <= '0;
          end else if (begin_rescale) begin
            state <= SCALE;
            rescale <= 1'b1;
          end
        end

        CONVERT: begin
          if (count == 4'd8) begin
            count <= '0;
            index <= index + 4'd1;
          end else begin
            count <= count + 4'd1;
          end
          if (conversion_end) begin
            state <= DELTA;
            index <= '0;
          end
        end

        DELTA: begin
          if (term_done) begin
            next_decode <= term_decode(index, term + 4'd1, length);
            squares <= '0;
            term <= term + 4'd1;
            if (term == 4'd12) begin
              state <= DELTA_END;
            end
          end else begin
            squares <= squares + 3'd1;
          end
        end

        DELTA_END: begin
          case_one <= acc != 16'h0000 && length <= 5'(index);
          state <= UPDATE;
          term <= '0;
          half <= 1'b0;
        end

        UPDATE: begin
          half <= !half;
          if (half) begin
            term <= term + 4'd1;
          end
          if (iteration_end) begin
            term <= '0;
            index <= index + 4'd1;
            if (case_one) begin
              length <= 5'({index, 1'b1}) - length;
            end
            if (index == 4'd11) begin
              state <= SCALE;
            end else begin
              state <= DELTA;
            end
          end
        end

        SCALE: begin
          if (term == 4'd0) begin
            term <= 4'd1;
            half <= 1'b0;
          end else begin
            half <= !half;
            if (half) begin
              term <= term + 4'd1;
              if (term == 4'd12) begin
                state <= IDLE;
                done <= 1'b1;
              end
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (abort) begin
        state <= IDLE;
      end
    end
  end

  // locator ring
  always_comb begin
    ring_rotate = 1'b0;
    ring_tail = ring_head;
    if (ring_init) begin
      ring_rotate = 1'b1;
      ring_tail = {15'd0, index == 4'd0 && count == 4'd0};
    end else if (term_done) begin
      ring_rotate = 1'b1;
    end else if (state == UPDATE && half) begin
      ring_rotate = 1'b1;
      ring_tail = acc ^ product;
    end else if (state == SCALE && term == 4'd0) begin
      ring_rotate = 1'b1;
    end else if (state == SCALE && half) begin
      ring_rotate = 1'b1;
      ring_tail = product;
    end
  end

  // accumulator
  logic        acc_clk;
  logic        acc_enable;
  logic [15:0] acc_next;

  always_comb begin
    acc_enable = 1'b0;
    acc_next = product;
    if (state == IDLE) begin
      acc_enable = begin_decode;
      acc_next = '0;
    end else if (state == CONVERT) begin
      acc_enable = 1'b1;
      if (count == 4'd8) begin
        acc_next = '0;
      end else begin
        acc_next = product ^ (serial_bits[1] ? ROOT[index] : 16'h0000) ^ {15'd0, serial_bits[0]};
      end
    end else if (state == DELTA) begin
      acc_enable = term_done && term_valid;
      if (term != 4'd0) begin
        acc_next = acc ^ product;
      end
    end else if (state == UPDATE) begin
      acc_enable = !half;
    end
  end

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= acc_next;
  end

  // squares and powers
  logic temp_clk;
  logic temp_enable;

  assign temp_enable = square_step || (state == SCALE && !half);

  clock_gate u_temp_gate (
    .clk         (clk),
    .enable      (temp_enable),
    .test_enable (scan_en),
    .gated_clk   (temp_clk)
  );

  always_ff @(posedge temp_clk) begin
    if (state == SCALE && term == 4'd0) begin
      temp <= 16'h0001;
    end else begin
      temp <= product;
    end
  end

  // gamma and delta
  logic gamma_clk;
  logic delta_clk;

  clock_gate u_gamma_gate (
    .clk         (clk),
    .enable      ((state == IDLE && begin_decode) || (iteration_end && case_one)),
    .test_enable (scan_en),
    .gated_clk   (gamma_clk)
  );

  always_ff @(posedge gamma_clk) begin
    if (state == IDLE) begin
      gamma <= 16'h0001;
    end else begin
      gamma <= delta;
    end
  end

  clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (state == DELTA_END),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta <= acc;
  end

  // x^2 B ring and its two-step delay line
  logic d_clk;
  logic delay_clk;
  logic d_rotate;

  assign d_rotate = ring_init || (state == UPDATE && half);

  clock_gate u_d_gate (
    .clk         (clk),
    .enable      (d_rotate),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    for (int k = 0; k < 12; k++) begin
      d_ring[k] <= d_ring[k + 1];
    end
    if (ring_init) begin
      d_ring[12] <= {15'd0, index == 4'd0 && count == 4'd1};
    end else begin
      d_ring[12] <= delay_two;
    end
  end

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (state == DELTA_END || (state == UPDATE && half)),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (state == DELTA_END) begin
      delay_one <= '0;
      delay_two <= '0;
    end else begin
      delay_one <= case_one ? ring_head : d_ring[0];
      delay_two <= delay_one;
    end
  end

endmodule
