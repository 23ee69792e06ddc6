module hsdpcch_finger_writer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         accept,
    input  wire         fin_valid,
    input  wire [6:0]   fin_user,
    input  wire [1:0]   fin_finger,
    input  wire [4:0]   fin_symbol,
    input  wire         fin_last,
    input  wire [7:0]   fin_i,
    input  wire [7:0]   fin_q,
    output reg          fin_ready,
    input  wire [127:0] cfg_enable,
    input  wire [639:0] cfg_offset,
    input  wire [127:0] cfg_drop,
    input  wire         bank_busy,
    output reg          wr_valid,
    output reg  [3:0]   wr_bank,
    output reg  [7:0]   wr_addr,
    output reg  [1:0]   wr_finger,
    output reg  [15:0]  wr_data,
    output wire         ev_valid,
    output wire [6:0]   ev_user,
    output reg  [1:0]   ev_slot,
    output wire [1:0]   ev_finger,
    output reg          ev_start,
    output reg          ev_enable,
    output reg          ev_post,
    output wire         ev_next_valid,
    output wire [6:0]   ev_next_user,
    output wire [1:0]   ev_next_slot,
    output wire         ev_next_post
);

    // beat fields {user, finger, symbol, last, i, q}
    localparam BEAT_WIDTH = 31;

    wire [BEAT_WIDTH-1:0] beat_in;

    reg                   head_valid;
    reg                   tail_valid;
    reg  [BEAT_WIDTH-1:0] head_beat;
    reg  [BEAT_WIDTH-1:0] tail_beat;

    reg                   head_valid_next;
    reg                   tail_valid_next;
    reg                   head_load_input;
    reg                   head_load_tail;
    reg                   tail_load_input;

    wire                  push;
    wire                  pop;
    wire                  command_advance;
    wire                  position_advance;

    reg         position_valid;
    reg  [4:0]  position;
    reg  [6:0]  position_user;
    reg  [1:0]  position_finger;
    reg         position_last;
    reg  [15:0] position_data;

    assign beat_in = {fin_user, fin_finger, fin_symbol, fin_last, fin_i, fin_q};
    assign push = fin_valid & fin_ready;

    // the write command holds while the banks serve the scheduler
    assign command_advance = ~wr_valid | ~bank_busy;
    assign position_advance = ~position_valid | command_advance;
    assign pop = head_valid & position_advance;

    // input queue
    always @(*) begin
        head_valid_next = head_valid;
        tail_valid_next = tail_valid;
        head_load_input = 1'b0;
        head_load_tail = 1'b0;
        tail_load_input = 1'b0;
        if (pop) begin
            if (tail_valid) begin
                head_load_tail = 1'b1;
                tail_valid_next = push;
                tail_load_input = push;
            end else begin
                head_valid_next = push;
                head_load_input = push;
            end
        end else if (push) begin
            if (head_valid) begin
                tail_valid_next = 1'b1;
                tail_load_input = 1'b1;
            end else begin
                head_valid_next = 1'b1;
                head_load_input = 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
            fin_ready  <= 1'b0;
        end else if (flush) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
            fin_ready  <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            tail_valid <= tail_valid_next;
            fin_ready  <= accept & ~(head_valid_next & tail_valid_next);
        end
    end

    always @(posedge clk) begin
        if (head_load_tail) begin
            head_beat <= tail_beat;
        end else if (head_load_input) begin
            head_beat <= beat_in;
        end
    end

    always @(posedge clk) begin
        if (tail_load_input) begin
            tail_beat <= beat_in;
        end
    end

    // offset lookup
    wire [6:0]  head_user;
    wire [4:0]  head_symbol;
    wire [4:0]  head_offset;
    wire [5:0]  difference;
    wire [4:0]  position_in;

    assign head_user = head_beat[30:24];
    assign head_symbol = head_beat[21:17];
    assign head_offset = cfg_offset[5*head_user +: 5];
    assign difference = {1'b0, head_symbol} - {1'b0, head_offset};
    assign position_in = difference[5] ? (difference[4:0] + 5'd30) : difference[4:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_valid <= 1'b0;
        end else if (flush) begin
            position_valid <= 1'b0;
        end else if (position_advance) begin
            position_valid <= head_valid;
        end
    end

    always @(posedge clk) begin
        if (position_advance) begin
            position        <= position_in;
            position_user   <= head_user;
            position_finger <= head_beat[23:22];
            position_last   <= head_beat[16];
            position_data   <= head_beat[15:0];
        end
    end

    // enable that goes with the offset
    // A beat placed under the old offset must not activate its user under a new one, so the
    // enable is read with the offset, and a drop of the beat's user clears it until the bank
    // write, where the scheduler judges the start. The position stage looks the drop up by a
    // user register of its own, since position_user starts paths into the scheduler's requests.
    reg  [6:0] position_lookup_user;
    reg        position_enable;
    wire       position_dropped;
    wire       command_dropped;

    assign position_dropped = cfg_drop[position_lookup_user];
    assign command_dropped = cfg_drop[wr_addr[7:1]];

    always @(posedge clk) begin
        if (position_advance) begin
            position_lookup_user <= head_user;
            position_enable      <= cfg_enable[head_user];
        end else begin
            position_enable      <= position_enable & ~position_dropped;
        end
    end

    // bank and slot
    reg  [1:0] slot_in;
    reg  [4:0] bank_in;

    always @(*) begin
        if (position >= 5'd20) begin
            slot_in = 2'd2;
            bank_in = position - 5'd20;
        end else if (position >= 5'd10) begin
            slot_in = 2'd1;
            bank_in = position - 5'd10;
        end else begin
            slot_in = 2'd0;
            bank_in = position;
        end
    end

    // write command, synchronous reset because it drives the macros
    wire wr_valid_next;

    assign wr_valid_next = (!rst_n || flush) ? 1'b0 : (command_advance ? position_valid : wr_valid);

    always @(posedge clk) begin
        wr_valid <= wr_valid_next;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            wr_bank   <= 4'd0;
            wr_addr   <= 8'd0;
            wr_finger <= 2'd0;
        end else if (command_advance) begin
            wr_bank   <= bank_in[3:0];
            wr_addr   <= {position_user, slot_in[0]};
            wr_finger <= position_finger;
        end
    end

    always @(posedge clk) begin
        if (command_advance) begin
            wr_data  <= position_data;
            ev_slot  <= slot_in;
            ev_start <= (position == 5'd0);
            ev_post  <= (bank_in == 5'd9) & position_last;
        end
    end

    always @(posedge clk) begin
        if (command_advance) begin
            ev_enable <= position_enable & ~position_dropped;
        end else begin
            ev_enable <= ev_enable & ~command_dropped;
        end
    end

    // events to the scheduler, in the cycle the bank write happens
    assign ev_valid = wr_valid & ~bank_busy;
    assign ev_user = wr_addr[7:1];
    assign ev_finger = wr_finger;

    // the next cycle's command, so that the scheduler can register its requests a cycle ahead
    assign ev_next_valid = wr_valid_next;
    assign ev_next_user = command_advance ? position_user : wr_addr[7:1];
    assign ev_next_slot = command_advance ? slot_in : ev_slot;
    assign ev_next_post = command_advance ? ((bank_in == 5'd9) & position_last) : ev_post;

endmodule
