module hsdpcch_config_live (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          ring_rst_n,
    input  wire [1295:0] ring,
    input  wire          toggle,
    output reg  [127:0]  cfg_enable,
    output reg  [639:0]  cfg_offset,
    output reg  [255:0]  cfg_mode,
    output reg  [255:0]  cfg_type,
    output reg  [7:0]    ack_scale,
    output reg  [7:0]    cqi_scale,
    output reg  [127:0]  cfg_drop,
    output reg  [127:0]  cfg_drop_writer
);

    wire       toggle_sync;
    reg        toggle_history;
    reg  [1:0] hold_count;
    wire       copy_blocked;
    wire       copy;

    hsdpcch_sync2 #(
        .WIDTH (1)
    ) u_toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (toggle),
        .q     (toggle_sync)
    );

    // copy blocked during either reset and three cycles after
    // the ring reset falls between clock edges, so this count alone samples it and alone blocks
    // the copy, which then loads every live register or none. A copy at the edge after the
    // assertion still reads the ring, whose clear comes two clk_ring edges later.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_count <= 2'd3;
        end else if (!ring_rst_n) begin
            hold_count <= 2'd3;
        end else if (hold_count != 2'd0) begin
            hold_count <= hold_count - 2'd1;
        end
    end

    assign copy_blocked = hold_count != 2'd0;

    // history follows the synchronizer, also while blocked
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_history <= 1'b0;
        end else begin
            toggle_history <= toggle_sync;
        end
    end

    assign copy = (toggle_sync != toggle_history) && !copy_blocked;

    // live copy and drops, per user
    // The finger writer reads its own copy of the drops. cfg_drop starts the scheduler's worst
    // paths, and placement moves it to its loads, which must stay the scheduler's alone.
    genvar u;
    generate
        for (u = 0; u < 128; u = u + 1) begin : g_user
            wire [4:0] ring_offset;
            wire       offset_change;

            assign ring_offset   = ring[10*u+5:10*u+1];
            assign offset_change = ring_offset != cfg_offset[5*u+4:5*u];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    cfg_enable[u]           <= 1'b0;
                    cfg_offset[5*u+4:5*u]   <= 5'd0;
                    cfg_mode[2*u+1:2*u]     <= 2'd0;
                    cfg_type[2*u+1:2*u]     <= 2'd0;
                    cfg_drop[u]             <= 1'b0;
                    cfg_drop_writer[u]      <= 1'b0;
                end else if (copy) begin
                    cfg_enable[u]           <= ring[10*u];
                    cfg_offset[5*u+4:5*u]   <= ring_offset;
                    cfg_mode[2*u+1:2*u]     <= ring[10*u+7:10*u+6];
                    // type 3 is handled as type 2
                    cfg_type[2*u+1]         <= ring[10*u+9];
                    cfg_type[2*u]           <= ring[10*u+8] && !ring[10*u+9];
                    cfg_drop[u]             <= cfg_enable[u] && (!ring[10*u] || offset_change);
                    cfg_drop_writer[u]      <= cfg_enable[u] && (!ring[10*u] || offset_change);
                end else begin
                    cfg_drop[u]             <= 1'b0;
                    cfg_drop_writer[u]      <= 1'b0;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_scale <= 8'd0;
            cqi_scale <= 8'd0;
        end else if (copy) begin
            ack_scale <= ring[1287:1280];
            cqi_scale <= ring[1295:1288];
        end
    end

endmodule
