module scheduler_lookahead (
    input  wire         clk,
    input  wire         flush,
    input  wire         accept,
    input  wire         fin_valid,
    input  wire [6:0]   fin_user,
    input  wire [1:0]   fin_finger,
    input  wire [4:0]   fin_symbol,
    input  wire         fin_last,
    input  wire [7:0]   fin_i,
    input  wire [7:0]   fin_q,
    input  wire [127:0] cfg_enable,
    input  wire [639:0] cfg_offset,
    input  wire         ww_valid,
    input  wire [7:0]   ww_addr,
    input  wire [127:0] cfg_drop,
    input  wire [255:0] cfg_mode,
    input  wire [255:0] cfg_type,
    input  wire         hub_credit
);

    wire        rst_n;
    wire        bank_busy;
    wire        ev_valid;
    wire [6:0]  ev_user;
    wire [1:0]  ev_slot;
    wire [1:0]  ev_finger;
    wire        ev_start;
    wire        ev_enable;
    wire        ev_post;
    wire        ev_next_valid;
    wire [6:0]  ev_next_user;
    wire [1:0]  ev_next_slot;
    wire        ev_next_post;

    formal_reset u_reset (
        .rst_n (rst_n)
    );

    hsdpcch_finger_writer u_finger_writer (
        .clk           (clk),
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
        .fin_ready     (),
        .cfg_enable    (cfg_enable),
        .cfg_offset    (cfg_offset),
        .cfg_drop      (cfg_drop),
        .bank_busy     (bank_busy),
        .wr_valid      (),
        .wr_bank       (),
        .wr_addr       (),
        .wr_finger     (),
        .wr_data       (),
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

    hsdpcch_combine_scheduler u_combine_scheduler (
        .clk                (clk),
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
        .credit_take        (),
        .weight_read        (),
        .weight_addr        (),
        .sym_read_next      (),
        .sym_writeback_next (),
        .sym_addr_next      (),
        .bank_busy          (bank_busy),
        .lane_go            (),
        .lane_kind          (),
        .hub_valid          (),
        .hub_kind           (),
        .hub_user           (),
        .hub_mode           (),
        .hub_overrun        (),
        .hub_incomplete     (),
        .hub_renewed        (),
        .act_valid          (),
        .act_user           ()
    );

endmodule
