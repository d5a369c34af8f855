module tmcc_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,

    input  logic        sym_valid,
    input  logic [9:0]  sym_i,
    input  logic [9:0]  sym_q,

    output logic        tmcc_valid,
    input  logic        tmcc_ready,
    output logic [31:0] tmcc_data,
    output logic        tmcc_last,
    output logic        tmcc_error,
    output logic        ews_flag,

    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [2:0]  hburst,
    input  logic [3:0]  hprot,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic        irq,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // chains are stitched in the layout flow
    assign scan_out = '0;

    // core reset
    logic core_rst_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // shadow configuration
    logic [31:0] cfg_sync_word;
    logic [15:0] cfg_slot_length;
    logic [7:0]  cfg_slot_count;
    logic [15:0] cfg_pilot_offset;
    logic [15:0] cfg_pilot_length;
    logic [15:0] cfg_tmcc_offset;
    logic [15:0] cfg_tmcc_length;
    logic [15:0] cfg_threshold;
    logic [7:0]  cfg_llr_scale;
    logic [4:0]  cfg_max_iterations;
    logic [13:0] cfg_ews_position;
    logic        load_done;

    // frame synchronisation
    logic        locked_valid;
    logic [9:0]  locked_i;
    logic [9:0]  locked_q;
    logic [15:0] locked_index;
    logic        seed_valid;
    logic [3:0]  seed;
    logic        locked;
    logic        lock_acquired;
    logic        lock_lost;
    logic        frame_boundary;
    logic        frame_start;

    frame_sync u_frame_sync (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .sym_valid       (sym_valid),
        .sym_i           (sym_i),
        .sym_q           (sym_q),
        .cfg_sync_word   (cfg_sync_word),
        .cfg_slot_length (cfg_slot_length),
        .cfg_slot_count  (cfg_slot_count),
        .cfg_threshold   (cfg_threshold),
        .frame_start     (frame_start),
        .restart         (load_done & ~locked),
        .out_valid       (locked_valid),
        .out_i           (locked_i),
        .out_q           (locked_q),
        .out_index       (locked_index),
        .seed_valid      (seed_valid),
        .seed            (seed),
        .locked          (locked),
        .lock_acquired   (lock_acquired),
        .lock_lost       (lock_lost),
        .frame_boundary  (frame_boundary),
        .scan_en         (scan_en)
    );

    // derotation and llr mapping
    logic       llr_valid;
    logic [5:0] llr;
    logic       llr_first;

    derotator u_derotator (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .in_valid         (locked_valid),
        .in_i             (locked_i),
        .in_q             (locked_q),
        .in_index         (locked_index),
        .seed_valid       (seed_valid),
        .seed             (seed),
        .lock_lost        (lock_lost),
        .cfg_sync_word    (cfg_sync_word),
        .cfg_pilot_offset (cfg_pilot_offset),
        .cfg_pilot_length (cfg_pilot_length),
        .cfg_tmcc_offset  (cfg_tmcc_offset),
        .cfg_tmcc_length  (cfg_tmcc_length),
        .cfg_llr_scale    (cfg_llr_scale),
        .frame_start      (frame_start),
        .llr_valid        (llr_valid),
        .llr              (llr),
        .llr_first        (llr_first),
        .scan_en          (scan_en)
    );

    // symbol buffer and loader
    logic        load_valid;
    logic [10:0] load_address;
    logic [4:0]  load_lane;
    logic [7:0]  load_value;
    logic        codeword_loaded;
    logic [4:0]  max_iterations;
    logic [13:0] ews_position;
    logic        high_water;
    logic        buffer_overflow;
    logic [9:0]  buffer_level;
    logic        memory_release;

    symbol_buffer u_symbol_buffer (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .llr_valid          (llr_valid),
        .llr                (llr),
        .llr_first          (llr_first),
        .lock_lost          (lock_lost),
        .cfg_max_iterations (cfg_max_iterations),
        .cfg_ews_position   (cfg_ews_position),
        .memory_release     (memory_release),
        .load_valid         (load_valid),
        .load_address       (load_address),
        .load_lane          (load_lane),
        .load_value         (load_value),
        .load_done          (codeword_loaded),
        .max_iterations     (max_iterations),
        .ews_position       (ews_position),
        .high_water         (high_water),
        .overflow           (buffer_overflow),
        .level              (buffer_level),
        .scan_en            (scan_en)
    );

    // ldpc decoder
    logic        hd_read;
    logic [10:0] hd_address;
    logic        hd_valid;
    logic [16:0] hd_bits;
    logic        decoding;
    logic        decode_done;
    logic [4:0]  iterations;
    logic        converged;
    logic [19:0] decode_cycles;
    logic [19:0] stall_cycles;

    ldpc_decoder u_ldpc (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .load_valid     (load_valid),
        .load_address   (load_address),
        .load_lane      (load_lane),
        .load_value     (load_value),
        .start          (codeword_loaded),
        .max_iterations (max_iterations),
        .hd_read        (hd_read),
        .hd_address     (hd_address),
        .hd_valid       (hd_valid),
        .hd_bits        (hd_bits),
        .busy           (decoding),
        .done           (decode_done),
        .iterations     (iterations),
        .converged      (converged),
        .decode_cycles  (decode_cycles),
        .stall_cycles   (stall_cycles),
        .scan_en        (scan_en)
    );

    // bch decoder and readout
    logic        word_valid;
    logic        word_ready;
    logic [31:0] word_data;
    logic        word_last;
    logic        word_error;
    logic        readout_cut;
    logic        result_valid;
    logic        bch_success;
    logic [3:0]  bch_errors;
    logic        ews_bit;
    logic [15:0] bch_cycles;

    bch_decoder u_bch (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .start        (decode_done),
        .ews_position (ews_position),
        .hd_read      (hd_read),
        .hd_address   (hd_address),
        .hd_valid     (hd_valid),
        .hd_bits      (hd_bits),
        .abandon      (high_water),
        .word_valid   (word_valid),
        .word_ready   (word_ready),
        .word_data    (word_data),
        .word_last    (word_last),
        .word_error   (word_error),
        .cut          (readout_cut),
        .result_valid (result_valid),
        .success      (bch_success),
        .error_count  (bch_errors),
        .ews_bit      (ews_bit),
        .bch_cycles     (bch_cycles),
        .memory_release (memory_release),
        .scan_en        (scan_en)
    );

    // stream output and emergency flag
    logic ews_rise;
    logic packet_open;

    tmcc_output u_output (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .word_valid   (word_valid),
        .word_ready   (word_ready),
        .word_data    (word_data),
        .word_last    (word_last),
        .word_error   (word_error),
        .cut          (readout_cut),
        .result_valid (result_valid),
        .success      (bch_success),
        .ews_bit      (ews_bit),
        .tmcc_valid   (tmcc_valid),
        .tmcc_ready   (tmcc_ready),
        .tmcc_data    (tmcc_data),
        .tmcc_last    (tmcc_last),
        .tmcc_error   (tmcc_error),
        .ews_flag     (ews_flag),
        .ews_rise     (ews_rise),
        .packet_open  (packet_open),
        .scan_en      (scan_en)
    );

    // registers and crossings
    ahb_regfile u_regfile (
        .hclk               (hclk),
        .hresetn            (hresetn),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hburst             (hburst),
        .hprot              (hprot),
        .hwdata             (hwdata),
        .hready             (hready),
        .hreadyout          (hreadyout),
        .hresp              (hresp),
        .hrdata             (hrdata),
        .irq                (irq),
        .clk                (clk),
        .rst_n              (core_rst_n),
        .cfg_sync_word      (cfg_sync_word),
        .cfg_slot_length    (cfg_slot_length),
        .cfg_slot_count     (cfg_slot_count),
        .cfg_pilot_offset   (cfg_pilot_offset),
        .cfg_pilot_length   (cfg_pilot_length),
        .cfg_tmcc_offset    (cfg_tmcc_offset),
        .cfg_tmcc_length    (cfg_tmcc_length),
        .cfg_threshold      (cfg_threshold),
        .cfg_llr_scale      (cfg_llr_scale),
        .cfg_max_iterations (cfg_max_iterations),
        .cfg_ews_position   (cfg_ews_position),
        .load_allowed       (frame_boundary | ~locked),
        .load_done          (load_done),
        .locked             (locked),
        .hypothesis         (seed),
        .buffer_level       (buffer_level),
        .decoding           (decoding),
        .ews_flag           (ews_flag),
        .packet_open        (packet_open),
        .iterations         (iterations),
        .converged          (converged),
        .bch_success        (bch_success),
        .bch_errors         (bch_errors),
        .ews_bit            (ews_bit),
        .decode_cycles      (decode_cycles),
        .stall_cycles       (stall_cycles),
        .bch_cycles         (bch_cycles),
        .codeword_done      (result_valid),
        .ews_rise           (ews_rise),
        .bch_fail           (result_valid & ~bch_success),
        .lock_acquired      (lock_acquired),
        .lock_lost          (lock_lost),
        .buffer_overflow    (buffer_overflow),
        .stream_overrun     (readout_cut),
        .scan_en            (scan_en),
        .test_mode          (test_mode)
    );

endmodule
