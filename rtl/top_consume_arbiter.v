module top_consume_arbiter (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [7:0]  lk_valid,
    input  wire [63:0] lk_fs_leaf,
    input  wire [47:0] lk_wc_leaf,
    input  wire        op_stage3,
    input  wire [7:0]  op_leaf,

    input  wire [7:0]  cons0_valid,
    input  wire [7:0]  cons0_tree,
    input  wire [15:0] cons0_slot,
    input  wire [7:0]  cons1_valid,
    input  wire [7:0]  cons1_tree,
    input  wire [15:0] cons1_slot,
    output reg  [7:0]  grant0,
    output reg  [7:0]  grant1,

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

    output reg  [7:0]  refused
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

    // slots granted in the previous cycle, which the early read did not see
    reg  [3:0]  span [0:7];
    integer     pipe;
    integer     other;
    integer     slot;

    always @* begin
        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
            span[pipe] = 4'd0;
            if (split_active && !mark_tree[pipe] && (mark_leaf[8 * pipe + 4 +: 4] == split_node)) begin
                span[pipe] = split_span;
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
                        && (((mark_leaf[8 * other +: 8] ^ fs7[8 * pipe +: 8]) & ~{4'd0, span[other]}) == 8'd0)) begin
                        recent_fs[pipe][slot] = 1'b1;
                    end
                    if (mark_valid[other] && mark_tree[other] && (mark_slot[2 * other +: 2] == slot[1:0])
                        && (mark_leaf[8 * other +: 6] == wc7[6 * pipe +: 6])) begin
                        recent_wc[pipe][slot] = 1'b1;
                    end
                end
            end
        end
    end

    // leaves shared by two pipes, from registers ahead of the offers
    reg  [7:0]  same_fs [0:7];
    reg  [7:0]  same_wc [0:7];

    always @* begin
        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
            for (other = 0; other < 8; other = other + 1) begin
                same_fs[pipe][other] = (fs7[8 * pipe +: 8] == fs7[8 * other +: 8]);
                same_wc[pipe][other] = (wc7[6 * pipe +: 6] == wc7[6 * other +: 6]);
            end
        end
    end

    // offers still free after the early read and the previous cycle's grants
    reg  [7:0]  free0;
    reg  [7:0]  free1;
    reg  [3:0]  busy_fs;
    reg  [3:0]  busy_wc;

    always @* begin
        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
            busy_fs = early[8 * pipe +: 4] | recent_fs[pipe];
            busy_wc = early[8 * pipe + 4 +: 4] | recent_wc[pipe];
            free0[pipe] = live7[pipe] && cons0_valid[pipe]
                       && !(cons0_tree[pipe] ? busy_wc[cons0_slot[2 * pipe +: 2]] : busy_fs[cons0_slot[2 * pipe +: 2]]);
            free1[pipe] = live7[pipe] && cons1_valid[pipe]
                       && !(cons1_tree[pipe] ? busy_wc[cons1_slot[2 * pipe +: 2]] : busy_fs[cons1_slot[2 * pipe +: 2]]);
        end
    end

    // same-cycle ties in pipe order: an offer loses to a lower pipe that takes the same slot
    reg  [7:0]  take0;
    reg  [7:0]  take1;
    reg         lost0;
    reg         lost1;

    function same_slot;
        input       tree_a;
        input [1:0] slot_a;
        input       tree_b;
        input [1:0] slot_b;
        input       fs_leaf_equal;
        input       wc_leaf_equal;
        begin
            same_slot = (tree_a == tree_b) && (slot_a == slot_b) && (tree_a ? wc_leaf_equal : fs_leaf_equal);
        end
    endfunction

    always @* begin
        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
            lost0 = 1'b0;
            lost1 = 1'b0;
            for (other = 0; other < pipe; other = other + 1) begin
                if (free0[other] && same_slot(cons0_tree[other], cons0_slot[2 * other +: 2], cons0_tree[pipe], cons0_slot[2 * pipe +: 2],
                                              same_fs[pipe][other], same_wc[pipe][other])) begin
                    lost0 = 1'b1;
                end
                if (free1[other] && !take0[other] && same_slot(cons1_tree[other], cons1_slot[2 * other +: 2], cons0_tree[pipe], cons0_slot[2 * pipe +: 2],
                                                               same_fs[pipe][other], same_wc[pipe][other])) begin
                    lost0 = 1'b1;
                end
                if (free0[other] && same_slot(cons0_tree[other], cons0_slot[2 * other +: 2], cons1_tree[pipe], cons1_slot[2 * pipe +: 2],
                                              same_fs[pipe][other], same_wc[pipe][other])) begin
                    lost1 = 1'b1;
                end
                if (free1[other] && !take0[other] && same_slot(cons1_tree[other], cons1_slot[2 * other +: 2], cons1_tree[pipe], cons1_slot[2 * pipe +: 2],
                                                               same_fs[pipe][other], same_wc[pipe][other])) begin
                    lost1 = 1'b1;
                end
            end
            take0[pipe] = free0[pipe] && !lost0;
            take1[pipe] = free1[pipe] && !take0[pipe] && !lost1;
        end
    end

    // grants and the granted slots
    always @(posedge clk) begin
        if (!rst_n) begin
            grant0 <= 8'd0;
            grant1 <= 8'd0;
            mark_valid <= 8'd0;
            refused <= 8'd0;
        end else begin
            grant0 <= take0;
            grant1 <= take1;
            mark_valid <= take0 | take1;
            refused <= live7 & cons0_valid & ~take0 & ~take1;
        end
    end

    always @(posedge clk) begin
        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
            mark_tree[pipe] <= take0[pipe] ? cons0_tree[pipe] : cons1_tree[pipe];
            mark_slot[2 * pipe +: 2] <= take0[pipe] ? cons0_slot[2 * pipe +: 2] : cons1_slot[2 * pipe +: 2];
            mark_leaf[8 * pipe +: 8] <= (take0[pipe] ? cons0_tree[pipe] : cons1_tree[pipe])
                                      ? {2'd0, wc7[6 * pipe +: 6]} : fs7[8 * pipe +: 8];
        end
    end

endmodule
