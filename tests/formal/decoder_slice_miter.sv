(* unpaired = "cqi_type u_cqi_frame_map.frame u_fht32.fht_stage* u_cqi_max_tree.*" *)
module decoder_slice_miter (
    input wire         clk,
    input wire         flush,
    input wire         scan_en,
    input wire         load_valid,
    input wire         load_buf,
    input wire [1:0]   load_place,
    input wire         load_kind,
    input wire [6:0]   load_user,
    input wire [1:0]   load_mode,
    input wire         load_overrun,
    input wire         load_incomplete,
    input wire [199:0] load_soft,
    input wire         res_take
);

    wire rst_n;

    formal_reset u_reset (
        .rst_n (rst_n)
    );

    wire [56:0] gold_out;
    wire [56:0] mutant_out;

    hsdpcch_decoder_slice gold (
        .clk             (clk),
        .rst_n           (rst_n),
        .flush           (flush),
        .scan_en         (scan_en),
        .load_valid      (load_valid),
        .load_buf        (load_buf),
        .load_place      (load_place),
        .load_kind       (load_kind),
        .load_user       (load_user),
        .load_mode       (load_mode),
        .load_overrun    (load_overrun),
        .load_incomplete (load_incomplete),
        .load_soft       (load_soft),
        .buf_free        (gold_out[1:0]),
        .res_valid       (gold_out[2]),
        .res_place       (gold_out[4:3]),
        .res_kind        (gold_out[5]),
        .res_user        (gold_out[12:6]),
        .res_overrun     (gold_out[13]),
        .res_incomplete  (gold_out[14]),
        .res_metric      (gold_out[30:15]),
        .res_abs         (gold_out[46:31]),
        .res_decision    (gold_out[56:47]),
        .res_take        (res_take)
    );

    hsdpcch_decoder_slice_mutant mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .flush           (flush),
        .scan_en         (scan_en),
        .load_valid      (load_valid),
        .load_buf        (load_buf),
        .load_place      (load_place),
        .load_kind       (load_kind),
        .load_user       (load_user),
        .load_mode       (load_mode),
        .load_overrun    (load_overrun),
        .load_incomplete (load_incomplete),
        .load_soft       (load_soft),
        .buf_free        (mutant_out[1:0]),
        .res_valid       (mutant_out[2]),
        .res_place       (mutant_out[4:3]),
        .res_kind        (mutant_out[5]),
        .res_user        (mutant_out[12:6]),
        .res_overrun     (mutant_out[13]),
        .res_incomplete  (mutant_out[14]),
        .res_metric      (mutant_out[30:15]),
        .res_abs         (mutant_out[46:31]),
        .res_decision    (mutant_out[56:47]),
        .res_take        (res_take)
    );

    always @*
        assert (gold_out == mutant_out);

`ifndef OUTPUTS_ONLY
    // cqi_type is read only while a CQI/PCI job runs, and every job loads it at its start
    always @*
        assert (gold.cqi_type == mutant.cqi_type || !gold.cqi_busy);

    // a stage of the CQI/PCI datapath may differ only while it carries no hypothesis
    // (frame, five transform stages, tree levels 2, 4 and 5)
    wire [8:0] stage_equal;

    assign stage_equal[0] = gold.u_cqi_frame_map.frame == mutant.u_cqi_frame_map.frame;
    assign stage_equal[1] = gold.u_fht32.fht_stage1 == mutant.u_fht32.fht_stage1;
    assign stage_equal[2] = gold.u_fht32.fht_stage2 == mutant.u_fht32.fht_stage2;
    assign stage_equal[3] = gold.u_fht32.fht_stage3 == mutant.u_fht32.fht_stage3;
    assign stage_equal[4] = gold.u_fht32.fht_stage4 == mutant.u_fht32.fht_stage4;
    assign stage_equal[5] = gold.u_fht32.fht_stage5 == mutant.u_fht32.fht_stage5;

    wire [7:0] level2_equal;
    wire [1:0] level4_equal;

    genvar node;
    generate
        for (node = 0; node < 8; node = node + 1) begin : g_level2
            assign level2_equal[node] =
                gold.u_cqi_max_tree.g_level[2].g_node[node].g_four.valid_register ==
                    mutant.u_cqi_max_tree.g_level[2].g_node[node].g_four.valid_register &&
                gold.u_cqi_max_tree.g_level[2].g_node[node].g_four.value_register ==
                    mutant.u_cqi_max_tree.g_level[2].g_node[node].g_four.value_register &&
                gold.u_cqi_max_tree.g_level[2].g_node[node].g_four.index_register ==
                    mutant.u_cqi_max_tree.g_level[2].g_node[node].g_four.index_register;
        end
        for (node = 0; node < 2; node = node + 1) begin : g_level4
            assign level4_equal[node] =
                gold.u_cqi_max_tree.g_level[4].g_node[node].g_four.valid_register ==
                    mutant.u_cqi_max_tree.g_level[4].g_node[node].g_four.valid_register &&
                gold.u_cqi_max_tree.g_level[4].g_node[node].g_four.value_register ==
                    mutant.u_cqi_max_tree.g_level[4].g_node[node].g_four.value_register &&
                gold.u_cqi_max_tree.g_level[4].g_node[node].g_four.index_register ==
                    mutant.u_cqi_max_tree.g_level[4].g_node[node].g_four.index_register;
        end
    endgenerate

    assign stage_equal[6] = &level2_equal;
    assign stage_equal[7] = &level4_equal;
    assign stage_equal[8] =
        gold.u_cqi_max_tree.g_level[5].g_node[0].g_two.valid_register ==
            mutant.u_cqi_max_tree.g_level[5].g_node[0].g_two.valid_register &&
        gold.u_cqi_max_tree.g_level[5].g_node[0].g_two.value_register ==
            mutant.u_cqi_max_tree.g_level[5].g_node[0].g_two.value_register &&
        gold.u_cqi_max_tree.g_level[5].g_node[0].g_two.index_register ==
            mutant.u_cqi_max_tree.g_level[5].g_node[0].g_two.index_register;

    always @*
        assert ((stage_equal | ~gold.cqi_pipe_valid) == 9'h1ff);
`endif

endmodule
