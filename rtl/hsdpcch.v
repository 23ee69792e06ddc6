// The slice count of a level comes from its design description's define, two by default.
`ifndef HSDPCCH_NUM_SLICES
`define HSDPCCH_NUM_SLICES 2
`endif

module hsdpcch #(
    parameter NUM_SLICES = `HSDPCCH_NUM_SLICES
) (
    input  wire        clk_core,
    input  wire        clk_ring,
    input  wire        rst_core_n,
    input  wire        rst_ring_n,

    input  wire        fin_valid,
    output wire        fin_ready,
    input  wire [6:0]  fin_user,
    input  wire [1:0]  fin_finger,
    input  wire [4:0]  fin_symbol,
    input  wire        fin_last,
    input  wire [7:0]  fin_i,
    input  wire [7:0]  fin_q,

    input  wire        wgt_valid,
    output wire        wgt_ready,
    input  wire [7:0]  wgt_addr,
    input  wire [63:0] wgt_data,

    output wire        res_valid,
    input  wire        res_ready,
    output wire [31:0] res_data,

    input  wire        ring_data_in,
    input  wire        ring_shift,
    input  wire        ring_update,
    output wire        ring_data_out,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    input  wire        bist_start,
    output wire        bist_done,
    output wire        bist_fail
);

    // resets
    wire          rst_n;
    wire          ring_rst_n;
    wire          ring_rst_core_n;

    // configuration
    wire [1295:0] ring;
    wire          ring_toggle;
    wire [127:0]  cfg_enable;
    wire [639:0]  cfg_offset;
    wire [255:0]  cfg_mode;
    wire [255:0]  cfg_type;
    wire [7:0]    ack_scale;
    wire [7:0]    cqi_scale;
    wire [127:0]  cfg_drop;
    wire [127:0]  cfg_drop_writer;

    // test and start-up control
    wire          flush;
    wire          accept;
    wire          start_sweep;
    wire          sweep_busy;
    wire          bist_active;
    wire          bist_men;
    wire          bist_wen;
    wire          bist_ren;
    wire [7:0]    bist_addr;
    wire          bist_pattern;
    wire          bist_check;
    wire          bist_expect;
    wire [11:0]   bist_mismatch;

    // finger writes
    wire          wr_valid;
    wire [3:0]    wr_bank;
    wire [7:0]    wr_addr;
    wire [1:0]    wr_finger;
    wire [15:0]   wr_data;
    wire          ev_valid;
    wire [6:0]    ev_user;
    wire [1:0]    ev_slot;
    wire [1:0]    ev_finger;
    wire          ev_start;
    wire          ev_enable;
    wire          ev_post;
    wire          ev_next_valid;
    wire [6:0]    ev_next_user;
    wire [1:0]    ev_next_slot;
    wire          ev_next_post;

    // weight writes
    wire          ww_valid;
    wire [7:0]    ww_addr;
    wire [63:0]   ww_data;

    // combine jobs
    wire          credit_take;
    wire          hub_credit;
    wire          weight_read;
    wire [7:0]    weight_addr;
    wire          sym_read_next;
    wire          sym_writeback_next;
    wire [7:0]    sym_addr_next;
    wire          bank_busy;
    wire          lane_go;
    wire [1:0]    lane_kind;
    wire          hub_valid;
    wire          hub_kind;
    wire [6:0]    hub_user;
    wire [1:0]    hub_mode;
    wire          hub_overrun;
    wire          hub_incomplete;
    wire          hub_renewed;
    wire          act_valid;
    wire [6:0]    act_user;

    // lanes
    wire [63:0]   weight_capture;
    wire [99:0]   lane_soft;
    wire [99:0]   lane_soft_slot1;

    // slice loads
    wire [NUM_SLICES-1:0]   load_valid;
    wire                    load_buf;
    wire [2*NUM_SLICES-1:0] load_place;
    wire                    load_kind;
    wire [6:0]              load_user;
    wire [1:0]              load_mode;
    wire                    load_overrun;
    wire                    load_incomplete;
    wire [199:0]            load_soft;
    wire [2*NUM_SLICES-1:0] buf_free;
    wire [4*NUM_SLICES-1:0] ctx_hold;
    wire                    ctx_req_valid;
    wire [4*NUM_SLICES-1:0] ctx_req_place;
    wire [7:0]              ctx_req_addr;
    wire                    ctx_req_renewed;

    // slice results
    wire [NUM_SLICES-1:0]    slice_res_valid;
    wire [2*NUM_SLICES-1:0]  slice_res_place;
    wire [NUM_SLICES-1:0]    slice_res_kind;
    wire [7*NUM_SLICES-1:0]  slice_res_user;
    wire [NUM_SLICES-1:0]    slice_res_overrun;
    wire [NUM_SLICES-1:0]    slice_res_incomplete;
    wire [16*NUM_SLICES-1:0] slice_res_metric;
    wire [16*NUM_SLICES-1:0] slice_res_abs;
    wire [10*NUM_SLICES-1:0] slice_res_decision;
    wire [NUM_SLICES-1:0]    res_take;

    // result words
    wire          fifo_space;
    wire          word_valid;
    wire [31:0]   word;

    // scan chains are stitched in layout
    assign scan_out = 8'd0;

    // reset synchronizers
    hsdpcch_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (scan_mode),
        .rst_out_n (rst_n)
    );

    hsdpcch_reset_sync u_ring_reset_sync (
        .clk       (clk_ring),
        .rst_in_n  (rst_ring_n),
        .test_mode (scan_mode),
        .rst_out_n (ring_rst_n)
    );

    hsdpcch_reset_sync u_ring_reset_core_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_ring_n),
        .test_mode (scan_mode),
        .rst_out_n (ring_rst_core_n)
    );

    // configuration ring and live copy
    hsdpcch_config_ring u_config_ring (
        .clk           (clk_ring),
        .rst_n         (ring_rst_n),
        .rst_n_raw     (rst_ring_n),
        .scan_mode     (scan_mode),
        .ring_data_in  (ring_data_in),
        .ring_shift    (ring_shift),
        .ring_update   (ring_update),
        .ring_data_out (ring_data_out),
        .ring          (ring),
        .toggle        (ring_toggle)
    );

    hsdpcch_config_live u_config_live (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .ring_rst_n (ring_rst_core_n),
        .ring       (ring),
        .toggle     (ring_toggle),
        .cfg_enable (cfg_enable),
        .cfg_offset (cfg_offset),
        .cfg_mode   (cfg_mode),
        .cfg_type   (cfg_type),
        .ack_scale  (ack_scale),
        .cqi_scale  (cqi_scale),
        .cfg_drop   (cfg_drop),
        .cfg_drop_writer (cfg_drop_writer)
    );

    // memory test and start-up sweep
    hsdpcch_sram_bist u_sram_bist (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .bist_start    (bist_start),
        .sweep_busy    (sweep_busy),
        .start_sweep   (start_sweep),
        .flush         (flush),
        .accept        (accept),
        .bist_active   (bist_active),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    // input writers
    hsdpcch_finger_writer u_finger_writer (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .flush         (flush),
        .accept        (accept),
        .fin_valid     (fin_valid),
        .fin_user      (fin_user),
        .fin_finger    (fin_finger),
        .fin_symbol    (fin_symbol),
        .fin_last      (fin_last),
        .fin_i         (fin_i),
        .fin_q         (fin_q),
        .fin_ready     (fin_ready),
        .cfg_enable    (cfg_enable),
        .cfg_offset    (cfg_offset),
        .cfg_drop      (cfg_drop_writer),
        .bank_busy     (bank_busy),
        .wr_valid      (wr_valid),
        .wr_bank       (wr_bank),
        .wr_addr       (wr_addr),
        .wr_finger     (wr_finger),
        .wr_data       (wr_data),
        .ev_valid      (ev_valid),
        .ev_user       (ev_user),
        .ev_slot       (ev_slot),
        .ev_finger     (ev_finger),
        .ev_start      (ev_start),
        .ev_enable     (ev_enable),
        .ev_post       (ev_post),
        .ev_next_valid (ev_next_valid),
        .ev_next_user  (ev_next_user),
        .ev_next_slot  (ev_next_slot),
        .ev_next_post  (ev_next_post)
    );

    hsdpcch_weight_writer u_weight_writer (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .flush       (flush),
        .accept      (accept),
        .wgt_valid   (wgt_valid),
        .wgt_addr    (wgt_addr),
        .wgt_data    (wgt_data),
        .wgt_ready   (wgt_ready),
        .weight_read (weight_read),
        .ww_valid    (ww_valid),
        .ww_addr     (ww_addr),
        .ww_data     (ww_data)
    );

    // combine scheduling
    hsdpcch_combine_scheduler u_combine_scheduler (
        .clk                (clk_core),
        .rst_n              (rst_n),
        .flush              (flush),
        .ev_valid           (ev_valid),
        .ev_user            (ev_user),
        .ev_slot            (ev_slot),
        .ev_finger          (ev_finger),
        .ev_start           (ev_start),
        .ev_enable          (ev_enable),
        .ev_post            (ev_post),
        .ev_next_valid      (ev_next_valid),
        .ev_next_user       (ev_next_user),
        .ev_next_slot       (ev_next_slot),
        .ev_next_post       (ev_next_post),
        .ww_valid           (ww_valid),
        .ww_addr            (ww_addr),
        .cfg_drop           (cfg_drop),
        .cfg_mode           (cfg_mode),
        .cfg_type           (cfg_type),
        .hub_credit         (hub_credit),
        .credit_take        (credit_take),
        .weight_read        (weight_read),
        .weight_addr        (weight_addr),
        .sym_read_next      (sym_read_next),
        .sym_writeback_next (sym_writeback_next),
        .sym_addr_next      (sym_addr_next),
        .bank_busy          (bank_busy),
        .lane_go            (lane_go),
        .lane_kind          (lane_kind),
        .hub_valid          (hub_valid),
        .hub_kind           (hub_kind),
        .hub_user           (hub_user),
        .hub_mode           (hub_mode),
        .hub_overrun        (hub_overrun),
        .hub_incomplete     (hub_incomplete),
        .hub_renewed        (hub_renewed),
        .act_valid          (act_valid),
        .act_user           (act_user)
    );

    // weight bank
    hsdpcch_weight_bank u_weight_bank (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .weight_read   (weight_read),
        .weight_addr   (weight_addr),
        .ww_valid      (ww_valid),
        .ww_addr       (ww_addr),
        .ww_data       (ww_data),
        .bist_active   (bist_active),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .capture       (weight_capture),
        .bist_mismatch (bist_mismatch[10])
    );

    // symbol banks and combiner lanes
    genvar b;
    generate
        for (b = 0; b < 10; b = b + 1) begin : g_lane
            wire [63:0] symbol_capture;

            hsdpcch_symbol_bank #(
                .INDEX (b)
            ) u_symbol_bank (
                .clk                (clk_core),
                .rst_n              (rst_n),
                .scan_mode          (scan_mode),
                .sym_read_next      (sym_read_next),
                .sym_writeback_next (sym_writeback_next),
                .sym_addr_next      (sym_addr_next),
                .writeback_data     (lane_soft[10*b +: 10]),
                .wr_valid           (wr_valid),
                .wr_bank            (wr_bank),
                .wr_addr            (wr_addr),
                .wr_finger          (wr_finger),
                .wr_data            (wr_data),
                .bank_busy          (bank_busy),
                .bist_active        (bist_active),
                .bist_men           (bist_men),
                .bist_wen           (bist_wen),
                .bist_ren           (bist_ren),
                .bist_addr          (bist_addr),
                .bist_pattern       (bist_pattern),
                .bist_check         (bist_check),
                .bist_expect        (bist_expect),
                .capture            (symbol_capture),
                .bist_mismatch      (bist_mismatch[b])
            );

            hsdpcch_combiner_lane u_combiner_lane (
                .clk        (clk_core),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .symbol     (symbol_capture),
                .weight     (weight_capture),
                .lane_go    (lane_go),
                .lane_kind  (lane_kind),
                .soft_value (lane_soft[10*b +: 10]),
                .soft_slot1 (lane_soft_slot1[10*b +: 10])
            );
        end
    endgenerate

    // soft value hub
    hsdpcch_soft_hub #(
        .NUM_SLICES (NUM_SLICES)
    ) u_soft_hub (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .flush           (flush),
        .hub_valid       (hub_valid),
        .hub_kind        (hub_kind),
        .hub_user        (hub_user),
        .hub_mode        (hub_mode),
        .hub_overrun     (hub_overrun),
        .hub_incomplete  (hub_incomplete),
        .hub_renewed     (hub_renewed),
        .lane_soft       (lane_soft),
        .lane_soft_slot1 (lane_soft_slot1),
        .credit_take     (credit_take),
        .hub_credit      (hub_credit),
        .load_valid      (load_valid),
        .load_buf        (load_buf),
        .load_place      (load_place),
        .load_kind       (load_kind),
        .load_user       (load_user),
        .load_mode       (load_mode),
        .load_overrun    (load_overrun),
        .load_incomplete (load_incomplete),
        .load_soft       (load_soft),
        .slice_buf_free  (buf_free),
        .ctx_hold        (ctx_hold),
        .ctx_req_valid   (ctx_req_valid),
        .ctx_req_place   (ctx_req_place),
        .ctx_req_addr    (ctx_req_addr),
        .ctx_req_renewed (ctx_req_renewed)
    );

    // decoder slices
    genvar s;
    generate
        for (s = 0; s < NUM_SLICES; s = s + 1) begin : g_slice
            hsdpcch_decoder_slice u_decoder_slice (
                .clk             (clk_core),
                .rst_n           (rst_n),
                .flush           (flush),
                .scan_en         (scan_en),
                .load_valid      (load_valid[s]),
                .load_buf        (load_buf),
                .load_place      (load_place[2*s +: 2]),
                .load_kind       (load_kind),
                .load_user       (load_user),
                .load_mode       (load_mode),
                .load_overrun    (load_overrun),
                .load_incomplete (load_incomplete),
                .load_soft       (load_soft),
                .buf_free        (buf_free[2*s +: 2]),
                .res_valid       (slice_res_valid[s]),
                .res_place       (slice_res_place[2*s +: 2]),
                .res_kind        (slice_res_kind[s]),
                .res_user        (slice_res_user[7*s +: 7]),
                .res_overrun     (slice_res_overrun[s]),
                .res_incomplete  (slice_res_incomplete[s]),
                .res_metric      (slice_res_metric[16*s +: 16]),
                .res_abs         (slice_res_abs[16*s +: 16]),
                .res_decision    (slice_res_decision[10*s +: 10]),
                .res_take        (res_take[s])
            );
        end
    endgenerate

    // threshold and context
    hsdpcch_threshold_unit #(
        .NUM_SLICES (NUM_SLICES)
    ) u_threshold_unit (
        .clk                  (clk_core),
        .rst_n                (rst_n),
        .flush                (flush),
        .scan_mode            (scan_mode),
        .start_sweep          (start_sweep),
        .sweep_busy           (sweep_busy),
        .ctx_req_valid        (ctx_req_valid),
        .ctx_req_place        (ctx_req_place),
        .ctx_req_addr         (ctx_req_addr),
        .ctx_req_renewed      (ctx_req_renewed),
        .ctx_hold             (ctx_hold),
        .slice_res_valid      (slice_res_valid),
        .slice_res_place      (slice_res_place),
        .slice_res_kind       (slice_res_kind),
        .slice_res_user       (slice_res_user),
        .slice_res_overrun    (slice_res_overrun),
        .slice_res_incomplete (slice_res_incomplete),
        .slice_res_metric     (slice_res_metric),
        .slice_res_abs        (slice_res_abs),
        .slice_res_decision   (slice_res_decision),
        .res_take             (res_take),
        .act_valid            (act_valid),
        .act_user             (act_user),
        .ack_scale            (ack_scale),
        .cqi_scale            (cqi_scale),
        .fifo_space           (fifo_space),
        .word_valid           (word_valid),
        .word                 (word),
        .bist_active          (bist_active),
        .bist_men             (bist_men),
        .bist_wen             (bist_wen),
        .bist_ren             (bist_ren),
        .bist_addr            (bist_addr),
        .bist_pattern         (bist_pattern),
        .bist_check           (bist_check),
        .bist_expect          (bist_expect),
        .bist_mismatch        (bist_mismatch[11])
    );

    // result stream
    hsdpcch_result_output u_result_output (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .flush      (flush),
        .word_valid (word_valid),
        .word       (word),
        .fifo_space (fifo_space),
        .res_valid  (res_valid),
        .res_data   (res_data),
        .res_ready  (res_ready)
    );

endmodule
