module weight_path (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,
    input  wire        accept,
    input  wire        scan_mode,

    input  wire        wgt_valid,
    output wire        wgt_ready,
    input  wire [7:0]  wgt_addr,
    input  wire [63:0] wgt_data,

    input  wire        weight_read,
    input  wire [7:0]  weight_addr,
    output wire        ww_valid,
    output wire [7:0]  ww_addr,
    output wire [63:0] ww_data,
    output wire [63:0] weight_capture,

    input  wire        bist_active,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire        bist_pattern,
    input  wire        bist_check,
    input  wire        bist_expect,
    output wire        bist_mismatch
);

    hsdpcch_weight_writer u_weight_writer (
        .clk         (clk),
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

    hsdpcch_weight_bank u_weight_bank (
        .clk           (clk),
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
        .bist_mismatch (bist_mismatch)
    );

endmodule
