module hsdpcch_threshold_unit #(
    parameter NUM_SLICES = 2
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       flush,
    input  wire                       scan_mode,
    input  wire                       start_sweep,
    output reg                        sweep_busy,
    input  wire                       ctx_req_valid,
    input  wire [4*NUM_SLICES-1:0]    ctx_req_place,
    input  wire [7:0]                 ctx_req_addr,
    input  wire                       ctx_req_renewed,
    output wire [4*NUM_SLICES-1:0]    ctx_hold,
    input  wire [NUM_SLICES-1:0]      slice_res_valid,
    input  wire [2*NUM_SLICES-1:0]    slice_res_place,
    input  wire [NUM_SLICES-1:0]      slice_res_kind,
    input  wire [7*NUM_SLICES-1:0]    slice_res_user,
    input  wire [NUM_SLICES-1:0]      slice_res_overrun,
    input  wire [NUM_SLICES-1:0]      slice_res_incomplete,
    input  wire [16*NUM_SLICES-1:0]   slice_res_metric,
    input  wire [16*NUM_SLICES-1:0]   slice_res_abs,
    input  wire [10*NUM_SLICES-1:0]   slice_res_decision,
    output reg  [NUM_SLICES-1:0]      res_take,
    input  wire                       act_valid,
    input  wire [6:0]                 act_user,
    input  wire [7:0]                 ack_scale,
    input  wire [7:0]                 cqi_scale,
    input  wire                       fifo_space,
    output reg                        word_valid,
    output reg  [31:0]                word,
    input  wire                       bist_active,
    input  wire                       bist_men,
    input  wire                       bist_wen,
    input  wire                       bist_ren,
    input  wire [7:0]                 bist_addr,
    input  wire                       bist_pattern,
    input  wire                       bist_check,
    input  wire                       bist_expect,
    output wire                       bist_mismatch
);

    localparam NUM_PLACES  = 4 * NUM_SLICES;
    localparam SLICE_BITS  = (NUM_SLICES > 4) ? 3 : ((NUM_SLICES > 2) ? 2 : 1);
    localparam INDEX_BITS  = SLICE_BITS + 2;
    localparam STATE_EMPTY = 2'd0;
    localparam STATE_WAIT  = 2'd1;
    localparam STATE_READ  = 2'd2;
    localparam STATE_READY = 2'd3;

    // context place per job held by a slice, index {slice, place}
    reg  [7:0]            ctx_addr   [0:NUM_PLACES-1];
    reg  [31:0]           ctx_word   [0:NUM_PLACES-1];
    reg  [1:0]            ctx_state  [0:NUM_PLACES-1];
    reg                   ctx_newest [0:NUM_PLACES-1];
    reg                   ctx_after  [0:NUM_PLACES-1];
    reg  [INDEX_BITS-1:0] ctx_ahead  [0:NUM_PLACES-1];
    reg  [NUM_PLACES-1:0] ctx_behind;
    reg  [NUM_PLACES-1:0] same_context;
    reg                   newest_found;
    reg  [INDEX_BITS-1:0] newest_index;

    // requests, registered here so that the wires from the hub end at a register
    reg                   new_valid;
    reg  [NUM_PLACES-1:0] new_place;
    reg  [7:0]            new_addr;
    reg                   new_renewed;
    wire [NUM_PLACES-1:0] ctx_renewed_now;
    wire                  request_activated;

    // first-decision flags
    reg  [255:0]         first_flag;

    // start-up sweep
    reg  [7:0]           sweep_addr;

    // context reads in flight
    reg  [2:0]           read_tag_valid;
    reg  [INDEX_BITS-1:0] read_tag_index [0:2];
    reg                  read_issue;
    reg  [INDEX_BITS-1:0] read_issue_index;

    // bank command
    reg                  bank_read_next;
    reg                  bank_write_next;
    reg  [7:0]           bank_addr_next;
    reg  [31:0]          bank_data_next;
    wire [31:0]          capture;

    // arbitration
    reg  [NUM_SLICES-1:0] eligible;
    reg  [NUM_SLICES-1:0] grant;
    reg                   grant_any;
    reg  [SLICE_BITS-1:0] grant_slice;
    reg  [SLICE_BITS-1:0] last_slice;
    reg  [SLICE_BITS:0]   slice;
    reg  [7:0]            candidate_addr;
    reg  [INDEX_BITS-1:0] candidate_index;
    reg  [32*NUM_SLICES-1:0] candidate_word;
    reg  [NUM_SLICES-1:0]    candidate_renewed;

    // granted result
    reg                   take_kind;
    reg  [6:0]            take_user;
    reg                   take_overrun;
    reg                   take_incomplete;
    reg  [15:0]           take_metric;
    reg  [15:0]           take_abs;
    reg  [9:0]            take_decision;
    reg  [31:0]           take_word;
    reg                   take_renewed;

    // input register
    reg                   input_valid;
    reg                   input_kind;
    reg  [6:0]            input_user;
    reg                   input_overrun;
    reg                   input_incomplete;
    reg  [15:0]           input_metric;
    reg  [15:0]           input_abs;
    reg  [9:0]            input_decision;
    reg  [15:0]           input_noise;
    reg  [15:0]           input_threshold;
    reg                   input_first;
    reg                   input_renewed;

    // noise and threshold update pipeline
    reg                   sample_valid;
    reg  [7:0]            sample_addr;
    reg                   sample_first;
    reg                   sample_renewed;
    reg  [15:0]           sample_noise;
    reg  [15:0]           sample_value;
    reg  [7:0]            sample_scale;
    reg                   average_valid;
    reg  [7:0]            average_addr;
    reg  [15:0]           average_noise;
    reg                   average_renewed;
    reg  [7:0]            average_scale;
    reg                   product_valid;
    reg  [7:0]            product_addr;
    reg  [15:0]           product_noise;
    reg                   product_renewed;
    reg  [19:0]           product_low;
    reg  [19:0]           product_high;
    reg                   update_valid;
    reg  [7:0]            update_addr;
    reg  [15:0]           update_noise;
    reg  [15:0]           update_threshold;
    reg                   update_renewed;

    wire [15:0]           threshold_use;
    wire signed [16:0]    metric_wide;
    wire signed [16:0]    threshold_wide;
    wire                  dtx;
    wire [10:0]           metric_field;
    wire [15:0]           noise_sample;
    wire signed [16:0]    average_step;
    wire signed [16:0]    average_sum;
    wire [23:0]           product_sum;
    wire [17:0]           threshold_full;
    wire [31:0]           update_word;

    integer i;
    integer k;

    // context bank
    hsdpcch_context_bank u_context_bank (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .read_next     (bank_read_next),
        .write_next    (bank_write_next),
        .addr_next     (bank_addr_next),
        .data_next     (bank_data_next),
        .bist_active   (bist_active),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .capture       (capture),
        .bist_mismatch (bist_mismatch)
    );

    assign update_word = {update_noise, update_threshold};

    // sweep
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_busy <= 1'b0;
            sweep_addr <= 8'd0;
        end else if (start_sweep) begin
            sweep_busy <= 1'b1;
            sweep_addr <= 8'd0;
        end else if (sweep_busy) begin
            sweep_addr <= sweep_addr + 8'd1;
            if (sweep_addr == 8'd255) begin
                sweep_busy <= 1'b0;
            end
        end
    end

    // read choice, lowest waiting place
    always @(*) begin
        read_issue       = 1'b0;
        read_issue_index = {INDEX_BITS{1'b0}};
        for (i = NUM_PLACES - 1; i >= 0; i = i - 1) begin
            if (ctx_state[i] == STATE_WAIT) begin
                read_issue       = 1'b1;
                read_issue_index = i[INDEX_BITS-1:0];
            end
        end
        if (sweep_busy || update_valid || flush) begin
            read_issue = 1'b0;
        end
    end

    // bank command, sweep and decision writes before reads
    always @(*) begin
        bank_read_next  = 1'b0;
        bank_write_next = 1'b0;
        bank_addr_next  = ctx_addr[read_issue_index];
        bank_data_next  = update_word;
        if (sweep_busy) begin
            bank_write_next = 1'b1;
            bank_addr_next  = sweep_addr;
            bank_data_next  = 32'd0;
        end else if (update_valid) begin
            bank_write_next = 1'b1;
            bank_addr_next  = update_addr;
        end else if (read_issue) begin
            bank_read_next  = 1'b1;
        end
    end

    // read tags follow the command through macro and capture flops
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_tag_valid    <= 3'd0;
            read_tag_index[0] <= {INDEX_BITS{1'b0}};
            read_tag_index[1] <= {INDEX_BITS{1'b0}};
            read_tag_index[2] <= {INDEX_BITS{1'b0}};
        end else if (flush) begin
            read_tag_valid    <= 3'd0;
        end else begin
            read_tag_valid    <= {read_tag_valid[1:0], read_issue};
            read_tag_index[0] <= read_issue_index;
            read_tag_index[1] <= read_tag_index[0];
            read_tag_index[2] <= read_tag_index[1];
        end
    end

    // a result waits while the job ahead of it in its context still holds a place
    // The flag is registered and so falls a cycle after that job's take, while the address
    // checks of the decision pipeline hold the result for five cycles after it anyway.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctx_behind <= {NUM_PLACES{1'b0}};
        end else begin
            for (i = 0; i < NUM_PLACES; i = i + 1) begin
                ctx_behind[i] <= ctx_after[i] && (ctx_state[ctx_ahead[i]] != STATE_EMPTY);
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            new_valid   <= 1'b0;
            new_place   <= {NUM_PLACES{1'b0}};
            new_addr    <= 8'd0;
            new_renewed <= 1'b0;
        end else if (flush) begin
            new_valid   <= 1'b0;
            new_place   <= {NUM_PLACES{1'b0}};
        end else begin
            new_valid   <= ctx_req_valid;
            new_place   <= ctx_req_place;
            new_addr    <= ctx_req_addr;
            new_renewed <= ctx_req_renewed | (act_valid && (act_user == ctx_req_addr[6:0]));
        end
    end

    // a new job follows the newest job of its context
    always @(*) begin
        newest_found = 1'b0;
        newest_index = {INDEX_BITS{1'b0}};
        for (i = 0; i < NUM_PLACES; i = i + 1) begin
            same_context[i] = (ctx_state[i] != STATE_EMPTY) && ctx_newest[i] && (ctx_addr[i] == new_addr);
            if (same_context[i]) begin
                newest_found = 1'b1;
                newest_index = i[INDEX_BITS-1:0];
            end
        end
    end

    // arbitration among slice results
    always @(*) begin
        for (i = 0; i < NUM_SLICES; i = i + 1) begin
            candidate_addr  = {slice_res_kind[i], slice_res_user[7*i +: 7]};
            candidate_index = {i[SLICE_BITS-1:0], slice_res_place[2*i +: 2]};
            candidate_word[32*i +: 32] = ctx_word[candidate_index];
            candidate_renewed[i] = ctx_renewed_now[candidate_index];
            eligible[i] = slice_res_valid[i] && (ctx_state[candidate_index] == STATE_READY) && !ctx_behind[candidate_index];
            // a later job of the same context waits for the earlier update
            if (input_valid && (candidate_addr == {input_kind, input_user})) begin
                eligible[i] = 1'b0;
            end
            if (sample_valid && (candidate_addr == sample_addr)) begin
                eligible[i] = 1'b0;
            end
            if (average_valid && (candidate_addr == average_addr)) begin
                eligible[i] = 1'b0;
            end
            if (product_valid && (candidate_addr == product_addr)) begin
                eligible[i] = 1'b0;
            end
            if (update_valid && (candidate_addr == update_addr)) begin
                eligible[i] = 1'b0;
            end
        end
        if (!fifo_space || flush || sweep_busy) begin
            eligible = {NUM_SLICES{1'b0}};
        end
    end

    always @(*) begin
        grant       = {NUM_SLICES{1'b0}};
        grant_any   = 1'b0;
        grant_slice = {SLICE_BITS{1'b0}};
        for (k = 0; k < NUM_SLICES; k = k + 1) begin
            slice = {1'b0, last_slice} + 1'b1 + k[SLICE_BITS:0];
            if (slice >= NUM_SLICES[SLICE_BITS:0]) begin
                slice = slice - NUM_SLICES[SLICE_BITS:0];
            end
            if (!grant_any && eligible[slice[SLICE_BITS-1:0]]) begin
                grant_any   = 1'b1;
                grant_slice = slice[SLICE_BITS-1:0];
            end
        end
        for (i = 0; i < NUM_SLICES; i = i + 1) begin
            grant[i] = grant_any && (grant_slice == i[SLICE_BITS-1:0]);
        end
        res_take = grant;
    end

    always @(*) begin
        take_kind       = 1'b0;
        take_user       = 7'd0;
        take_overrun    = 1'b0;
        take_incomplete = 1'b0;
        take_metric     = 16'd0;
        take_abs        = 16'd0;
        take_decision   = 10'd0;
        take_word       = 32'd0;
        take_renewed    = 1'b0;
        for (i = 0; i < NUM_SLICES; i = i + 1) begin
            if (grant[i]) begin
                take_kind       = slice_res_kind[i];
                take_user       = slice_res_user[7*i +: 7];
                take_overrun    = slice_res_overrun[i];
                take_incomplete = slice_res_incomplete[i];
                take_metric     = slice_res_metric[16*i +: 16];
                take_abs        = slice_res_abs[16*i +: 16];
                take_decision   = slice_res_decision[10*i +: 10];
                take_word       = candidate_word[32*i +: 32];
                take_renewed    = candidate_renewed[i];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_slice <= {SLICE_BITS{1'b0}};
        end else if (grant_any) begin
            last_slice <= grant_slice;
        end
    end

    // context places and the order of each context's jobs
    genvar b;
    generate
        for (b = 0; b < NUM_PLACES; b = b + 1) begin : g_place
            localparam integer SLICE = b / 4;
            localparam integer PLACE = b % 4;

            wire request;
            wire taken;
            wire bypass;
            wire returned;
            wire issued;
            reg  renewed;

            assign request  = new_place[b];
            assign taken    = grant[SLICE] && (slice_res_place[2*SLICE +: 2] == PLACE[1:0]);
            assign bypass   = update_valid && (ctx_state[b] != STATE_EMPTY) && (ctx_addr[b] == update_addr);
            assign returned = read_tag_valid[2] && (read_tag_index[2] == b) && (ctx_state[b] == STATE_READ);
            assign issued   = read_issue && (read_issue_index == b);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    ctx_state[b] <= STATE_EMPTY;
                    ctx_addr[b]  <= 8'd0;
                    ctx_word[b]  <= 32'd0;
                end else if (flush || taken) begin
                    ctx_state[b] <= STATE_EMPTY;
                end else if (request) begin
                    ctx_addr[b] <= new_addr;
                    if (update_valid && (update_addr == new_addr)) begin
                        ctx_state[b] <= STATE_READY;
                        ctx_word[b]  <= update_word;
                    end else begin
                        ctx_state[b] <= STATE_WAIT;
                    end
                end else if (bypass) begin
                    // decision write bypass, also overrides a read still in flight
                    ctx_state[b] <= STATE_READY;
                    ctx_word[b]  <= update_word;
                end else if (returned) begin
                    ctx_state[b] <= STATE_READY;
                    ctx_word[b]  <= capture;
                end else if (issued) begin
                    ctx_state[b] <= STATE_READ;
                end
            end

            // the job ahead has been taken when its place is requested again
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    ctx_newest[b] <= 1'b0;
                    ctx_after[b]  <= 1'b0;
                    ctx_ahead[b]  <= {INDEX_BITS{1'b0}};
                end else if (request) begin
                    ctx_newest[b] <= 1'b1;
                    ctx_after[b]  <= newest_found;
                    ctx_ahead[b]  <= newest_index;
                end else if (new_valid) begin
                    if (same_context[b]) begin
                        ctx_newest[b] <= 1'b0;
                    end
                    if (new_place[ctx_ahead[b]]) begin
                        ctx_after[b] <= 1'b0;
                    end
                end
            end

            assign ctx_hold[b] = ctx_state[b] != STATE_EMPTY;

            // activation of the job's user while it waits in its slice
            assign ctx_renewed_now[b] = renewed | (act_valid && (act_user == ctx_addr[b][6:0]));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    renewed <= 1'b0;
                end else if (request) begin
                    renewed <= new_renewed | request_activated;
                end else begin
                    renewed <= ctx_renewed_now[b];
                end
            end
        end
    endgenerate

    assign request_activated = act_valid && (act_user == new_addr[6:0]);

    // first-decision flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_flag <= {256{1'b1}};
        end else if (start_sweep) begin
            first_flag <= {256{1'b1}};
        end else begin
            // a decision whose user was activated after its issue leaves the flag set
            if (update_valid && !update_renewed) begin
                first_flag[update_addr] <= 1'b0;
            end
            if (act_valid) begin
                first_flag[{1'b0, act_user}] <= 1'b1;
                first_flag[{1'b1, act_user}] <= 1'b1;
            end
        end
    end

    // input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else if (flush) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= grant_any;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_kind       <= 1'b0;
            input_user       <= 7'd0;
            input_overrun    <= 1'b0;
            input_incomplete <= 1'b0;
            input_metric     <= 16'd0;
            input_abs        <= 16'd0;
            input_decision   <= 10'd0;
            input_noise      <= 16'd0;
            input_threshold  <= 16'd0;
            input_first      <= 1'b0;
            input_renewed    <= 1'b0;
        end else if (grant_any) begin
            input_kind       <= take_kind;
            input_user       <= take_user;
            input_overrun    <= take_overrun;
            input_incomplete <= take_incomplete;
            input_metric     <= take_metric;
            input_abs        <= take_abs;
            input_decision   <= take_decision;
            input_noise      <= take_word[31:16];
            input_threshold  <= take_word[15:0];
            input_first      <= first_flag[{take_kind, take_user}];
            input_renewed    <= take_renewed;
        end
    end

    // decision and result word
    assign threshold_use  = input_first ? 16'd0 : input_threshold;
    assign metric_wide    = {input_metric[15], input_metric};
    assign threshold_wide = {1'b0, threshold_use};
    assign dtx            = metric_wide < threshold_wide;

    assign metric_field = input_metric[15] ? 11'd0 : (input_metric[14] ? 11'd2047 : input_metric[13:3]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else if (flush) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= input_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= 32'd0;
        end else if (input_valid) begin
            word[31]    <= input_kind;
            word[30:24] <= input_user;
            word[23]    <= dtx;
            word[22]    <= input_overrun;
            word[21]    <= input_kind && input_incomplete;
            word[20:10] <= metric_field;
            word[9:6]   <= input_kind ? input_decision[9:6] : 4'd0;
            word[5:0]   <= input_decision[5:0];
        end
    end

    // noise sample, four times (A - M)
    // a negative CQI/PCI metric takes z up to 20480, so four times z saturates at 16 bits
    assign noise_sample = {1'b0, input_abs[14:0]} - {input_metric[15], input_metric[14:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else if (flush) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= input_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_addr  <= 8'd0;
            sample_first <= 1'b0;
            sample_renewed <= 1'b0;
            sample_noise <= 16'd0;
            sample_value <= 16'd0;
            sample_scale <= 8'd0;
        end else if (input_valid) begin
            sample_addr  <= {input_kind, input_user};
            sample_first <= input_first;
            sample_renewed <= input_renewed || (act_valid && (act_user == input_user));
            sample_noise <= input_noise;
            sample_value <= (noise_sample[15:14] != 2'd0) ? 16'hffff : {noise_sample[13:0], 2'b00};
            sample_scale <= input_kind ? cqi_scale : ack_scale;
        end
    end

    // average with weight 1/16, floor
    assign average_step = ($signed({1'b0, sample_value}) - $signed({1'b0, sample_noise})) >>> 4;
    assign average_sum  = $signed({1'b0, sample_noise}) + average_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            average_valid <= 1'b0;
        end else if (flush) begin
            average_valid <= 1'b0;
        end else begin
            average_valid <= sample_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            average_addr  <= 8'd0;
            average_noise <= 16'd0;
            average_renewed <= 1'b0;
            average_scale <= 8'd0;
        end else if (sample_valid) begin
            average_addr  <= sample_addr;
            average_noise <= sample_first ? sample_value : average_sum[15:0];
            average_renewed <= sample_renewed || (act_valid && (act_user == sample_addr[6:0]));
            average_scale <= sample_scale;
        end
    end

    // scale product in two halves
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else if (flush) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= average_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_addr  <= 8'd0;
            product_noise <= 16'd0;
            product_renewed <= 1'b0;
            product_low   <= 20'd0;
            product_high  <= 20'd0;
        end else if (average_valid) begin
            product_addr  <= average_addr;
            product_noise <= average_noise;
            product_renewed <= average_renewed || (act_valid && (act_user == average_addr[6:0]));
            product_low   <= average_noise * average_scale[3:0];
            product_high  <= average_noise * average_scale[7:4];
        end
    end

    assign product_sum    = {4'd0, product_low} + {product_high, 4'd0};
    assign threshold_full = product_sum[23:6];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else if (flush) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= product_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_addr      <= 8'd0;
            update_noise     <= 16'd0;
            update_threshold <= 16'd0;
            update_renewed   <= 1'b0;
        end else if (product_valid) begin
            update_addr      <= product_addr;
            update_noise     <= product_noise;
            update_renewed   <= product_renewed || (act_valid && (act_user == product_addr[6:0]));
            update_threshold <= (threshold_full[17:16] != 2'd0) ? 16'hffff : threshold_full[15:0];
        end
    end

endmodule
