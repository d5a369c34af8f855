module bch_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [13:0] ews_position,
  output logic        hd_read,
  output logic [10:0] hd_address,
  input  logic        hd_valid,
  input  logic [16:0] hd_bits,
  input  logic        abandon,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic        word_last,
  output logic        word_error,
  output logic        cut,
  output logic        result_valid,
  output logic        success,
  output logic [3:0]  error_count,
  output logic        ews_bit,
  output logic [15:0] bch_cycles,
  output logic        memory_release,
  input  logic        scan_en
);

  typedef enum logic [2:0] {
    IDLE,
    SYNDROME,
    LOCATE,
    SEARCH,
    RESULT,
    RESCALE,
    READOUT
  } phase_t;

  phase_t phase;

  logic        stream_begin;
  logic        stream_advance;
  logic        filling;
  logic [1:0]  in_flight;
  logic        pair_valid;
  logic        pair_first;
  logic        pair_second;
  logic        pair_last;
  logic        locate_done;
  logic [4:0]  length;
  logic        convert;
  logic [3:0]  convert_select;
  logic [1:0]  serial_bits;
  logic        hold_load;
  logic [15:0] hold_value;
  logic [3:0]  read_select;
  logic [15:0] syndrome;
  logic        ring_rotate;
  logic [15:0] ring_tail;
  logic [15:0] ring_head;
  logic        root_first;
  logic        root_second;
  logic        readout_advance;
  logic        finished;
  logic        abort;
  logic        search_end;

  // root clock
  // start opens the gate in its own cycle. active keeps it open for the cycle after the return
  // to IDLE, in which cut, memory_release and the locator's done fall.
  // The submodules' own gates run from clk, not root_clk, to keep one gate on every clock path.
  // Each of their enables is low while phase is IDLE, so a change to one must keep it so.
  logic active;
  logic root_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= start || phase != IDLE;
    end
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (start || active),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // abandon counts from the result on, and loses to a last word taken in the same cycle
  assign abort = abandon && (phase == RESCALE || phase == READOUT) && !finished;
  assign stream_begin = (phase == IDLE && start) || (phase == RESCALE && locate_done && !abort);
  assign stream_advance = phase == SYNDROME || readout_advance;

  bch_stream u_stream (
    .clk         (clk),
    .root_clk    (root_clk),
    .rst_n       (rst_n),
    .begin_pass  (stream_begin),
    .tmcc_only   (phase == RESCALE),
    .abort       (abort),
    .advance     (stream_advance),
    .hd_read     (hd_read),
    .hd_address  (hd_address),
    .hd_valid    (hd_valid),
    .hd_bits     (hd_bits),
    .filling     (filling),
    .in_flight   (in_flight),
    .pair_valid  (pair_valid),
    .pair_first  (pair_first),
    .pair_second (pair_second),
    .pair_last   (pair_last),
    .scan_en     (scan_en)
  );

  bch_syndrome u_syndrome (
    .clk            (clk),
    .clear          (phase == SYNDROME && filling),
    .update         (phase == SYNDROME && pair_valid),
    .pair_first     (pair_first),
    .pair_second    (pair_second),
    .convert        (convert),
    .convert_select (convert_select),
    .serial_bits    (serial_bits),
    .hold_load      (hold_load),
    .hold_value     (hold_value),
    .read_select    (read_select),
    .syndrome       (syndrome),
    .scan_en        (scan_en)
  );

  bch_berlekamp u_berlekamp (
    .clk            (clk),
    .root_clk       (root_clk),
    .rst_n          (rst_n),
    .begin_decode   (phase == SYNDROME && pair_valid && pair_last),
    .begin_rescale  (phase == RESULT),
    .abort          (abort),
    .done           (locate_done),
    .length         (length),
    .convert        (convert),
    .convert_select (convert_select),
    .serial_bits    (serial_bits),
    .hold_load      (hold_load),
    .hold_value     (hold_value),
    .read_select    (read_select),
    .syndrome       (syndrome),
    .ring_rotate    (ring_rotate),
    .ring_tail      (ring_tail),
    .ring_head      (ring_head),
    .scan_en        (scan_en)
  );

  bch_chien u_chien (
    .clk         (clk),
    .rotate      (ring_rotate),
    .tail        (ring_tail),
    .step        (phase == SEARCH || (phase == READOUT && pair_valid)),
    .head        (ring_head),
    .root_first  (root_first),
    .root_second (root_second),
    .scan_en     (scan_en)
  );

  bch_readout u_readout (
    .clk           (clk),
    .root_clk      (root_clk),
    .rst_n         (rst_n),
    .begin_readout (phase == RESCALE && locate_done && !abort),
    .abort         (abort),
    .failed        (!success),
    .in_flight     (in_flight),
    .advance       (readout_advance),
    .pair_valid    (phase == READOUT && pair_valid),
    .pair_first    (pair_first ^ (success && root_first)),
    .pair_second   (pair_second ^ (success && root_second)),
    .pair_last     (pair_last),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_error    (word_error),
    .finished      (finished),
    .scan_en       (scan_en)
  );

  // phase sequence and counters
  logic [12:0] pair_index;
  logic [3:0]  root_count;
  logic [15:0] cycle_count;
  logic        ews_hard;
  logic        ews_flip;
  logic        ews_pair;
  logic        decoded;

  assign ews_pair = pair_index == ews_position[13:1];
  assign search_end = phase == SEARCH && pair_index == 13'd6170;

  // a length above 12 never matches, because a locator with a nonzero constant term and
  // degree 12 or less has at most 12 roots
  assign decoded = 5'(root_count) == length;

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      pair_index <= '0;
      root_count <= '0;
      cycle_count <= '0;
      ews_hard <= 1'b0;
      ews_flip <= 1'b0;
      result_valid <= 1'b0;
      success <= 1'b0;
      error_count <= '0;
      ews_bit <= 1'b0;
      bch_cycles <= '0;
      cut <= 1'b0;
      memory_release <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      cut <= 1'b0;
      memory_release <= 1'b0;
      if (phase != IDLE) begin
        cycle_count <= cycle_count + 16'd1;
      end

      case (phase)
        IDLE: begin
          pair_index <= '0;
          root_count <= '0;
          ews_hard <= 1'b0;
          ews_flip <= 1'b0;
          if (start) begin
            phase <= SYNDROME;
            cycle_count <= 16'd1;
          end
        end

        SYNDROME: begin
          if (pair_valid) begin
            pair_index <= pair_index + 13'd1;
            if (ews_pair) begin
              ews_hard <= ews_position[0] ? pair_second : pair_first;
            end
            if (pair_last) begin
              phase <= LOCATE;
            end
          end
        end

        LOCATE: begin
          pair_index <= '0;
          if (locate_done) begin
            phase <= SEARCH;
          end
        end

        SEARCH: begin
          pair_index <= pair_index + 13'd1;
          root_count <= root_count + 4'(root_first) + 4'(root_second);
          if (ews_pair) begin
            ews_flip <= ews_position[0] ? root_second : root_first;
          end
          if (search_end) begin
            phase <= RESULT;
          end
        end

        RESULT: begin
          result_valid <= 1'b1;
          success <= decoded;
          error_count <= decoded ? root_count : 4'd0;
          ews_bit <= ews_hard ^ (decoded && ews_flip);
          bch_cycles <= cycle_count + 16'd1;
          phase <= RESCALE;
        end

        RESCALE: begin
          if (locate_done) begin
            phase <= READOUT;
          end
        end

        READOUT: begin
          if (finished) begin
            memory_release <= 1'b1;
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase

      if (abort) begin
        cut <= 1'b1;
        memory_release <= 1'b1;
        phase <= IDLE;
      end
    end
  end

endmodule
