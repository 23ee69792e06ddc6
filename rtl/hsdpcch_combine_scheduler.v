module hsdpcch_combine_scheduler (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         ev_valid,
    input  wire [6:0]   ev_user,
    input  wire [1:0]   ev_slot,
    input  wire [1:0]   ev_finger,
    input  wire         ev_start,
    input  wire         ev_enable,
    input  wire         ev_post,
    input  wire         ev_next_valid,
    input  wire [6:0]   ev_next_user,
    input  wire [1:0]   ev_next_slot,
    input  wire         ev_next_post,
    input  wire         ww_valid,
    input  wire [7:0]   ww_addr,
    input  wire [127:0] cfg_drop,
    input  wire [255:0] cfg_mode,
    input  wire [255:0] cfg_type,
    input  wire         hub_credit,
    output wire         credit_take,
    output reg          weight_read,
    output wire [7:0]   weight_addr,
    output wire         sym_read_next,
    output wire         sym_writeback_next,
    output wire [7:0]   sym_addr_next,
    output reg          bank_busy,
    output wire         lane_go,
    output wire [1:0]   lane_kind,
    output wire         hub_valid,
    output wire         hub_kind,
    output wire [6:0]   hub_user,
    output wire [1:0]   hub_mode,
    output wire         hub_overrun,
    output wire         hub_incomplete,
    output wire         hub_renewed,
    output reg          act_valid,
    output reg  [6:0]   act_user
);

    localparam [1:0] SLOT_ACK = 2'd0;
    localparam [1:0] SLOT_ONE = 2'd1;
    localparam [1:0] SLOT_CQI = 2'd2;

    // job stages run from the pick (0) to the cqi/pci header (10)
    localparam STAGES = 11;

    reg  [127:0] active;
    reg  [127:0] pending0;
    reg  [127:0] pending1;
    reg  [127:0] pending2;
    reg  [127:0] overrun0;
    reg  [127:0] overrun1;
    reg  [127:0] overrun2;
    reg  [127:0] slot1_flag;
    reg  [127:0] slot1_overrun;
    reg  [127:0] slot1_refill;
    reg  [127:0] priority_mask;
    reg  [127:0] request_any;
    reg  [127:0] request_one;

    reg  [STAGES-1:0] ack_stage;
    reg  [STAGES-1:0] slot1_stage;
    reg  [STAGES-1:0] cqi_stage;
    wire [STAGES-1:0] any_stage;

    reg  [6:0]   pick_user;
    reg  [1:0]   pick_slot;

    reg  [6:0]   job_user;
    reg  [1:0]   job_kind;
    reg  [1:0]   job_mode;
    reg          job_overrun;
    reg          job_incomplete;
    reg          job_written;
    reg          job_refill;

    reg  [6:0]   mid_user;
    reg  [1:0]   mid_kind;
    reg  [1:0]   mid_mode;
    reg          mid_overrun;
    reg          mid_incomplete;
    reg          mid_refill;

    reg  [6:0]   late_user;
    reg  [1:0]   late_kind;
    reg  [1:0]   late_mode;
    reg          late_overrun;
    reg          late_incomplete;
    reg          late_refill;

    assign any_stage = ack_stage | slot1_stage | cqi_stage;

    // writer and weight events
    wire [127:0] event_user;
    wire [127:0] weight_user;
    wire [127:0] finger_even;
    wire [127:0] finger_odd;
    wire [127:0] finger0_odd;
    wire [127:0] weight_even;
    wire [127:0] weight_odd;
    wire [127:0] hit0;
    wire [127:0] hit1;
    wire [127:0] hit2;

    assign event_user = ev_valid ? (128'd1 << ev_user) : 128'd0;
    assign weight_user = ww_valid ? (128'd1 << ww_addr[7:1]) : 128'd0;

    assign finger_even = event_user & {128{~ev_slot[0]}};
    assign finger_odd = event_user & {128{ev_slot[0]}};
    assign finger0_odd = finger_odd & {128{ev_finger == 2'd0}};
    assign weight_even = weight_user & {128{~ww_addr[0]}};
    assign weight_odd = weight_user & {128{ww_addr[0]}};

    // writes that touch a pending job's words; slot 2 also reads field 0 of the slot 1 word
    assign hit0 = finger_even | weight_even;
    assign hit1 = finger_odd | weight_odd;
    assign hit2 = finger_even | finger0_odd | weight_even;

    // posts, visible to the picker in the cycle they are made
    wire [127:0] post_user;
    wire [127:0] post0;
    wire [127:0] post1;
    wire [127:0] post2;

    assign post_user = event_user & active & ~cfg_drop & {128{ev_post}};
    assign post0 = post_user & {128{ev_slot == SLOT_ACK}};
    assign post1 = post_user & {128{ev_slot == SLOT_ONE}};
    assign post2 = post_user & {128{ev_slot == SLOT_CQI}};

    // requests, arbitrated with and without a hub credit so that the credit, which comes from
    // the middle of the die, only selects between the two results
    // The arbiters read registered requests (request_any and request_one, written below from the
    // next cycle's pending flags and posts), so that the pick starts at a register. Only the
    // drops, themselves a register, are applied after it.
    wire [127:0] request0;
    wire [127:0] credited_request;
    wire [127:0] slot1_request;

    assign request0 = pending0 | post0;
    assign credited_request = request_any & ~cfg_drop;
    assign slot1_request = request_one & ~cfg_drop;

    wire [127:0] credited_grant;
    wire         credited_any;
    wire [127:0] credited_mask;
    wire [6:0]   credited_user;
    wire [127:0] slot1_grant;
    wire         slot1_any;
    wire [127:0] slot1_mask;
    wire [6:0]   slot1_user;

    hsdpcch_rotating_arbiter u_arbiter_credited (
        .request       (credited_request),
        .priority_mask (priority_mask),
        .grant         (credited_grant),
        .any           (credited_any),
        .next_mask     (credited_mask),
        .grant_index   (credited_user)
    );

    hsdpcch_rotating_arbiter u_arbiter_slot1 (
        .request       (slot1_request),
        .priority_mask (priority_mask),
        .grant         (slot1_grant),
        .any           (slot1_any),
        .next_mask     (slot1_mask),
        .grant_index   (slot1_user)
    );

    // lane spacing and the write-back slot
    wire pick_allowed;
    wire pick;

    assign pick_allowed = ~flush & ~(any_stage[0] | any_stage[1] | any_stage[2] | cqi_stage[3]) & ~slot1_stage[7];
    assign pick = (hub_credit ? credited_any : slot1_any) & pick_allowed;

    // picked user and slot, lowest slot first within a user
    wire [127:0] choose1;
    wire [127:0] choose2;
    wire [1:0]   credited_slot;
    wire [6:0]   picked_user;
    wire [1:0]   picked_slot;
    wire [127:0] next_mask;

    // a granted user with neither an acknowledgement nor a slot 1 request has a cqi/pci request
    assign choose1 = ~request0 & request_one;
    assign choose2 = ~request0 & ~request_one;
    assign credited_slot = {|(credited_grant & choose2), |(credited_grant & choose1)};

    assign picked_user = hub_credit ? credited_user : slot1_user;
    assign picked_slot = hub_credit ? credited_slot : SLOT_ONE;
    assign next_mask = hub_credit ? credited_mask : slot1_mask;

    wire [127:0] issue_user;
    wire [127:0] issue0;
    wire [127:0] issue1;
    wire [127:0] issue2;

    assign issue_user = credited_grant & {128{pick & hub_credit}};
    assign issue0 = issue_user & request0;
    assign issue1 = hub_credit ? (issue_user & choose1) : (slot1_grant & {128{pick}});
    assign issue2 = issue_user & choose2;

    // pick register, drives the weight bank directly
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            weight_read <= 1'b0;
        end else begin
            weight_read <= pick;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pick_user <= 7'd0;
            pick_slot <= SLOT_ACK;
        end else if (pick) begin
            pick_user <= picked_user;
            pick_slot <= picked_slot;
        end
    end

    assign weight_addr = {pick_user, pick_slot[0]};

    // the credit is taken from the pick register, one cycle after the pick; the lane spacing
    // keeps the scheduler from picking again before the hub has seen it
    assign credit_take = weight_read & ~pick_slot[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            priority_mask <= 128'd0;
        end else if (flush) begin
            priority_mask <= 128'd0;
        end else if (pick) begin
            priority_mask <= next_mask;
        end
    end

    // job stages
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_stage   <= {STAGES{1'b0}};
            slot1_stage <= {STAGES{1'b0}};
            cqi_stage   <= {STAGES{1'b0}};
        end else if (flush) begin
            ack_stage   <= {STAGES{1'b0}};
            slot1_stage <= {STAGES{1'b0}};
            cqi_stage   <= {STAGES{1'b0}};
        end else begin
            ack_stage   <= {ack_stage[STAGES-2:0], pick & (picked_slot == SLOT_ACK)};
            slot1_stage <= {slot1_stage[STAGES-2:0], pick & (picked_slot == SLOT_ONE)};
            cqi_stage   <= {cqi_stage[STAGES-2:0], pick & (picked_slot == SLOT_CQI)};
        end
    end

    // symbol bank commands
    // A cancelled write-back still takes its cycle of the bank port, so that bank_busy and the
    // next cycle's requests do not depend on the cancel.
    wire writeback_slot_next;
    wire writeback_cancel;

    assign sym_read_next = weight_read | cqi_stage[1];
    assign writeback_slot_next = slot1_stage[8];
    assign sym_writeback_next = writeback_slot_next & ~writeback_cancel;
    assign sym_addr_next = weight_read ? {pick_user, pick_slot != SLOT_ACK} : (cqi_stage[1] ? {pick_user, 1'b0} : {mid_user, 1'b1});

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            bank_busy <= 1'b0;
        end else begin
            bank_busy <= sym_read_next | writeback_slot_next;
        end
    end

    // job attributes, looked up in cycle 0 from the pick register
    wire [127:0] pick_onehot;
    wire [127:0] issued_user;
    wire [1:0]   pick_codebook;
    wire [1:0]   pick_type;
    wire         pick_overrun;
    wire         pick_slot1_flag;
    wire         pick_slot1_overrun;
    wire         pick_refill;

    assign pick_onehot = 128'd1 << pick_user;
    assign issued_user = pick_onehot & {128{weight_read}};
    assign pick_codebook = cfg_mode[2*pick_user +: 2];
    assign pick_type = cfg_type[2*pick_user +: 2];
    assign pick_slot1_flag = slot1_flag[pick_user];
    assign pick_slot1_overrun = slot1_overrun[pick_user];
    assign pick_refill = slot1_refill[pick_user];
    assign pick_overrun = (pick_slot == SLOT_ACK) ? overrun0[pick_user] : ((pick_slot == SLOT_ONE) ? overrun1[pick_user] : overrun2[pick_user]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_user       <= 7'd0;
            job_kind       <= SLOT_ACK;
            job_mode       <= 2'd0;
            job_overrun    <= 1'b0;
            job_incomplete <= 1'b0;
        end else if (weight_read) begin
            job_user       <= pick_user;
            job_kind       <= pick_slot;
            // a CQI/PCI job also inherits an overrun of the slot 1 combine it reads back
            job_overrun    <= pick_overrun | ((pick_slot == SLOT_CQI) & pick_slot1_flag & pick_slot1_overrun);
            job_incomplete <= (pick_slot == SLOT_CQI) & ~pick_slot1_flag;
            if (pick_slot == SLOT_CQI) begin
                // type 3 decodes as type 2
                job_mode <= {pick_type[1], pick_type[0] & ~pick_type[1]};
            end else begin
                job_mode <= pick_codebook;
            end
        end
    end

    // writes after the issue
    // A write in the cycle after the pick reaches the banks before the read, so it marks the job
    // as a write while pending does. A finger 0 write to the user's slot 1 words from the slot 1
    // post up to the write-back cancels the write-back, which would overwrite its sample.
    wire event_refill;
    wire pick_event;
    wire job_event;
    wire mid_event;
    wire pick_word;

    assign event_refill = ev_valid & ev_slot[0] & (ev_finger == 2'd0);
    assign pick_event = ev_user == pick_user;
    assign job_event = ev_user == job_user;
    assign mid_event = ev_user == mid_user;
    assign pick_word = (pick_slot == SLOT_ACK) ? ~ev_slot[0] :
                       ((pick_slot == SLOT_ONE) ? ev_slot[0] : (~ev_slot[0] | (ev_finger == 2'd0)));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_written <= 1'b0;
            job_refill  <= 1'b0;
        end else if (weight_read) begin
            job_written <= ev_valid & pick_event & pick_word;
            job_refill  <= pick_refill | (event_refill & pick_event);
        end else begin
            job_refill  <= job_refill | (event_refill & job_event);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mid_refill <= 1'b0;
        end else if (any_stage[4]) begin
            mid_refill <= job_refill | (event_refill & job_event);
        end else begin
            mid_refill <= mid_refill | (event_refill & mid_event);
        end
    end

    assign writeback_cancel = mid_refill | (event_refill & mid_event);

    // the next job can be picked four cycles later, so attributes move on twice
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mid_user       <= 7'd0;
            mid_kind       <= SLOT_ACK;
            mid_mode       <= 2'd0;
            mid_overrun    <= 1'b0;
            mid_incomplete <= 1'b0;
        end else if (any_stage[4]) begin
            mid_user       <= job_user;
            mid_kind       <= job_kind;
            mid_mode       <= job_mode;
            mid_overrun    <= job_overrun | job_written;
            mid_incomplete <= job_incomplete;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_user       <= 7'd0;
            late_kind       <= SLOT_ACK;
            late_mode       <= 2'd0;
            late_overrun    <= 1'b0;
            late_incomplete <= 1'b0;
            late_refill     <= 1'b0;
        end else if (any_stage[8]) begin
            late_user       <= mid_user;
            late_kind       <= mid_kind;
            late_mode       <= mid_mode;
            late_overrun    <= mid_overrun;
            late_incomplete <= mid_incomplete;
            late_refill     <= writeback_cancel;
        end
    end

    // lanes
    assign lane_go = any_stage[2];
    assign lane_kind = job_kind;

    // hub header
    assign hub_valid = ack_stage[9] | cqi_stage[10];
    assign hub_kind = (late_kind == SLOT_CQI);
    assign hub_user = late_user;
    assign hub_mode = late_mode;
    assign hub_overrun = late_overrun;
    assign hub_incomplete = late_incomplete;

    // pending and overrun flags; an issued job's overrun bit is read in cycle 0 and cleared after it
    wire [127:0] issued0;
    wire [127:0] issued1;
    wire [127:0] issued2;

    assign issued0 = issued_user & {128{pick_slot == SLOT_ACK}};
    assign issued1 = issued_user & {128{pick_slot == SLOT_ONE}};
    assign issued2 = issued_user & {128{pick_slot == SLOT_CQI}};

    wire [127:0] pending0_next;
    wire [127:0] pending1_next;
    wire [127:0] pending2_next;

    assign pending0_next = flush ? 128'd0 : ((pending0 | post0) & ~issue0 & ~cfg_drop);
    assign pending1_next = flush ? 128'd0 : ((pending1 | post1) & ~issue1 & ~cfg_drop);
    assign pending2_next = flush ? 128'd0 : ((pending2 | post2) & ~issue2 & ~cfg_drop);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending0 <= 128'd0;
            pending1 <= 128'd0;
            pending2 <= 128'd0;
            overrun0 <= 128'd0;
            overrun1 <= 128'd0;
            overrun2 <= 128'd0;
        end else if (flush) begin
            pending0 <= 128'd0;
            pending1 <= 128'd0;
            pending2 <= 128'd0;
            overrun0 <= 128'd0;
            overrun1 <= 128'd0;
            overrun2 <= 128'd0;
        end else begin
            pending0 <= pending0_next;
            pending1 <= pending1_next;
            pending2 <= pending2_next;
            overrun0 <= (overrun0 | (pending0 & hit0)) & ~issued0 & ~cfg_drop;
            overrun1 <= (overrun1 | (pending1 & hit1)) & ~issued1 & ~cfg_drop;
            overrun2 <= (overrun2 | (pending2 & hit2)) & ~issued2 & ~cfg_drop;
        end
    end

    // finger 0 writes to the slot 1 words of a pending slot 1 combine; the pending flag clears at
    // the issue, and the bit one cycle later, after the job has read it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot1_refill <= 128'd0;
        end else if (flush) begin
            slot1_refill <= 128'd0;
        end else begin
            slot1_refill <= (slot1_refill | finger0_odd) & pending1;
        end
    end

    // slot 1 flags, set by the write-back in stage 9 unless it was cancelled
    wire [127:0] writeback_user;
    wire [127:0] slot1_clear;

    assign writeback_user = (slot1_stage[9] & ~late_refill) ? (128'd1 << late_user) : 128'd0;
    assign slot1_clear = finger0_odd | issued2 | cfg_drop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot1_flag <= 128'd0;
        end else if (flush) begin
            slot1_flag <= 128'd0;
        end else begin
            slot1_flag <= (slot1_flag | writeback_user) & ~slot1_clear;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot1_overrun <= 128'd0;
        end else if (flush) begin
            slot1_overrun <= 128'd0;
        end else begin
            slot1_overrun <= ((slot1_overrun & ~writeback_user) | (writeback_user & {128{late_overrun}})) & ~slot1_clear;
        end
    end

    // activation at the first position of a sub-frame
    wire activate;

    assign activate = ev_valid & ev_start & ev_enable & ~active[ev_user] & ~cfg_drop[ev_user];

    wire [127:0] active_next;

    assign active_next = flush ? 128'd0 : ((active | (event_user & {128{activate}})) & ~cfg_drop);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 128'd0;
        end else begin
            active <= active_next;
        end
    end

    // next cycle's requests
    // The writer gives its next command, and bank_busy is set in the next cycle exactly when
    // sym_read_next or writeback_slot_next is set now, so the posts of the next cycle are known
    // a cycle ahead. Each register then equals the request that the same cycle's pending flags
    // and posts give, for every user that is not dropped (make prove-scheduler).
    wire         next_event_valid;
    wire [127:0] next_post_user;
    wire [127:0] next_post0;
    wire [127:0] next_post1;
    wire [127:0] next_post2;

    assign next_event_valid = ev_next_valid & ~(sym_read_next | writeback_slot_next);
    assign next_post_user = (next_event_valid ? (128'd1 << ev_next_user) : 128'd0) & active_next & {128{ev_next_post}};
    assign next_post0 = next_post_user & {128{ev_next_slot == SLOT_ACK}};
    assign next_post1 = next_post_user & {128{ev_next_slot == SLOT_ONE}};
    assign next_post2 = next_post_user & {128{ev_next_slot == SLOT_CQI}};

    // a cqi/pci job reads the banks twice, so its second read must also miss a write-back
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_any <= 128'd0;
            request_one <= 128'd0;
        end else begin
            request_any <= pending0_next | next_post0 | pending1_next | next_post1 |
                           ((pending2_next | next_post2) & {128{~slot1_stage[5]}});
            request_one <= pending1_next | next_post1;
        end
    end

`ifdef FORMAL
    always @(*) begin
        if (rst_n) begin
            assert (((request_any ^ (pending0 | post0 | pending1 | post1 |
                                     ((pending2 | post2) & {128{~slot1_stage[6]}}))) & ~cfg_drop) == 128'd0);
            assert (((request_one ^ (pending1 | post1)) & ~cfg_drop) == 128'd0);
        end
    end
`endif

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            act_valid <= 1'b0;
            act_user  <= 7'd0;
        end else begin
            act_valid <= activate & ~flush;
            act_user  <= ev_user;
        end
    end

    // activations of a job's user after its issue
    // A job in flight at its user's activation belongs to the previous terminal. The mark goes
    // with it to the threshold unit, whose context write then leaves the first-decision flag set.
    wire pick_activated;
    wire job_activated;
    wire mid_activated;
    wire late_activated;
    reg  job_renewed;
    reg  mid_renewed;
    reg  late_renewed;

    assign pick_activated = act_valid & (act_user == pick_user);
    assign job_activated  = act_valid & (act_user == job_user);
    assign mid_activated  = act_valid & (act_user == mid_user);
    assign late_activated = act_valid & (act_user == late_user);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_renewed  <= 1'b0;
            mid_renewed  <= 1'b0;
            late_renewed <= 1'b0;
        end else begin
            job_renewed  <= weight_read ? pick_activated : (job_renewed | job_activated);
            mid_renewed  <= any_stage[4] ? (job_renewed | job_activated) : (mid_renewed | mid_activated);
            late_renewed <= any_stage[8] ? (mid_renewed | mid_activated) : (late_renewed | late_activated);
        end
    end

    assign hub_renewed = late_renewed | late_activated;

endmodule
