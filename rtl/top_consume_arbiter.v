module top_consume_arbiter (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [7:0]  lk_valid,
    input  wire [63:0] lk_fs_leaf,
    input  wire [47:0] lk_wc_leaf,
    input  wire        op_stage3,
    input  wire [7:0]  op_leaf,

    input  wire [31:0] cons_fs_valid,
    input  wire [63:0] cons_fs_slot,
    input  wire [31:0] cons_wc_valid,
    input  wire [63:0] cons_wc_slot,
    output reg  [63:0] grant,

    input  wire        split_active,
    input  wire [3:0]  split_node,
    input  wire [3:0]  split_span,

    output wire [63:0] read_fs_leaf,
    output wire [47:0] read_wc_leaf,
    input  wire [63:0] read_bits,
    output wire [7:0]  op_bits,

    output reg  [7:0]  mark_valid,
    output reg  [7:0]  mark_tree,
    output reg  [63:0] mark_leaf,
    output reg  [15:0] mark_slot,
    output wire [31:0] mark_span,

    output reg  [7:0]  refused,
    output reg  [7:0]  withdraw
);

    // leaf pipeline from the engine pins (cycle 3) to the decision (cycle 7)
    reg  [7:0]  live4;
    reg  [7:0]  live5;
    reg  [7:0]  live6;
    reg  [7:0]  live7;
    reg  [63:0] fs4;
    reg  [63:0] fs5;
    reg  [63:0] fs6;
    reg  [63:0] fs7;
    reg  [47:0] wc4;
    reg  [47:0] wc5;
    reg  [47:0] wc6;
    reg  [47:0] wc7;
    reg  [63:0] early;

    // the window's slot carries no key; engine 0's read port reads the update engine's leaf instead
    always @(posedge clk) begin
        if (!rst_n) begin
            live4 <= 8'd0;
            live5 <= 8'd0;
            live6 <= 8'd0;
            live7 <= 8'd0;
        end else begin
            live4 <= op_stage3 ? 8'd0 : lk_valid;
            live5 <= live4;
            live6 <= live5;
            live7 <= live6;
        end
    end

    always @(posedge clk) begin
        fs4 <= op_stage3 ? {lk_fs_leaf[63:8], op_leaf} : lk_fs_leaf;
        wc4 <= op_stage3 ? {lk_wc_leaf[47:6], op_leaf[5:0]} : lk_wc_leaf;
        fs5 <= fs4;
        wc5 <= wc4;
        fs6 <= fs5;
        wc6 <= wc5;
        fs7 <= fs6;
        wc7 <= wc6;
        early <= read_bits;
    end

    assign read_fs_leaf = fs6;
    assign read_wc_leaf = wc6;
    assign op_bits = early[7:0];

    // leaf relations, a cycle ahead of the decision
    // pair: two keys of the decision on one leaf. prior: a key of the decision
    // against a key of the cycle before, whose grant is in the mark registers.
    reg  [7:0]  pair_fs [0:7];
    reg  [7:0]  pair_wc [0:7];
    reg  [7:0]  prior_fs_high [0:7];
    reg  [31:0] prior_fs_low [0:7];
    reg  [7:0]  prior_wc [0:7];
    integer     pipe;
    integer     other;
    integer     slot;
    integer     position;

    always @(posedge clk) begin
        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
            for (other = 0; other < 8; other = other + 1) begin
                pair_fs[pipe][other] <= (fs6[8 * pipe +: 8] == fs6[8 * other +: 8]);
                pair_wc[pipe][other] <= (wc6[6 * pipe +: 6] == wc6[6 * other +: 6]);
                prior_fs_high[pipe][other] <= (fs6[8 * pipe + 4 +: 4] == fs7[8 * other + 4 +: 4]);
                prior_fs_low[pipe][4 * other +: 4] <= fs6[8 * pipe +: 4] ^ fs7[8 * other +: 4];
                prior_wc[pipe][other] <= (wc6[6 * pipe +: 6] == wc7[6 * other +: 6]);
            end
        end
    end

    // slots granted in the previous cycle, which the early read did not see
    // The split state is taken a cycle late, so that the update engine's far registers do not
    // start the decision. A grant marks the sibling from the split's second cycle to one cycle
    // after its end. The split reads the consumed bits windows after it starts, and its copies
    // stand in the same slots as their originals, so neither end changes what is copied.
    reg         split_seen;
    reg  [3:0]  split_seen_node;
    reg  [3:0]  split_seen_span;
    reg  [3:0]  span [0:7];

    always @(posedge clk) begin
        if (!rst_n) begin
            split_seen <= 1'b0;
        end else begin
            split_seen <= split_active;
        end
    end

    always @(posedge clk) begin
        split_seen_node <= split_node;
        split_seen_span <= split_span;
    end

    always @* begin
        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
            span[pipe] = 4'd0;
            if (split_seen && !mark_tree[pipe] && (mark_leaf[8 * pipe + 4 +: 4] == split_seen_node)) begin
                span[pipe] = split_seen_span;
            end
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_span
            assign mark_span[4 * lane +: 4] = span[lane];
        end
    endgenerate

    reg  [3:0]  recent_fs [0:7];
    reg  [3:0]  recent_wc [0:7];

    always @* begin
        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
            recent_fs[pipe] = 4'd0;
            recent_wc[pipe] = 4'd0;
            for (other = 0; other < 8; other = other + 1) begin
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    if (mark_valid[other] && !mark_tree[other] && (mark_slot[2 * other +: 2] == slot[1:0])
                        && prior_fs_high[pipe][other] && ((prior_fs_low[pipe][4 * other +: 4] & ~span[other]) == 4'd0)) begin
                        recent_fs[pipe][slot] = 1'b1;
                    end
                    if (mark_valid[other] && mark_tree[other] && (mark_slot[2 * other +: 2] == slot[1:0])
                        && prior_wc[pipe][other]) begin
                        recent_wc[pipe][slot] = 1'b1;
                    end
                end
            end
        end
    end

    // offers still free, in rank order
    reg  [3:0]  free_fs [0:7];
    reg  [3:0]  free_wc [0:7];
    reg  [3:0]  busy_fs;
    reg  [3:0]  busy_wc;

    always @* begin
        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
            busy_fs = early[8 * pipe +: 4] | recent_fs[pipe];
            busy_wc = early[8 * pipe + 4 +: 4] | recent_wc[pipe];
            for (position = 0; position < 4; position = position + 1) begin
                free_fs[pipe][position] = live7[pipe] && cons_fs_valid[4 * pipe + position]
                                       && !busy_fs[cons_fs_slot[8 * pipe + 2 * position +: 2]];
                free_wc[pipe][position] = live7[pipe] && cons_wc_valid[4 * pipe + position]
                                       && !busy_wc[cons_wc_slot[8 * pipe + 2 * position +: 2]];
            end
        end
    end

    // fully specified offers
    // A fully specified expectation matches one key value, so two keys on one
    // leaf offer the same fully specified slots or none in common. The n-th
    // pipe, in pipe order, of the keys that offer the same slots takes the
    // n-th of them that is still free.
    reg  [3:0]  offered_fs [0:7];
    reg  [3:0]  ahead_fs [0:7];
    reg  [3:0]  seen;
    reg  [3:0]  take_fs [0:7];
    reg  [7:0]  won_fs;

    // keys with other signatures read other banks and rank them otherwise, so slots are compared by address
    always @* begin
        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
            offered_fs[pipe] = 4'd0;
            for (position = 0; position < 4; position = position + 1) begin
                if (cons_fs_valid[4 * pipe + position]) begin
                    offered_fs[pipe][cons_fs_slot[8 * pipe + 2 * position +: 2]] = 1'b1;
                end
            end
        end
    end

    // counts as thermometer codes: bit j set for at least j + 1
    always @* begin
        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
            ahead_fs[pipe] = 4'd0;
            for (other = 0; other < pipe; other = other + 1) begin
                if (pair_fs[pipe][other] && live7[other] && live7[pipe]
                    && ((offered_fs[pipe] & offered_fs[other]) != 4'd0)) begin
                    ahead_fs[pipe] = {ahead_fs[pipe][2:0], 1'b1};
                end
            end
            seen = 4'd0;
            for (position = 0; position < 4; position = position + 1) begin
                take_fs[pipe][position] = free_fs[pipe][position] && (seen == ahead_fs[pipe]);
                if (free_fs[pipe][position]) begin
                    seen = {seen[2:0], 1'b1};
                end
            end
            won_fs[pipe] = |take_fs[pipe];
        end
    end

    // wildcarded offers of the keys left, rank by rank
    // Every key ranks the slots of one leaf alike, so granting each rank to the
    // lowest pipe that still wants it gives the same result as deciding pipe
    // by pipe.
    reg  [3:0]  take_wc [0:7];
    reg  [7:0]  won_wc;
    reg  [7:0]  wanting;
    reg  [7:0]  beaten;

    always @* begin
        won_wc = 8'd0;
        for (position = 0; position < 4; position = position + 1) begin
            for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
                wanting[pipe] = free_wc[pipe][position] && !won_fs[pipe] && !won_wc[pipe];
            end
            for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
                beaten[pipe] = 1'b0;
                for (other = 0; other < pipe; other = other + 1) begin
                    if (wanting[other] && pair_wc[pipe][other]) begin
                        beaten[pipe] = 1'b1;
                    end
                end
                take_wc[pipe][position] = wanting[pipe] && !beaten[pipe];
            end
            for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
                won_wc[pipe] = won_wc[pipe] | take_wc[pipe][position];
            end
        end
    end

    // grants and the granted slots
    reg  [63:0] grant_next;
    reg  [15:0] slot_next;

    always @* begin
        grant_next = 64'd0;
        slot_next = 16'd0;
        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
            for (position = 0; position < 4; position = position + 1) begin
                if (take_fs[pipe][position]) begin
                    grant_next[8 * pipe + cons_fs_slot[8 * pipe + 2 * position +: 2]] = 1'b1;
                    slot_next[2 * pipe +: 2] = slot_next[2 * pipe +: 2] | cons_fs_slot[8 * pipe + 2 * position +: 2];
                end
                if (take_wc[pipe][position]) begin
                    grant_next[8 * pipe + 4 + cons_wc_slot[8 * pipe + 2 * position +: 2]] = 1'b1;
                    slot_next[2 * pipe +: 2] = slot_next[2 * pipe +: 2] | cons_wc_slot[8 * pipe + 2 * position +: 2];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            grant <= 64'd0;
            mark_valid <= 8'd0;
            refused <= 8'd0;
        end else begin
            grant <= grant_next;
            mark_valid <= won_fs | won_wc;
            for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
                refused[pipe] <= live7[pipe] && ((cons_fs_valid[4 * pipe +: 4] | cons_wc_valid[4 * pipe +: 4]) != 4'd0)
                              && !won_fs[pipe] && !won_wc[pipe];
            end
        end
    end

    always @(posedge clk) begin
        mark_tree <= ~won_fs;
        mark_slot <= slot_next;
        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
            mark_leaf[8 * pipe +: 8] <= won_fs[pipe] ? fs7[8 * pipe +: 8] : {2'd0, wc7[6 * pipe +: 6]};
        end
    end

    // one slot granted to two pipes
    reg  [7:0]  doubled;

    // Engines whose copies of the table differ can offer unequal lists, and the
    // counts above can then grant a slot to two pipes. The grants are compared
    // by address once registered, and the higher pipe's result leaves as a miss
    // a cycle later, which keeps the check off the decision's path.
    always @* begin
        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
            doubled[pipe] = 1'b0;
            for (other = 0; other < pipe; other = other + 1) begin
                if (mark_valid[pipe] && mark_valid[other] && (mark_tree[pipe] == mark_tree[other])
                    && (mark_leaf[8 * pipe +: 8] == mark_leaf[8 * other +: 8])
                    && (mark_slot[2 * pipe +: 2] == mark_slot[2 * other +: 2])) begin
                    doubled[pipe] = 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        withdraw <= doubled;
    end

endmodule
