module bch_readout (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst_n,
  input  logic        begin_readout,
  input  logic        abort,
  input  logic        failed,
  input  logic [1:0]  in_flight,
  output logic        advance,
  input  logic        pair_valid,
  input  logic        pair_first,
  input  logic        pair_second,
  input  logic        pair_last,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic        word_last,
  output logic        word_error,
  output logic        finished,
  input  logic        scan_en
);

  logic        running;
  logic        padding;
  logic [3:0]  count;
  logic [8:0]  word_count;
  logic [29:0] assembly;

  logic       output_free;
  logic       pad_pair;
  logic       enter;
  logic       word_complete;
  logic [1:0] bits;

  assign output_free = !word_valid || word_ready;
  assign pad_pair = padding && (count != 4'd15 || output_free);
  assign enter = pair_valid || pad_pair;
  assign word_complete = enter && count == 4'd15;
  assign bits = padding ? 2'b00 : {pair_first, pair_second};
  assign finished = word_valid && word_ready && word_last;

  // a pair issued now reaches the assembly behind the pairs in flight. It is issued only
  // while all of them fit without a sixteenth pair, or while the output register is free
  // to take the one sixteenth pair among them.
  logic [4:0] pending;

  assign pending = 5'(count) + 5'(in_flight) + 5'd1;
  assign advance = running && !padding && (pending <= 5'd15 || output_free);

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      padding <= 1'b0;
      count <= '0;
      word_count <= '0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word_error <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
      padding <= 1'b0;
      word_valid <= 1'b0;
    end else if (begin_readout) begin
      running <= 1'b1;
      padding <= 1'b0;
      count <= '0;
      word_count <= '0;
    end else begin
      if (pair_valid && pair_last) begin
        padding <= 1'b1;
      end

      if (enter) begin
        count <= count + 4'd1;
      end

      if (word_complete) begin
        word_valid <= 1'b1;
        word_last <= word_count == 9'd379;
        word_error <= word_count == 9'd379 && failed;
        word_count <= word_count + 9'd1;
        if (word_count == 9'd379) begin
          padding <= 1'b0;
        end
      end else if (word_valid && word_ready) begin
        word_valid <= 1'b0;
      end

      if (finished) begin
        running <= 1'b0;
      end
    end
  end

  // assembly and output word
  logic assembly_clk;
  logic word_clk;

  clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (enter && !word_complete),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly <= {assembly[27:0], bits};
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_complete),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= {assembly, bits};
  end

endmodule
