module hsdpcch_decoder_slice (
    input clk,
    input rst_n,
    input flush,
    input scan_en,
    input load_valid,
    input load_buf,
    input [1:0] load_place,
    input load_kind,
    input [6:0] load_user,
    input [1:0] load_mode,
    input load_overrun,
    input load_incomplete,
    input [199:0] load_soft,
    output [1:0] buf_free,
    output res_valid,
    output [1:0] res_place,
    output res_kind,
    output [6:0] res_user,
    output res_overrun,
    output res_incomplete,
    output [15:0] res_metric,
    output [15:0] res_abs,
    output [9:0] res_decision,
    input res_take
);

    wire gclk;

    // input buffers
    reg [1:0] buffer_full;
    reg buffer_oldest;
    reg [399:0] buffer_soft;
    reg [3:0] buffer_place;
    reg [1:0] buffer_kind;
    reg [13:0] buffer_user;
    reg [3:0] buffer_mode;
    reg [1:0] buffer_overrun;
    reg [1:0] buffer_incomplete;

    // result slots, filled and emptied in job order
    reg [1:0] slot_busy;
    reg [1:0] slot_done;
    reg slot_head;
    reg slot_tail;
    reg [3:0] slot_place;
    reg [1:0] slot_kind;
    reg [13:0] slot_user;
    reg [1:0] slot_overrun;
    reg [1:0] slot_incomplete;
    reg [31:0] slot_metric;
    reg [31:0] slot_abs;
    reg [19:0] slot_decision;

    // engine state
    reg ack_busy;
    reg [2:0] ack_batch;
    reg [1:0] ack_mode;
    reg ack_tag;
    reg cqi_busy;
    reg [1:0] cqi_type;
    reg cqi_tag;
    reg [4:0] hyp_index;
    reg hyp_first;
    reg hyp_last;

    // job selection
    wire both_full = buffer_full[0] & buffer_full[1];
    wire any_full = buffer_full[0] | buffer_full[1];
    wire select = both_full ? buffer_oldest : buffer_full[1];
    wire select_kind = buffer_kind[select];

    wire ack_last = (ack_batch == 3'd5);
    wire ack_ready = ~ack_busy | ack_last;
    wire cqi_ready = ~cqi_busy | hyp_last;
    wire slot_open = ~slot_busy[slot_tail];

    // a job arriving at an idle slice starts at its load edge and never occupies its buffer
    wire start_buffer = ~flush & any_full & slot_open & (select_kind ? cqi_ready : ack_ready);
    wire start_load = ~flush & load_valid & ~any_full & slot_open & (load_kind ? cqi_ready : ack_ready);
    wire start = start_buffer | start_load;
    wire buffer_write = ~flush & load_valid & ~start_load;

    wire [1:0] start_place = start_buffer ? buffer_place[2*select +: 2] : load_place;
    wire start_kind = start_buffer ? select_kind : load_kind;
    wire [6:0] start_user = start_buffer ? buffer_user[7*select +: 7] : load_user;
    wire [1:0] start_mode = start_buffer ? buffer_mode[2*select +: 2] : load_mode;
    wire start_overrun = start_buffer ? buffer_overrun[select] : load_overrun;
    wire start_incomplete = start_buffer ? buffer_incomplete[select] : load_incomplete;
    wire [199:0] start_soft = start_buffer ? buffer_soft[200*select +: 200] : load_soft;

    wire ack_start = start & ~start_kind;
    wire cqi_start = start & start_kind;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_full <= 2'b00;
            buffer_oldest <= 1'b0;
        end else if (flush) begin
            buffer_full <= 2'b00;
        end else begin
            if (start_buffer)
                buffer_full[select] <= 1'b0;
            if (buffer_write) begin
                buffer_full[load_buf] <= 1'b1;
                buffer_oldest <= ~load_buf;
            end
        end
    end

    // wide fields take constant part-selects, because a variable offset on the left
    // becomes a shift by a negative amount in the netlist, which the simulator misreads
    always @(posedge gclk) begin
        if (buffer_write) begin
            buffer_kind[load_buf] <= load_kind;
            buffer_overrun[load_buf] <= load_overrun;
            buffer_incomplete[load_buf] <= load_incomplete;
            if (load_buf) begin
                buffer_place[3:2] <= load_place;
                buffer_soft[399:200] <= load_soft;
                buffer_user[13:7] <= load_user;
                buffer_mode[3:2] <= load_mode;
            end else begin
                buffer_place[1:0] <= load_place;
                buffer_soft[199:0] <= load_soft;
                buffer_user[6:0] <= load_user;
                buffer_mode[1:0] <= load_mode;
            end
        end
    end

    assign buf_free = ~buffer_full;

    // HARQ-ACK engine, one batch of eight codewords a cycle
    reg [99:0] ack_soft;
    reg [79:0] ack_words;
    reg [31:0] ack_weights;
    reg [7:0] ack_allowed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_busy <= 1'b0;
            ack_batch <= 3'd0;
            ack_mode <= 2'd0;
            ack_tag <= 1'b0;
        end else if (flush) begin
            ack_busy <= 1'b0;
        end else if (ack_start) begin
            ack_busy <= 1'b1;
            ack_batch <= 3'd0;
            ack_mode <= start_mode;
            ack_tag <= slot_tail;
        end else if (ack_busy) begin
            if (ack_last)
                ack_busy <= 1'b0;
            else
                ack_batch <= ack_batch + 3'd1;
        end
    end

    // codewords are looked up a cycle ahead of their batch
    wire [2:0] codebook_batch = ack_start ? 3'd0 : ack_batch + 3'd1;
    wire [1:0] codebook_mode = ack_start ? start_mode : ack_mode;
    wire [79:0] codebook_words;
    wire [31:0] codebook_weights;
    wire [7:0] codebook_allowed;

    hsdpcch_ack_codebook u_ack_codebook (
        .batch(codebook_batch),
        .mode(codebook_mode),
        .words(codebook_words),
        .weights(codebook_weights),
        .allowed(codebook_allowed)
    );

    always @(posedge gclk) begin
        if (ack_start)
            ack_soft <= start_soft[99:0];
        ack_words <= codebook_words;
        ack_weights <= codebook_weights;
        ack_allowed <= codebook_allowed;
    end

    wire [111:0] correlation;
    reg [7:0] correlation_allowed;

    genvar column;
    generate
        for (column = 0; column < 8; column = column + 1) begin : g_correlator
            hsdpcch_ack_correlator u_ack_correlator (
                .clk(gclk),
                .soft_values(ack_soft),
                .word(ack_words[10*column +: 10]),
                .weight(ack_weights[4*column +: 4]),
                .correlation(correlation[14*column +: 14])
            );
        end
    endgenerate

    always @(posedge gclk)
        correlation_allowed <= ack_allowed;

    wire ack_tree_valid;
    wire [13:0] ack_tree_value;
    wire [2:0] ack_tree_index;

    hsdpcch_max_tree #(
        .INPUTS(8),
        .LEVELS(3),
        .WIDTH(14)
    ) u_ack_max_tree (
        .clk(gclk),
        .in_valid(correlation_allowed),
        .in_value(correlation),
        .out_valid(ack_tree_valid),
        .out_value(ack_tree_value),
        .out_index(ack_tree_index)
    );

    // batch tags: correlation, tree stage 1, tree stage 2
    reg [2:0] ack_pipe_valid;
    reg [2:0] ack_pipe_first;
    reg [2:0] ack_pipe_last;
    reg [2:0] ack_pipe_tag;
    reg [8:0] ack_pipe_batch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ack_pipe_valid <= 3'b000;
        else if (flush)
            ack_pipe_valid <= 3'b000;
        else
            ack_pipe_valid <= {ack_pipe_valid[1:0], ack_busy};
    end

    always @(posedge clk) begin
        ack_pipe_first <= {ack_pipe_first[1:0], ack_batch == 3'd0};
        ack_pipe_last <= {ack_pipe_last[1:0], ack_last};
        ack_pipe_tag <= {ack_pipe_tag[1:0], ack_tag};
        ack_pipe_batch <= {ack_pipe_batch[5:0], ack_batch};
    end

    // HARQ-ACK running maximum, later batches replace only when strictly greater
    reg ack_best_valid;
    reg [13:0] ack_best_value;
    reg [5:0] ack_best_index;

    wire ack_step = ack_pipe_valid[2];
    wire ack_greater = $signed(ack_tree_value) > $signed(ack_best_value);
    wire ack_replace = ack_pipe_first[2] | (ack_tree_valid & (~ack_best_valid | ack_greater));
    wire ack_next_valid = ack_replace ? ack_tree_valid : ack_best_valid;
    wire [13:0] ack_next_value = ack_replace ? ack_tree_value : ack_best_value;
    wire [5:0] ack_next_index = ack_replace ? {ack_pipe_batch[8:6], ack_tree_index} : ack_best_index;
    wire ack_finish = ack_step & ack_pipe_last[2];
    wire ack_finish_tag = ack_pipe_tag[2];

    always @(posedge gclk) begin
        if (ack_step) begin
            ack_best_valid <= ack_next_valid;
            ack_best_value <= ack_next_value;
            ack_best_index <= ack_next_index;
        end
    end

    // CQI/PCI engine, one mask hypothesis a cycle
    wire [1:0] start_type = (start_mode == 2'd0) ? 2'd0 : (start_mode == 2'd1) ? 2'd1 : 2'd2;
    wire [4:0] hyp_final = (cqi_type == 2'd0) ? 5'd0 : (cqi_type == 2'd1) ? 5'd3 : 5'd31;
    wire [4:0] hyp_next_index = hyp_index + 5'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cqi_busy <= 1'b0;
            cqi_type <= 2'd0;
            cqi_tag <= 1'b0;
            hyp_index <= 5'd0;
            hyp_first <= 1'b0;
            hyp_last <= 1'b0;
        end else if (flush) begin
            cqi_busy <= 1'b0;
        end else if (cqi_start) begin
            cqi_busy <= 1'b1;
            cqi_type <= start_type;
            cqi_tag <= slot_tail;
            hyp_index <= 5'd0;
            hyp_first <= 1'b1;
            hyp_last <= (start_type == 2'd0);
        end else if (cqi_busy) begin
            if (hyp_last) begin
                cqi_busy <= 1'b0;
            end else begin
                hyp_index <= hyp_next_index;
                hyp_first <= 1'b0;
                hyp_last <= (hyp_next_index == hyp_final);
            end
        end
    end

    reg [199:0] cqi_soft;
    reg [19:0] hyp_sign;
    wire [19:0] next_sign;

    hsdpcch_cqi_basis u_cqi_basis (
        .hypothesis(hyp_next_index),
        .sign(next_sign)
    );

    // hypothesis 0 flips no sign
    always @(posedge gclk) begin
        if (cqi_start)
            cqi_soft <= start_soft;
        hyp_sign <= cqi_start ? 20'd0 : next_sign;
    end

    wire [415:0] frame;

    hsdpcch_cqi_frame_map u_cqi_frame_map (
        .clk(gclk),
        .soft_values(cqi_soft),
        .sign(hyp_sign),
        .cqi_type(cqi_type),
        .frame(frame)
    );

    wire [479:0] spectrum;

    hsdpcch_fht32 u_fht32 (
        .clk(gclk),
        .frame(frame),
        .spectrum(spectrum)
    );

    wire [14:0] cqi_tree_value;
    wire [4:0] cqi_tree_index;

    hsdpcch_max_tree #(
        .INPUTS(32),
        .LEVELS(5),
        .WIDTH(15)
    ) u_cqi_max_tree (
        .clk(gclk),
        .in_valid({32{1'b1}}),
        .in_value(spectrum),
        .out_valid(),
        .out_value(cqi_tree_value),
        .out_index(cqi_tree_index)
    );

    // hypothesis tags: frame, five transform stages, three tree stages
    reg [8:0] cqi_pipe_valid;
    reg [8:0] cqi_pipe_first;
    reg [8:0] cqi_pipe_last;
    reg [8:0] cqi_pipe_tag;
    reg [44:0] cqi_pipe_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cqi_pipe_valid <= 9'd0;
        else if (flush)
            cqi_pipe_valid <= 9'd0;
        else
            cqi_pipe_valid <= {cqi_pipe_valid[7:0], cqi_busy};
    end

    always @(posedge clk) begin
        cqi_pipe_first <= {cqi_pipe_first[7:0], hyp_first};
        cqi_pipe_last <= {cqi_pipe_last[7:0], hyp_last};
        cqi_pipe_tag <= {cqi_pipe_tag[7:0], cqi_tag};
        cqi_pipe_index <= {cqi_pipe_index[39:0], hyp_index};
    end

    // CQI/PCI running maximum, compare and select in one cycle
    reg [14:0] cqi_best_value;
    reg [9:0] cqi_best_index;

    wire cqi_step = cqi_pipe_valid[8];
    wire cqi_greater = $signed(cqi_tree_value) > $signed(cqi_best_value);
    wire cqi_replace = cqi_pipe_first[8] | cqi_greater;
    wire [14:0] cqi_next_value = cqi_replace ? cqi_tree_value : cqi_best_value;
    wire [9:0] cqi_next_index = cqi_replace ? {cqi_pipe_index[44:40], cqi_tree_index} : cqi_best_index;
    wire cqi_finish = cqi_step & cqi_pipe_last[8];
    wire cqi_finish_tag = cqi_pipe_tag[8];

    always @(posedge gclk) begin
        if (cqi_step) begin
            cqi_best_value <= cqi_next_value;
            cqi_best_index <= cqi_next_index;
        end
    end

    // noise sample A from the job register, three cycles after the start
    reg [2:0] abs_pipe_valid;
    reg [2:0] abs_pipe_tag;
    reg abs_kind;
    wire [199:0] abs_source = abs_kind ? cqi_soft : {100'd0, ack_soft};
    wire [13:0] abs_total;

    hsdpcch_abs_sum u_abs_sum (
        .clk(gclk),
        .values(abs_source),
        .total(abs_total)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            abs_pipe_valid <= 3'b000;
        else if (flush)
            abs_pipe_valid <= 3'b000;
        else
            abs_pipe_valid <= {abs_pipe_valid[1:0], start};
    end

    always @(posedge clk) begin
        abs_pipe_tag <= {abs_pipe_tag[1:0], slot_tail};
        if (start)
            abs_kind <= start_kind;
    end

    wire abs_finish = abs_pipe_valid[2];
    wire abs_finish_tag = abs_pipe_tag[2];

    // slot control and contents
    wire take = res_take & res_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy <= 2'b00;
            slot_done <= 2'b00;
            slot_head <= 1'b0;
            slot_tail <= 1'b0;
        end else if (flush) begin
            slot_busy <= 2'b00;
            slot_done <= 2'b00;
            slot_head <= 1'b0;
            slot_tail <= 1'b0;
        end else begin
            if (start) begin
                slot_busy[slot_tail] <= 1'b1;
                slot_tail <= ~slot_tail;
            end
            if (ack_finish)
                slot_done[ack_finish_tag] <= 1'b1;
            if (cqi_finish)
                slot_done[cqi_finish_tag] <= 1'b1;
            if (take) begin
                slot_busy[slot_head] <= 1'b0;
                slot_done[slot_head] <= 1'b0;
                slot_head <= ~slot_head;
            end
        end
    end

    // slot results
    wire [15:0] abs_result = {2'b00, abs_total};
    wire [15:0] ack_metric = {{2{ack_next_value[13]}}, ack_next_value};
    wire [9:0] ack_decision = {4'd0, ack_next_index};
    wire [15:0] cqi_metric = {cqi_next_value[14], cqi_next_value};
    wire [9:0] cqi_decision = cqi_next_index;

    // slot contents are reset so that the outputs are defined before the first result
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            slot_place <= 4'd0;
            slot_kind <= 2'b00;
            slot_user <= 14'd0;
            slot_overrun <= 2'b00;
            slot_incomplete <= 2'b00;
            slot_metric <= 32'd0;
            slot_abs <= 32'd0;
            slot_decision <= 20'd0;
        end else begin
            if (start) begin
                slot_kind[slot_tail] <= start_kind;
                slot_overrun[slot_tail] <= start_overrun;
                slot_incomplete[slot_tail] <= start_incomplete;
                if (slot_tail) begin
                    slot_place[3:2] <= start_place;
                    slot_user[13:7] <= start_user;
                end else begin
                    slot_place[1:0] <= start_place;
                    slot_user[6:0] <= start_user;
                end
            end
            if (abs_finish) begin
                if (abs_finish_tag)
                    slot_abs[31:16] <= abs_result;
                else
                    slot_abs[15:0] <= abs_result;
            end
            if (ack_finish) begin
                if (ack_finish_tag) begin
                    slot_metric[31:16] <= ack_metric;
                    slot_decision[19:10] <= ack_decision;
                end else begin
                    slot_metric[15:0] <= ack_metric;
                    slot_decision[9:0] <= ack_decision;
                end
            end
            if (cqi_finish) begin
                if (cqi_finish_tag) begin
                    slot_metric[31:16] <= cqi_metric;
                    slot_decision[19:10] <= cqi_decision;
                end else begin
                    slot_metric[15:0] <= cqi_metric;
                    slot_decision[9:0] <= cqi_decision;
                end
            end
        end
    end

    assign res_valid = slot_done[slot_head];
    assign res_place = slot_place[2*slot_head +: 2];
    assign res_kind = slot_kind[slot_head];
    assign res_user = slot_user[7*slot_head +: 7];
    assign res_overrun = slot_overrun[slot_head];
    assign res_incomplete = slot_incomplete[slot_head];
    assign res_metric = slot_metric[16*slot_head +: 16];
    assign res_abs = slot_abs[16*slot_head +: 16];
    assign res_decision = slot_decision[10*slot_head +: 10];

    // arithmetic registers run only while a job is in flight
    wire clock_enable = load_valid | any_full | ack_busy | cqi_busy | (|ack_pipe_valid) | (|cqi_pipe_valid) | (|abs_pipe_valid);

    hsdpcch_clock_gate u_clock_gate (
        .clk(clk),
        .enable(clock_enable),
        .test_enable(scan_en),
        .gclk(gclk)
    );

endmodule
