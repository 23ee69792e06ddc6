module hsdpcch_soft_hub #(
    parameter NUM_SLICES = 2
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      flush,
    input  wire                      hub_valid,
    input  wire                      hub_kind,
    input  wire [6:0]                hub_user,
    input  wire [1:0]                hub_mode,
    input  wire                      hub_overrun,
    input  wire                      hub_incomplete,
    input  wire                      hub_renewed,
    input  wire [99:0]               lane_soft,
    input  wire [99:0]               lane_soft_slot1,
    input  wire                      credit_take,
    output reg                       hub_credit,
    output reg  [NUM_SLICES-1:0]     load_valid,
    output reg                       load_buf,
    output reg  [2*NUM_SLICES-1:0]   load_place,
    output reg                       load_kind,
    output reg  [6:0]                load_user,
    output reg  [1:0]                load_mode,
    output reg                       load_overrun,
    output reg                       load_incomplete,
    output reg  [199:0]              load_soft,
    input  wire [2*NUM_SLICES-1:0]   slice_buf_free,
    input  wire [4*NUM_SLICES-1:0]   ctx_hold,
    output reg                       ctx_req_valid,
    output reg  [4*NUM_SLICES-1:0]   ctx_req_place,
    output reg  [7:0]                ctx_req_addr,
    output reg                       ctx_req_renewed
);

    reg  [2*NUM_SLICES-1:0] loading;
    reg  [2*NUM_SLICES-1:0] buf_open;
    reg  [4*NUM_SLICES-1:0] place_open;
    reg  [4*NUM_SLICES-1:0] ctx_req_last;
    reg  [2*NUM_SLICES-1:0] free_place;
    reg  [4*NUM_SLICES-1:0] choice_place;
    reg  [4:0]              open_count;
    reg  [4:0]              reserved;
    wire [4:0]              reserved_next;
    reg  [NUM_SLICES-1:0]   choice;
    reg                     choice_buf;
    reg                     choice_found;
    reg  [3:0]              choice_slice;
    reg  [3:0]              last_slice;
    reg  [4:0]              slice;
    integer                 i;
    integer                 k;

    // buffers free and not being loaded this cycle
    always @(*) begin
        for (i = 0; i < NUM_SLICES; i = i + 1) begin
            loading[2*i]   = load_valid[i] && !load_buf;
            loading[2*i+1] = load_valid[i] && load_buf;
        end
        buf_open = slice_buf_free & ~loading;
    end

    always @(*) begin
        open_count = 5'd0;
        for (i = 0; i < 2*NUM_SLICES; i = i + 1) begin
            open_count = open_count + {4'd0, buf_open[i]};
        end
    end

    // context places free and not requested in this cycle or the last, the lowest of each slice
    // A request is registered in the threshold unit before it takes its place, so the place shows
    // as held two cycles after the request. Every slice is given its lowest place with each load,
    // so that no choice of slice lies between the places and the slices' registers.
    always @(*) begin
        place_open = ~ctx_hold & ~ctx_req_place & ~ctx_req_last;
        for (i = 0; i < NUM_SLICES; i = i + 1) begin
            free_place[2*i +: 2] = 2'd0;
            for (k = 3; k >= 0; k = k - 1) begin
                if (place_open[4*i+k]) begin
                    free_place[2*i +: 2] = k[1:0];
                end
            end
        end
    end

    // credit accounting
    // the credit flag is registered, so it already subtracts this cycle's take and
    // may lag a freed buffer by one cycle
    assign reserved_next = reserved + {4'd0, credit_take} - {4'd0, hub_valid};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved   <= 5'd0;
            hub_credit <= 1'b0;
        end else if (flush) begin
            reserved   <= 5'd0;
            hub_credit <= 1'b0;
        end else begin
            reserved   <= reserved_next;
            hub_credit <= open_count > (reserved + {4'd0, credit_take});
        end
    end

    // slice choice, rotating, a slice without jobs first
    // A slice holds a context place for each job in its two buffers and two result slots, so a
    // slice with a free buffer always has a free place.
    always @(*) begin
        choice       = {NUM_SLICES{1'b0}};
        choice_buf   = 1'b0;
        choice_found = 1'b0;
        choice_slice = 4'd0;
        for (k = 0; k < 2*NUM_SLICES; k = k + 1) begin
            slice = {1'b0, last_slice} + 5'd1 + k[4:0];
            if (slice >= NUM_SLICES[4:0]) begin
                slice = slice - NUM_SLICES[4:0];
            end
            if (slice >= NUM_SLICES[4:0]) begin
                slice = slice - NUM_SLICES[4:0];
            end
            if (!choice_found) begin
                if (k < NUM_SLICES) begin
                    if (buf_open[2*slice] && buf_open[2*slice+1] && (&place_open[4*slice +: 4])) begin
                        choice_found = 1'b1;
                        choice_slice = slice[3:0];
                    end
                end else if (buf_open[2*slice] || buf_open[2*slice+1]) begin
                    choice_found = 1'b1;
                    choice_slice = slice[3:0];
                end
            end
        end
        choice_buf = !buf_open[2*choice_slice];
        for (i = 0; i < NUM_SLICES; i = i + 1) begin
            choice[i] = choice_found && (choice_slice == i[3:0]);
            for (k = 0; k < 4; k = k + 1) begin
                choice_place[4*i+k] = choice[i] && (free_place[2*i +: 2] == k[1:0]);
            end
        end
    end

    // slice load
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_valid    <= {NUM_SLICES{1'b0}};
            ctx_req_valid <= 1'b0;
            ctx_req_place <= {4*NUM_SLICES{1'b0}};
            ctx_req_last  <= {4*NUM_SLICES{1'b0}};
            last_slice    <= NUM_SLICES[3:0] - 4'd1;
        end else if (flush) begin
            load_valid    <= {NUM_SLICES{1'b0}};
            ctx_req_valid <= 1'b0;
            ctx_req_place <= {4*NUM_SLICES{1'b0}};
            ctx_req_last  <= {4*NUM_SLICES{1'b0}};
        end else if (hub_valid) begin
            load_valid    <= choice;
            ctx_req_valid <= choice_found;
            ctx_req_place <= choice_place;
            ctx_req_last  <= ctx_req_place;
            if (choice_found) begin
                last_slice <= choice_slice;
            end
        end else begin
            load_valid    <= {NUM_SLICES{1'b0}};
            ctx_req_valid <= 1'b0;
            ctx_req_place <= {4*NUM_SLICES{1'b0}};
            ctx_req_last  <= ctx_req_place;
        end
    end

    // broadcast job registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_buf        <= 1'b0;
            load_place      <= {2*NUM_SLICES{1'b0}};
            load_kind       <= 1'b0;
            load_user       <= 7'd0;
            load_mode       <= 2'd0;
            load_overrun    <= 1'b0;
            load_incomplete <= 1'b0;
            load_soft       <= {200{1'b0}};
            ctx_req_addr    <= 8'd0;
        end else if (hub_valid) begin
            load_buf        <= choice_buf;
            load_place      <= free_place;
            load_kind       <= hub_kind;
            load_user       <= hub_user;
            load_mode       <= hub_mode;
            load_overrun    <= hub_overrun;
            load_incomplete <= hub_incomplete;
            // cqi/pci puts slot 1 first, a harq-ack job leaves the upper half unused
            load_soft[99:0]   <= hub_kind ? lane_soft_slot1 : lane_soft;
            load_soft[199:100] <= lane_soft;
            ctx_req_addr    <= {hub_kind, hub_user};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctx_req_renewed <= 1'b0;
        end else if (hub_valid) begin
            ctx_req_renewed <= hub_renewed;
        end
    end

endmodule
