module tmcc_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic        word_error,
  input  logic        cut,
  input  logic        result_valid,
  input  logic        success,
  input  logic        ews_bit,
  output logic        tmcc_valid,
  input  logic        tmcc_ready,
  output logic [31:0] tmcc_data,
  output logic        tmcc_last,
  output logic        tmcc_error,
  output logic        ews_flag,
  output logic        ews_rise,
  output logic        packet_open,
  input  logic        scan_en
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_error;
  logic        closing;
  logic        in_packet;
  logic        accept;
  logic        take;
  logic        output_free;

  // word_ready comes from flops only, so tmcc_ready never reaches the readout
  assign word_ready = !skid_valid && !closing;
  assign accept = word_valid && word_ready && !cut;
  assign take = tmcc_valid && tmcc_ready;
  assign output_free = !tmcc_valid || take;

  // root clock
  // active follows the unit's own state a cycle late. That is enough, because the state only
  // changes after a word, a cut or a result, and these open the gate in their own cycle.
  logic active;
  logic root_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= word_valid || cut || result_valid || tmcc_valid || skid_valid || closing || in_packet;
    end
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (word_valid || cut || result_valid || active),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // output register
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      tmcc_valid <= 1'b0;
      tmcc_data <= '0;
      tmcc_last <= 1'b0;
      tmcc_error <= 1'b0;
    end else if (output_free) begin
      if (cut) begin
        tmcc_valid <= 1'b0;
        tmcc_data <= '0;
        tmcc_last <= 1'b0;
        tmcc_error <= 1'b0;
      end else if (closing) begin
        tmcc_valid <= 1'b1;
        tmcc_data <= '0;
        tmcc_last <= 1'b1;
        tmcc_error <= 1'b1;
      end else if (skid_valid) begin
        tmcc_valid <= 1'b1;
        tmcc_data <= skid_data;
        tmcc_last <= skid_last;
        tmcc_error <= skid_error;
      end else if (accept) begin
        tmcc_valid <= 1'b1;
        tmcc_data <= word_data;
        tmcc_last <= word_last;
        tmcc_error <= word_error;
      end else begin
        tmcc_valid <= 1'b0;
        tmcc_data <= '0;
        tmcc_last <= 1'b0;
        tmcc_error <= 1'b0;
      end
    end
  end

  // skid register
  // after a cut the closing word goes out ahead of the skid word, which is dropped
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
      skid_error <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
      skid_data <= word_data;
      skid_last <= word_last;
      skid_error <= word_error;
    end
  end

  // packet state
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
      in_packet <= 1'b0;
    end else begin
      if (cut) begin
        closing <= 1'b1;
      end else if (output_free) begin
        closing <= 1'b0;
      end

      if (take) begin
        in_packet <= !tmcc_last;
      end
    end
  end

  assign packet_open = (tmcc_valid || in_packet) && !(take && tmcc_last);

  // emergency flag
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      ews_flag <= 1'b0;
      ews_rise <= 1'b0;
    end else begin
      ews_rise <= result_valid && success && ews_bit && !ews_flag;
      if (result_valid && success) begin
        ews_flag <= ews_bit;
      end
    end
  end

endmodule
