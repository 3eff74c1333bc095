module top_update_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         slot_issue,
    input  wire         slot_result,
    input  wire         slot_eval,
    input  wire         slot_select,

    input  wire         cmd_pending,
    input  wire [127:0] cmd_word,
    output reg          cmd_done,

    input  wire         cand_valid,
    input  wire         cand_tree,
    input  wire [7:0]   cand_leaf,
    input  wire [1:0]   cand_slot,
    input  wire [7:0]   early_bits,
    output reg          clear_valid,
    output reg          clear_tree,
    output reg  [7:0]   clear_leaf,
    output reg  [1:0]   clear_slot,
    output reg          split_active,
    output reg  [3:0]   split_node,
    output wire [3:0]   split_span,

    input  wire         rb_valid,
    input  wire [202:0] answer0,
    input  wire [202:0] answer1,

    output reg  [2:0]   op,
    output reg          op_tree,
    output reg  [7:0]   op_leaf,
    output reg  [1:0]   op_slot,
    output reg  [127:0] op_data,

    input  wire [15:0]  inject,
    output reg          inject_taken,

    output reg          count_insert,
    output reg          count_delete,
    output reg          count_refused,
    output reg          count_refused_delete,
    output reg          count_split,
    output reg          error_opcode,
    output reg          error_configure,
    output reg          error_uncorrectable,
    output reg          error_refused,
    output reg          error_copy,
    output reg  [10:0]  entries_fs,
    output reg  [10:0]  entries_wc
);

    localparam OP_NONE = 3'd0;
    localparam OP_PROBE = 3'd1;
    localparam OP_READ = 3'd2;
    localparam OP_ENTRY = 3'd3;
    localparam OP_MERGE = 3'd4;
    localparam OP_HEADER = 3'd5;
    localparam OP_NODE = 3'd6;
    localparam OP_CONFIG = 3'd7;

    localparam SRC_NEW = 3'd0;
    localparam SRC_COPY = 3'd1;
    localparam SRC_EMPTY = 3'd2;
    localparam SRC_HEADER = 3'd3;
    localparam SRC_NODE = 3'd4;
    localparam SRC_COMMAND = 3'd5;

    localparam ST_IDLE = 5'd0;
    localparam ST_CONFIG = 5'd1;
    localparam ST_INS_PROBE = 5'd2;
    localparam ST_INS_ENTRY = 5'd3;
    localparam ST_INS_HEADER = 5'd4;
    localparam ST_INS_WC_READ = 5'd5;
    localparam ST_INS_WC_WRITE = 5'd6;
    localparam ST_CUT_READ = 5'd7;
    localparam ST_SPLIT_READ = 5'd8;
    localparam ST_SPLIT_COPY = 5'd9;
    localparam ST_SPLIT_SIBLING = 5'd10;
    localparam ST_SPLIT_NODE = 5'd11;
    localparam ST_CLEAN_READ = 5'd12;
    localparam ST_CLEAN_WRITE = 5'd13;
    localparam ST_DEL_PROBE = 5'd14;
    localparam ST_DEL_HEADER = 5'd15;
    localparam ST_DEL_WC_READ = 5'd16;
    localparam ST_DEL_WC_WRITE = 5'd17;
    localparam ST_CON_READ = 5'd18;
    localparam ST_CON_WRITE = 5'd19;
    localparam ST_INS_DUPLICATE = 5'd20;

    localparam [6:0] NO_CUT = 7'd127;

    // command fields
    wire [1:0]   cmd_opcode = cmd_word[127:126];
    wire         cmd_once = cmd_word[125];
    wire [10:0]  cmd_id = cmd_word[124:114];
    wire [9:0]   cmd_action = cmd_word[113:104];
    wire [103:0] cmd_key = cmd_word[103:0];
    wire         cmd_fs = (|cmd_key[103:72]) && (|cmd_key[71:40]) && (|cmd_key[39:24]);

    // answer fields, as packed in the top
    localparam A_HIT = 0;
    localparam A_TREE = 1;
    localparam A_LEAF = 2;
    localparam A_SLOT = 10;
    localparam A_ENTRY = 12;
    localparam A_ECC = 132;
    localparam A_HEADER = 134;
    localparam A_FS_LEAF = 154;
    localparam A_WC_LEAF = 162;
    localparam A_NODE = 168;
    localparam A_HEADER_ECC = 198;
    localparam A_NODE_ECC = 200;
    localparam A_OTHER_BAD = 202;

    // read-back capture
    wire         rb_clk;
    reg          rb_taking;
    reg          fail0_q;
    reg          rb_hit_q;
    reg          rb_tree_q;
    reg  [7:0]   rb_leaf_q;
    reg  [1:0]   rb_slot_q;
    reg  [119:0] rb_entry_q;
    reg          rb_bad_q;
    reg          rb_header_bad_q;
    reg          rb_fail_q;
    reg  [19:0]  rb_header_q;
    reg  [7:0]   rb_fs_leaf_q;
    reg  [5:0]   rb_wc_leaf_q;
    reg  [29:0]  rb_node_q;
    reg  [7:0]   consumed_q;
    reg  [4:0]   state;
    wire [202:0] taken;

    // the words that decide an answer, by the operation and the job's step
    function fails;
        input [202:0] answer;
        begin
            fails = answer[A_ECC + 1]
                 || ((op == OP_PROBE) ? (cmd_fs && (answer[A_NODE_ECC + 1] || answer[A_HEADER_ECC + 1]))
                                      : (!op_tree && answer[A_HEADER_ECC + 1]))
                 || ((state == ST_DEL_PROBE) && !answer[A_HIT] && answer[A_OTHER_BAD]);
        end
    endfunction

    // Engine 0's answer is judged as it arrives. Both engines hold their answers, so the select
    // feeds a register a phase later, a phase before the evaluation.
    always @(posedge clk) begin
        if (!rst_n) begin
            rb_taking <= 1'b0;
            fail0_q <= 1'b0;
            error_uncorrectable <= 1'b0;
            error_copy <= 1'b0;
        end else begin
            rb_taking <= rb_valid;
            if (rb_valid) begin
                fail0_q <= fails(answer0);
            end
            error_uncorrectable <= rb_valid && answer0[A_ECC + 1];
            error_copy <= rb_taking && fail0_q;
        end
    end

    assign taken = fail0_q ? answer1 : answer0;

    clock_gate u_rb_gate (
        .clk         (clk),
        .enable      (rb_taking),
        .test_enable (test_mode),
        .gated_clk   (rb_clk)
    );

    always @(posedge rb_clk) begin
        rb_hit_q <= taken[A_HIT];
        rb_tree_q <= taken[A_TREE];
        rb_leaf_q <= taken[A_LEAF +: 8];
        rb_slot_q <= taken[A_SLOT +: 2];
        rb_entry_q <= taken[A_ENTRY +: 120];
        rb_bad_q <= taken[A_ECC + 1];
        rb_header_bad_q <= taken[A_HEADER_ECC + 1];
        rb_fail_q <= fail0_q && fails(answer1);
        rb_header_q <= taken[A_HEADER +: 20];
        rb_fs_leaf_q <= taken[A_FS_LEAF +: 8];
        rb_wc_leaf_q <= taken[A_WC_LEAF +: 6];
        rb_node_q <= taken[A_NODE +: 30];
    end

    always @(posedge clk) begin
        if (slot_result) begin
            consumed_q <= early_bits;
        end
    end

    // configuration copy for key compaction
    wire         cfg_clk;
    reg  [117:0] cfg;
    reg          cfg_load;

    clock_gate u_cfg_gate (
        .clk         (clk),
        .enable      (cfg_load || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (cfg_clk)
    );

    always @(posedge cfg_clk) begin
        if (!rst_n) begin
            cfg <= {{4{5'd13, 5'd12, 5'd11, 5'd10}}, 5'd9, 5'd8, 7'd43, 7'd42, 7'd41, 7'd40};
        end else begin
            cfg <= cmd_word[117:0];
        end
    end

    // configure word check
    wire [6:0]  fs_cut0 = cmd_word[6:0];
    wire [6:0]  fs_cut1 = cmd_word[13:7];
    wire [6:0]  fs_cut2 = cmd_word[20:14];
    wire [6:0]  fs_cut3 = cmd_word[27:21];
    wire [4:0]  wc_cut0 = cmd_word[32:28];
    wire [4:0]  wc_cut1 = cmd_word[37:33];
    reg         cfg_ok;
    reg  [4:0]  wc_pos [0:5];
    integer     node;
    integer     first;
    integer     second;

    always @* begin
        cfg_ok = (fs_cut0 <= 7'd103) && (fs_cut1 <= 7'd103) && (fs_cut2 <= 7'd103) && (fs_cut3 <= 7'd103)
              && (fs_cut0 != fs_cut1) && (fs_cut0 != fs_cut2) && (fs_cut0 != fs_cut3)
              && (fs_cut1 != fs_cut2) && (fs_cut1 != fs_cut3) && (fs_cut2 != fs_cut3);
        for (node = 0; node < 4; node = node + 1) begin
            wc_pos[0] = wc_cut0;
            wc_pos[1] = wc_cut1;
            for (first = 0; first < 4; first = first + 1) begin
                wc_pos[first + 2] = cmd_word[38 + 20 * node + 5 * first +: 5];
            end
            for (first = 0; first < 6; first = first + 1) begin
                if (wc_pos[first] > 5'd23) begin
                    cfg_ok = 1'b0;
                end
                for (second = first + 1; second < 6; second = second + 1) begin
                    if (wc_pos[first] == wc_pos[second]) begin
                        cfg_ok = 1'b0;
                    end
                end
            end
        end
    end

    // working registers of the running job
    reg         job_command;
    reg         job_tree;
    reg  [1:0]  consumes_run;
    reg         issued;
    reg         op_ready;
    reg  [2:0]  next_op;
    reg         next_tree;
    reg  [7:0]  next_leaf;
    reg  [1:0]  next_slot;
    reg  [2:0]  next_source;
    reg  [19:0] next_header;
    reg  [7:0]  leaf;
    reg  [1:0]  slot;
    reg  [29:0] node_word;
    reg         split_high;
    reg  [6:0]  cut_index;
    reg  [6:0]  cut_position;
    reg  [2:0]  fix_steps;
    reg  [2:0]  branch;
    reg  [31:0] moved;
    reg         occupied;
    reg         resume_insert;
    reg         copied;

    wire        eval = slot_eval && issued;
    wire [3:0]  header_valid = {rb_header_q[19], rb_header_q[14], rb_header_q[9], rb_header_q[4]};
    wire [3:0]  consumed_fs = consumed_q[3:0];
    wire [3:0]  consumed_wc = consumed_q[7:4];
    wire [1:0]  node_cuts = node_word[29:28];
    wire [3:0]  split_mask = split_high ? 4'b1000 : 4'b0100;

    assign split_span = split_mask;
    wire [3:0]  moved_here = moved[4 * branch +: 4];
    wire [7:0]  branch_leaf = {split_node, 1'b0, branch};
    wire [7:0]  sibling_leaf = {split_node, 1'b0, branch} | {4'd0, split_mask};
    wire [2:0]  last_branch = split_high ? 3'd7 : 3'd3;

    function [1:0] lowest4;
        input [3:0] mask;
        begin
            if (mask[0]) begin
                lowest4 = 2'd0;
            end else if (mask[1]) begin
                lowest4 = 2'd1;
            end else if (mask[2]) begin
                lowest4 = 2'd2;
            end else if (mask[3]) begin
                lowest4 = 2'd3;
            end else begin
                lowest4 = 2'd0;
            end
        end
    endfunction

    function [19:0] header_fields;
        input [3:0] mask;
        begin
            header_fields = {{5{mask[3]}}, {5{mask[2]}}, {5{mask[1]}}, {5{mask[0]}}};
        end
    endfunction

    // slots above the current one that still hold entries
    wire [3:0]  later_slots = header_valid & ~((4'd2 << slot) - 4'd1);

    // leaves of the split node whose entries moved
    reg  [7:0]  moved_leaves;
    reg  [7:0]  later_leaves;
    reg  [2:0]  next_moved;
    reg  [2:0]  first_moved;
    integer     step;

    always @* begin
        for (step = 0; step < 8; step = step + 1) begin
            moved_leaves[step] = |moved[4 * step +: 4];
        end
        later_leaves = moved_leaves & ~((8'd2 << branch) - 8'd1);
        next_moved = 3'd0;
        first_moved = 3'd0;
        for (step = 7; step >= 0; step = step - 1) begin
            if (later_leaves[step]) begin
                next_moved = step[2:0];
            end
            if (moved_leaves[step]) begin
                first_moved = step[2:0];
            end
        end
    end

    // new entry in stored form
    wire [4:0]  wc_node_cut0 = cfg[38 + 20 * leaf[5:4] +: 5];
    wire [4:0]  wc_node_cut1 = cfg[43 + 20 * leaf[5:4] +: 5];
    wire [4:0]  wc_node_cut2 = cfg[48 + 20 * leaf[5:4] +: 5];
    wire [4:0]  wc_node_cut3 = cfg[53 + 20 * leaf[5:4] +: 5];
    wire [6:0]  drop0 = cmd_fs ? cfg[6:0] : {2'd0, cfg[32:28]};
    wire [6:0]  drop1 = cmd_fs ? cfg[13:7] : {2'd0, cfg[37:33]};
    wire [6:0]  drop2 = cmd_fs ? cfg[20:14] : {2'd0, wc_node_cut0};
    wire [6:0]  drop3 = cmd_fs ? cfg[27:21] : {2'd0, wc_node_cut1};
    wire [6:0]  drop4 = cmd_fs ? node_word[6:0] : {2'd0, wc_node_cut2};
    wire [6:0]  drop5 = cmd_fs ? node_word[13:7] : {2'd0, wc_node_cut3};
    wire [97:0] compact_key;
    reg  [97:0] compact;

    key_compact u_compact (
        .key     (cmd_key),
        .pos0    (drop0),
        .pos1    (drop1),
        .pos2    (drop2),
        .pos3    (drop3),
        .pos4    (drop4),
        .pos5    (drop5),
        .compact (compact_key)
    );

    // the positions settle at the probe's evaluation, many cycles before any use
    always @(posedge clk) begin
        compact <= compact_key;
    end

    // lowest compacted bit in which a stored entry differs from the new key
    wire [97:0] difference = rb_entry_q[97:0] ^ compact;
    reg  [6:0]  first_difference;

    always @* begin
        first_difference = NO_CUT;
        for (step = 97; step >= 0; step = step - 1) begin
            if (difference[step]) begin
                first_difference = step[6:0];
            end
        end
    end

    wire [127:0] cut_source = {30'd0, rb_entry_q[97:0]};
    wire        cut_candidate = header_valid[slot] && !consumed_fs[slot] && !rb_bad_q;
    wire [6:0]  cut_choice = (cut_candidate && (first_difference < cut_index)) ? first_difference : cut_index;

    // compacted index to key position: p = index + count of dropped positions at or below p
    wire [2:0]  dropped_below = {2'd0, drop0 <= cut_position} + {2'd0, drop1 <= cut_position}
                              + {2'd0, drop2 <= cut_position} + {2'd0, drop3 <= cut_position}
                              + {2'd0, drop4 <= cut_position} + {2'd0, drop5 <= cut_position};

    // node after the split
    reg  [29:0] split_word;

    always @* begin
        split_word = node_word;
        split_word[29:28] = node_cuts + 2'd1;
        if (split_high) begin
            split_word[27:21] = cut_position;
        end else begin
            split_word[20:14] = cut_position;
        end
    end

    // write data
    reg  [119:0] entry_data;
    wire [7:0]   entry_check;
    wire [6:0]   node_check;

    always @* begin
        case (next_source)
            SRC_COPY: entry_data = rb_entry_q;
            SRC_EMPTY: entry_data = {1'b0, 11'd2047, 10'd0, 98'd0};
            default: entry_data = {cmd_once, cmd_id, cmd_action, compact};
        endcase
    end

    secded_enc_entry u_entry_code (
        .data  (entry_data),
        .check (entry_check)
    );

    secded_enc_node u_node_code (
        .data  (split_word),
        .check (node_check)
    );

    // headers are merged from corrected data and always written with new check bits
    wire [5:0]   header_check;

    secded_enc_header u_header_code (
        .data  ({6'd0, next_header}),
        .check (header_check)
    );

    reg  [127:0] write_data;
    reg  [127:0] flips;

    always @* begin
        case (next_source)
            SRC_HEADER: write_data = {96'd0, header_check, 6'd0, next_header};
            SRC_NODE: write_data = {82'd0, 9'd0, node_check, split_word};
            SRC_COMMAND: write_data = {10'd0, cmd_word[117:115], (cmd_opcode == 2'd2) ? cmd_word[114:104] : cmd_id, cmd_key};
            default: write_data = {entry_check, entry_data};
        endcase
    end

    wire inject_here = ((next_op == OP_ENTRY) || (next_op == OP_MERGE) || (next_op == OP_HEADER) || (next_op == OP_NODE))
                    && (inject[7] || inject[15]);

    always @* begin
        flips = 128'd0;
        for (step = 0; step < 128; step = step + 1) begin
            flips[step] = (inject[7] && (inject[6:0] == step[6:0])) ^ (inject[15] && (inject[14:8] == step[6:0]));
        end
    end

    // op register at the west end of the spine
    wire op_clk;

    clock_gate u_op_gate (
        .clk         (clk),
        .enable      (slot_issue && op_ready),
        .test_enable (test_mode),
        .gated_clk   (op_clk)
    );

    always @(posedge op_clk) begin
        op_tree <= next_tree;
        op_leaf <= next_leaf;
        op_slot <= next_slot;
        op_data <= inject_here ? (write_data ^ flips) : write_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            op <= OP_NONE;
            inject_taken <= 1'b0;
        end else begin
            inject_taken <= 1'b0;
            if (slot_issue) begin
                op <= op_ready ? next_op : OP_NONE;
                inject_taken <= op_ready && inject_here;
            end
        end
    end

    // job sequencer
    task prepare;
        input [2:0] kind;
        input       tree;
        input [7:0] where;
        input [1:0] which;
        input [2:0] source;
        begin
            op_ready <= 1'b1;
            next_op <= kind;
            next_tree <= tree;
            next_leaf <= where;
            next_slot <= which;
            next_source <= source;
        end
    endtask

    task finish;
        begin
            state <= ST_IDLE;
            cmd_done <= job_command;
        end
    endtask

    // both copies failed before the command's first write
    task refuse;
        begin
            if (cmd_opcode == 2'd1) begin
                count_refused_delete <= 1'b1;
            end else begin
                count_refused <= 1'b1;
            end
            error_refused <= 1'b1;
            finish;
        end
    endtask

    task start_probe;
        begin
            prepare(OP_PROBE, 1'b0, 8'd0, 2'd0, SRC_COMMAND);
        end
    endtask

    // first leaf of the split after the cut is known
    task start_split;
        begin
            split_active <= 1'b1;
            copied <= 1'b0;
            branch <= 3'd0;
            slot <= 2'd0;
            fix_steps <= 3'd7;
            cut_position <= cut_choice;
            prepare(OP_READ, 1'b0, {split_node, 4'd0}, 2'd0, SRC_COPY);
            state <= ST_SPLIT_READ;
        end
    endtask

    // A full leaf is read from slot 0 first, whose read returns the leaf's consumed bits. A
    // consumed slot is deleted before anything else, so that no insert waits on the order of
    // consume deletes. Otherwise the leaf is split, or the insert refused once the node cuts
    // four bits.
    task leaf_full;
        input [7:0] where;
        input [1:0] cuts;
        begin
            split_node <= where[7:4];
            split_high <= cuts[1];
            cut_index <= NO_CUT;
            job_tree <= 1'b0;
            leaf <= where;
            slot <= 2'd0;
            prepare(OP_READ, 1'b0, where, 2'd0, SRC_COPY);
            state <= ST_CUT_READ;
        end
    endtask

    // a consumed slot in the way of an insert: its consume delete first, then the insert again
    task consume_first;
        input       tree;
        input [7:0] where;
        input [1:0] which;
        begin
            resume_insert <= 1'b1;
            job_tree <= tree;
            leaf <= where;
            slot <= which;
            prepare(OP_READ, tree, where, which, SRC_EMPTY);
            state <= ST_CON_READ;
        end
    endtask

    // Consume delete, at the read of its slot. A fully specified slot is taken from the leaf's
    // consumed bits. It is never refused, since its consumed bit is all that stops a second
    // grant: a header that failed in engines 0 and 1 is written empty, and a wildcarded slot
    // is merged from each engine's own row, so the slot's word is not needed. A word that failed
    // in both leaves the entry count as it is, since a count below the entries stored would let
    // a configure through.
    task consume_write;
        begin
            if (!job_tree && (consumed_fs != 4'd0)) begin
                slot <= lowest4(consumed_fs);
                occupied <= !rb_header_bad_q && header_valid[lowest4(consumed_fs)];
                next_header <= rb_header_bad_q ? 20'd0 : (rb_header_q & ~header_fields(4'd1 << lowest4(consumed_fs)));
                prepare(OP_HEADER, 1'b0, leaf, lowest4(consumed_fs), SRC_HEADER);
                state <= ST_CON_WRITE;
            end else if (job_tree && consumed_wc[slot]) begin
                occupied <= !rb_bad_q && (rb_entry_q[118:108] != 11'd2047);
                prepare(OP_MERGE, 1'b1, leaf, slot, SRC_EMPTY);
                state <= ST_CON_WRITE;
            end else begin
                job_done;
            end
        end
    endtask

    // end of a consume delete: the end of the job, or the insert that waited for it
    task job_done;
        begin
            if (resume_insert) begin
                resume_insert <= 1'b0;
                start_probe;
                state <= ST_INS_PROBE;
            end else begin
                finish;
            end
        end
    endtask

    // next slot of the branch leaf, then its sibling header, then the next leaf
    task split_advance;
        begin
            if (later_slots != 4'd0) begin
                slot <= lowest4(later_slots);
                prepare(OP_READ, 1'b0, branch_leaf, lowest4(later_slots), SRC_COPY);
                state <= ST_SPLIT_READ;
            end else if (moved_here != 4'd0) begin
                next_header <= rb_header_q & header_fields(moved_here);
                prepare(OP_HEADER, 1'b0, sibling_leaf, 2'd0, SRC_HEADER);
                state <= ST_SPLIT_SIBLING;
            end else begin
                split_next_leaf;
            end
        end
    endtask

    // old copies of the moved entries, leaf by leaf
    task clean_next;
        begin
            if (later_leaves != 8'd0) begin
                branch <= next_moved;
                prepare(OP_READ, 1'b0, {split_node, 1'b0, next_moved}, 2'd0, SRC_HEADER);
                state <= ST_CLEAN_READ;
            end else begin
                moved <= 32'd0;
                split_active <= 1'b0;
                start_probe;
                state <= ST_INS_PROBE;
            end
        end
    endtask

    task split_next_leaf;
        begin
            if (branch != last_branch) begin
                branch <= branch + 3'd1;
                slot <= 2'd0;
                prepare(OP_READ, 1'b0, {split_node, 1'b0, branch + 3'd1}, 2'd0, SRC_COPY);
                state <= ST_SPLIT_READ;
            end else begin
                prepare(OP_NODE, 1'b0, {4'd0, split_node}, 2'd0, SRC_NODE);
                state <= ST_SPLIT_NODE;
            end
        end
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= ST_IDLE;
            job_command <= 1'b0;
            resume_insert <= 1'b0;
            consumes_run <= 2'd0;
            issued <= 1'b0;
            op_ready <= 1'b0;
            cmd_done <= 1'b0;
            cfg_load <= 1'b0;
            clear_valid <= 1'b0;
            split_active <= 1'b0;
            fix_steps <= 3'd0;
            moved <= 32'd0;
            count_insert <= 1'b0;
            count_delete <= 1'b0;
            count_refused <= 1'b0;
            count_refused_delete <= 1'b0;
            count_split <= 1'b0;
            error_opcode <= 1'b0;
            error_configure <= 1'b0;
            error_refused <= 1'b0;
            copied <= 1'b0;
            entries_fs <= 11'd0;
            entries_wc <= 11'd0;
        end else begin
            cmd_done <= 1'b0;
            cfg_load <= 1'b0;
            clear_valid <= 1'b0;
            count_insert <= 1'b0;
            count_delete <= 1'b0;
            count_refused <= 1'b0;
            count_refused_delete <= 1'b0;
            count_split <= 1'b0;
            error_opcode <= 1'b0;
            error_configure <= 1'b0;
            error_refused <= 1'b0;

            if (fix_steps != 3'd0) begin
                fix_steps <= fix_steps - 3'd1;
                cut_position <= cut_index + {4'd0, dropped_below};
            end

            if (slot_issue) begin
                issued <= op_ready;
                op_ready <= 1'b0;
            end else if (slot_eval) begin
                issued <= 1'b0;
            end

            if (state == ST_IDLE) begin
                if (slot_select && cmd_pending && (!cand_valid || (consumes_run == 2'd3))) begin
                    job_command <= 1'b1;
                    consumes_run <= 2'd0;
                    case (cmd_opcode)
                        2'd0: begin
                            if (cmd_id == 11'd2047) begin
                                count_refused <= 1'b1;
                                cmd_done <= 1'b1;
                            end else begin
                                start_probe;
                                state <= ST_INS_PROBE;
                            end
                        end
                        2'd1: begin
                            start_probe;
                            state <= ST_DEL_PROBE;
                        end
                        2'd2: begin
                            if (cfg_ok && (entries_fs == 11'd0) && (entries_wc == 11'd0)) begin
                                prepare(OP_CONFIG, 1'b0, 8'd0, 2'd0, SRC_COMMAND);
                                state <= ST_CONFIG;
                            end else begin
                                error_configure <= 1'b1;
                                cmd_done <= 1'b1;
                            end
                        end
                        default: begin
                            error_opcode <= 1'b1;
                            cmd_done <= 1'b1;
                        end
                    endcase
                end else if (slot_select && cand_valid) begin
                    job_command <= 1'b0;
                    if (cmd_pending) begin
                        consumes_run <= consumes_run + 2'd1;
                    end
                    job_tree <= cand_tree;
                    leaf <= cand_leaf;
                    slot <= cand_slot;
                    prepare(OP_READ, cand_tree, cand_leaf, cand_slot, SRC_EMPTY);
                    state <= ST_CON_READ;
                end
            end else if (eval) begin
                case (state)
                    ST_CONFIG: begin
                        cfg_load <= 1'b1;
                        finish;
                    end

                    // insert
                    ST_INS_PROBE: begin
                        if (rb_fail_q) begin
                            refuse;
                        end else if (rb_hit_q) begin
                            job_tree <= rb_tree_q;
                            leaf <= rb_leaf_q;
                            slot <= rb_slot_q;
                            prepare(OP_READ, rb_tree_q, rb_leaf_q, rb_slot_q, SRC_EMPTY);
                            state <= ST_INS_DUPLICATE;
                        end else if (cmd_fs) begin
                            leaf <= rb_fs_leaf_q;
                            node_word <= rb_node_q;
                            if (header_valid != 4'hf) begin
                                slot <= lowest4(~header_valid);
                                prepare(OP_ENTRY, 1'b0, rb_fs_leaf_q, lowest4(~header_valid), SRC_NEW);
                                state <= ST_INS_ENTRY;
                            end else begin
                                leaf_full(rb_fs_leaf_q, rb_node_q[29:28]);
                            end
                        end else begin
                            leaf <= {2'd0, rb_wc_leaf_q};
                            slot <= 2'd0;
                            prepare(OP_READ, 1'b1, {2'd0, rb_wc_leaf_q}, 2'd0, SRC_NEW);
                            state <= ST_INS_WC_READ;
                        end
                    end

                    // a stored equal expectation that waits for its consume delete is deleted first
                    ST_INS_DUPLICATE: begin
                        if (rb_fail_q) begin
                            refuse;
                        end else if (job_tree ? consumed_wc[slot] : consumed_fs[slot]) begin
                            resume_insert <= 1'b1;
                            consume_write;
                        end else begin
                            finish;
                        end
                    end

                    // a slot that is consumed but not yet deleted is not free
                    ST_INS_ENTRY: begin
                        if (!consumed_fs[slot]) begin
                            next_header <= rb_header_q | ({15'd0, 1'b1, cmd_key[27:24]} << (5 * slot));
                            prepare(OP_HEADER, 1'b0, leaf, slot, SRC_HEADER);
                            state <= ST_INS_HEADER;
                        end else if ((~header_valid & ~consumed_fs) != 4'd0) begin
                            slot <= lowest4(~header_valid & ~consumed_fs);
                            prepare(OP_ENTRY, 1'b0, leaf, lowest4(~header_valid & ~consumed_fs), SRC_NEW);
                        end else begin
                            consume_first(1'b0, leaf, lowest4(consumed_fs));
                        end
                    end

                    ST_INS_HEADER: begin
                        count_insert <= 1'b1;
                        entries_fs <= entries_fs + 11'd1;
                        finish;
                    end

                    ST_INS_WC_READ: begin
                        if ((rb_entry_q[118:108] == 11'd2047) && !consumed_wc[slot] && !rb_bad_q) begin
                            prepare(OP_MERGE, 1'b1, leaf, slot, SRC_NEW);
                            state <= ST_INS_WC_WRITE;
                        end else if ((slot == 2'd3) && (consumed_wc != 4'd0)) begin
                            consume_first(1'b1, leaf, lowest4(consumed_wc));
                        end else if (slot == 2'd3) begin
                            count_refused <= 1'b1;
                            finish;
                        end else begin
                            slot <= slot + 2'd1;
                            prepare(OP_READ, 1'b1, leaf, slot + 2'd1, SRC_NEW);
                        end
                    end

                    ST_INS_WC_WRITE: begin
                        count_insert <= 1'b1;
                        entries_wc <= entries_wc + 11'd1;
                        finish;
                    end

                    // split: choose the cut from the full leaf and the new key
                    ST_CUT_READ: begin
                        cut_index <= cut_choice;
                        if ((slot == 2'd0) && (consumed_fs != 4'd0)) begin
                            resume_insert <= 1'b1;
                            consume_write;
                        end else if (rb_header_bad_q) begin
                            refuse;
                        end else if ((slot == 2'd0) && (node_cuts == 2'd3)) begin
                            count_refused <= 1'b1;
                            finish;
                        end else if (slot != 2'd3) begin
                            slot <= slot + 2'd1;
                            prepare(OP_READ, 1'b0, leaf, slot + 2'd1, SRC_COPY);
                        end else if (cut_choice == NO_CUT) begin
                            count_refused <= 1'b1;
                            finish;
                        end else begin
                            start_split;
                        end
                    end

                    // copy entries whose bit at the new cut is 1 to the sibling, same slot
                    // a leaf whose header failed in engines 0 and 1 is left as it is
                    ST_SPLIT_READ: begin
                        if (rb_header_bad_q && !copied) begin
                            split_active <= 1'b0;
                            moved <= 32'd0;
                            refuse;
                        end else if (rb_header_bad_q) begin
                            moved[4 * branch +: 4] <= 4'd0;
                            split_next_leaf;
                        end else if (header_valid[slot] && !consumed_fs[slot] && !rb_bad_q && cut_source[cut_index]) begin
                            moved[{branch, slot}] <= 1'b1;
                            copied <= 1'b1;
                            prepare(OP_ENTRY, 1'b0, sibling_leaf, slot, SRC_COPY);
                            state <= ST_SPLIT_COPY;
                        end else begin
                            split_advance;
                        end
                    end

                    ST_SPLIT_COPY: begin
                        split_advance;
                    end

                    ST_SPLIT_SIBLING: begin
                        split_next_leaf;
                    end

                    // the old copies go once every lookup that read the old node is past the arbiter
                    ST_SPLIT_NODE: begin
                        count_split <= 1'b1;
                        if (moved_leaves != 8'd0) begin
                            branch <= first_moved;
                            prepare(OP_READ, 1'b0, {split_node, 1'b0, first_moved}, 2'd0, SRC_HEADER);
                            state <= ST_CLEAN_READ;
                        end else begin
                            split_active <= 1'b0;
                            start_probe;
                            state <= ST_INS_PROBE;
                        end
                    end

                    ST_CLEAN_READ: begin
                        if (rb_header_bad_q) begin
                            clean_next;
                        end else begin
                            next_header <= rb_header_q & ~header_fields(moved_here);
                            prepare(OP_HEADER, 1'b0, branch_leaf, 2'd0, SRC_HEADER);
                            state <= ST_CLEAN_WRITE;
                        end
                    end

                    ST_CLEAN_WRITE: begin
                        clean_next;
                    end

                    // delete
                    ST_DEL_PROBE: begin
                        leaf <= rb_leaf_q;
                        slot <= rb_slot_q;
                        if (rb_fail_q) begin
                            refuse;
                        end else if (!rb_hit_q) begin
                            finish;
                        end else if (!rb_tree_q) begin
                            next_header <= rb_header_q & ~header_fields(4'd1 << rb_slot_q);
                            prepare(OP_HEADER, 1'b0, rb_leaf_q, rb_slot_q, SRC_HEADER);
                            state <= ST_DEL_HEADER;
                        end else begin
                            prepare(OP_READ, 1'b1, rb_leaf_q, rb_slot_q, SRC_EMPTY);
                            state <= ST_DEL_WC_READ;
                        end
                    end

                    // a consumed entry's delete takes the place of its consume delete
                    ST_DEL_HEADER: begin
                        count_delete <= 1'b1;
                        entries_fs <= entries_fs - 11'd1;
                        clear_valid <= consumed_fs[slot];
                        clear_tree <= 1'b0;
                        clear_leaf <= leaf;
                        clear_slot <= slot;
                        finish;
                    end

                    ST_DEL_WC_READ: begin
                        prepare(OP_MERGE, 1'b1, leaf, slot, SRC_EMPTY);
                        state <= ST_DEL_WC_WRITE;
                    end

                    ST_DEL_WC_WRITE: begin
                        count_delete <= 1'b1;
                        entries_wc <= entries_wc - 11'd1;
                        clear_valid <= consumed_wc[slot];
                        clear_tree <= 1'b1;
                        clear_leaf <= leaf;
                        clear_slot <= slot;
                        finish;
                    end

                    // consume delete
                    ST_CON_READ: begin
                        consume_write;
                    end

                    ST_CON_WRITE: begin
                        clear_valid <= 1'b1;
                        clear_tree <= job_tree;
                        clear_leaf <= leaf;
                        clear_slot <= slot;
                        if (occupied && !job_tree) begin
                            entries_fs <= entries_fs - 11'd1;
                        end
                        if (occupied && job_tree) begin
                            entries_wc <= entries_wc - 11'd1;
                        end
                        job_done;
                    end

                    default: begin
                        finish;
                    end
                endcase
            end
        end
    end

endmodule
