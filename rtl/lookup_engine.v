module lookup_engine #(
    parameter LEAF_SLOTS = 4,
    parameter SLOT_BITS = (LEAF_SLOTS > 4) ? 3 : 2
) (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         core_rst_n,
    input  wire         xing_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [4:0]   scan_in,
    output wire [4:0]   scan_out,

    input  wire         pipe_req_valid,
    output wire         pipe_req_ready,
    input  wire [103:0] pipe_req_key,
    input  wire [7:0]   pipe_req_tag,
    output reg          pipe_rsp_valid,
    output reg          pipe_rsp_hit,
    output reg  [10:0]  pipe_rsp_id,
    output reg  [9:0]   pipe_rsp_action,
    output reg  [7:0]   pipe_rsp_tag,

    input  wire         ring_in_valid,
    input  wire [15:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [15:0]  ring_out_data,
    input  wire [3:0]   ring_node,

    input  wire         win,
    input  wire [2:0]   maint_op,
    input  wire         maint_tree,
    input  wire [7:0]   maint_leaf,
    input  wire [SLOT_BITS-1:0] maint_slot,
    input  wire [127:0] maint_data,

    output reg          lk_valid,
    output reg  [7:0]   lk_fs_leaf,
    output reg  [5:0]   lk_wc_leaf,

    output reg  [LEAF_SLOTS-1:0]           cons_fs_valid,
    output reg  [SLOT_BITS*LEAF_SLOTS-1:0] cons_fs_slot,
    output reg  [3:0]                      cons_wc_valid,
    output reg  [7:0]                      cons_wc_slot,
    input  wire [LEAF_SLOTS+3:0]           grant,

    output reg          rb_valid,
    output reg          rb_hit,
    output reg          rb_tree,
    output reg  [7:0]   rb_leaf,
    output reg  [SLOT_BITS-1:0] rb_slot,
    output reg  [119:0] rb_entry,
    output reg  [1:0]   rb_ecc,
    output reg  [31:0]  rb_header,
    output reg  [7:0]   rb_fs_leaf,
    output reg  [5:0]   rb_wc_leaf,
    output reg  [29:0]  rb_node,
    output reg  [1:0]   rb_header_ecc,
    output reg  [1:0]   rb_node_ecc,
    output reg          rb_other_bad
);

    localparam SLOTS = LEAF_SLOTS + 4;
    localparam INDEX_BITS = SLOT_BITS + 1;
    localparam [INDEX_BITS-1:0] WC_BASE = LEAF_SLOTS;
    localparam [1:0] WC_OFFSET = WC_BASE[1:0];

    // six slots leave room in the 26 data bits for a 3-bit signature only
    localparam SIGNATURE_BITS = (LEAF_SLOTS == 6) ? 3 : 4;
    localparam FIELD_BITS = SIGNATURE_BITS + 1;

    localparam [2:0] OP_PROBE = 3'd1;
    localparam [2:0] OP_READ = 3'd2;
    localparam [2:0] OP_WRITE_ENTRY = 3'd3;
    localparam [2:0] OP_MERGE = 3'd4;
    localparam [2:0] OP_HEADER = 3'd5;
    localparam [2:0] OP_NODE = 3'd6;
    localparam [2:0] OP_CONFIGURE = 3'd7;

    // empty wildcarded slot and the default node that the sweep writes
    localparam [119:0] EMPTY_ENTRY = {1'b0, 11'd2047, 10'd0, 98'd0};
    localparam [29:0] DEFAULT_NODE = {2'd1, 7'd0, 7'd0, 7'd73, 7'd72};

    genvar slot;

    assign scan_out = 5'd0;

    // sweep after reset
    wire       sweeping;
    wire [7:0] sweep_row;
    wire       sweep_last;
    wire [7:0] empty_check;
    wire [6:0] default_check;

    engine_sweep u_sweep (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .sweeping   (sweeping),
        .row        (sweep_row),
        .last       (sweep_last)
    );

    secded_enc_entry u_empty_check (
        .data  (EMPTY_ENTRY),
        .check (empty_check)
    );

    secded_enc_node u_default_check (
        .data  (DEFAULT_NODE),
        .check (default_check)
    );

    // window and ready
    reg  win_q;
    reg  window_now;
    reg  ready_q;
    wire accept;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            win_q <= 1'b0;
            window_now <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            win_q <= win;
            window_now <= win_q;
            ready_q <= !win_q && !(sweeping && !sweep_last);
        end
    end

    // core_rst_n comes from a clk register in the top, so ready falls on an edge in the cycle in
    // which the engine's reset is asserted and no key is taken into a pipeline that is resetting
    assign pipe_req_ready = ready_q && core_rst_n;
    assign accept = pipe_req_valid && pipe_req_ready;

    // maintenance operation, held until the next window
    reg  [2:0]   op_q;
    reg          tree_q;
    reg  [7:0]   leaf_q;
    reg  [SLOT_BITS-1:0] slot_q;
    reg  [127:0] data_q;
    wire         maint_clk;

    clock_gate u_maint_gate (
        .clk         (clk),
        .enable      (win_q),
        .test_enable (test_mode),
        .gated_clk   (maint_clk)
    );

    always @(posedge maint_clk) begin
        op_q <= maint_op;
        tree_q <= maint_tree;
        leaf_q <= maint_leaf;
        slot_q <= maint_slot;
        data_q <= maint_data;
    end

    wire is_probe;
    wire is_read;
    wire addressed;

    assign is_probe = (op_q == OP_PROBE);
    assign is_read = (op_q == OP_READ);
    assign addressed = !is_probe;

    // stage 1: roots, node read, node write, configure
    reg          s1_valid;
    reg          s1_op;
    reg  [103:0] s1_key;
    reg  [7:0]   s1_tag;
    wire [117:0] config_word;
    wire [3:0]   fs_node;
    wire [5:0]   wc_leaf;
    wire [19:0]  wc_cuts;
    wire [45:0]  node_row;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            s1_valid <= 1'b0;
            s1_op <= 1'b0;
        end else begin
            s1_valid <= accept;
            s1_op <= window_now && (op_q != 3'd0);
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            s1_key <= pipe_req_key;
            s1_tag <= pipe_req_tag;
        end else if (window_now) begin
            s1_key <= data_q[103:0];
        end
    end

    engine_config u_config (
        .clk         (clk),
        .core_rst_n  (core_rst_n),
        .test_mode   (test_mode),
        .load        (s1_op && (op_q == OP_CONFIGURE)),
        .word        (data_q[117:0]),
        .config_word (config_word)
    );

    engine_root u_root (
        .key         (s1_key),
        .config_word (config_word),
        .fs_node     (fs_node),
        .wc_leaf     (wc_leaf),
        .wc_cuts     (wc_cuts)
    );

    sram_node u_node_memory (
        .clk           (clk),
        .read_enable   (s1_valid || (s1_op && is_probe)),
        .read_address  ({1'b0, fs_node}),
        .read_data     (node_row),
        .write_enable  ((sweeping && (sweep_row < 8'd32)) || (s1_op && (op_q == OP_NODE))),
        .write_address (sweeping ? sweep_row[4:0] : leaf_q[4:0]),
        .write_data    (sweeping ? {9'd0, default_check, DEFAULT_NODE} : data_q[45:0])
    );

    // stage 2: node decode, leaf, header read and write
    reg          s2_valid;
    reg          s2_op;
    reg  [103:0] s2_key;
    reg  [7:0]   s2_tag;
    reg  [3:0]   s2_fs_node;
    reg  [5:0]   s2_wc_leaf;
    reg  [19:0]  s2_wc_cuts;
    wire [29:0]  node;
    wire [7:0]   fs_leaf;
    wire         node_ok;
    wire         node_corrected;
    wire         node_uncorrectable;
    wire [31:0]  header;
    wire         rb_walk_clk;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            s2_valid <= 1'b0;
            s2_op <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_op <= s1_op;
        end
    end

    always @(posedge clk) begin
        s2_key <= s1_key;
        s2_tag <= s1_tag;
        s2_fs_node <= fs_node;
        s2_wc_leaf <= wc_leaf;
        s2_wc_cuts <= wc_cuts;
    end

    engine_node u_node (
        .key           (s2_key),
        .fs_node       (s2_fs_node),
        .node_word     (node_row[36:0]),
        .node          (node),
        .fs_leaf       (fs_leaf),
        .node_ok       (node_ok),
        .corrected     (node_corrected),
        .uncorrectable (node_uncorrectable)
    );

    sram_header u_header_memory (
        .clk        (clk),
        .enable     (sweeping || ((s2_valid || (s2_op && is_probe)) && node_ok) || (s2_op && (is_read || (op_q == OP_HEADER)))),
        .write      (sweeping || (s2_op && (op_q == OP_HEADER))),
        .address    (sweeping ? sweep_row : ((s2_op && addressed) ? leaf_q : fs_leaf)),
        .write_data (sweeping ? 32'd0 : data_q[31:0]),
        .read_data  (header)
    );

    always @(posedge clk) begin
        if (!core_rst_n) begin
            lk_valid <= 1'b0;
            lk_fs_leaf <= 8'd0;
            lk_wc_leaf <= 6'd0;
        end else begin
            lk_valid <= s2_valid;
            if (s2_valid) begin
                lk_fs_leaf <= fs_leaf;
                lk_wc_leaf <= s2_wc_leaf;
            end
        end
    end

    clock_gate u_rb_walk_gate (
        .clk         (clk),
        .enable      (s2_op && is_probe),
        .test_enable (test_mode),
        .gated_clk   (rb_walk_clk)
    );

    always @(posedge rb_walk_clk) begin
        rb_fs_leaf <= fs_leaf;
        rb_wc_leaf <= s2_wc_leaf;
        rb_node <= node;
    end

    always @(posedge clk) begin
        if (s2_op && (is_probe || is_read)) begin
            rb_node_ecc <= is_probe ? {node_uncorrectable, node_corrected} : 2'd0;
        end
    end

    // stage 3: header filter, bank reads and writes
    reg                   s3_valid;
    reg                   s3_op;
    reg  [103:0]          s3_key;
    reg  [7:0]            s3_tag;
    reg  [7:0]            s3_fs_leaf;
    reg                   s3_fs_ok;
    reg  [5:0]            s3_wc_leaf;
    reg  [19:0]           s3_wc_cuts;
    reg  [13:0]           s3_fs_cuts;
    reg                   s3_node_corrected;
    reg                   s3_node_uncorrectable;
    wire                  s3_lookup;
    wire                  s3_header_read;
    wire [25:0]           header_data;
    wire                  header_suspect;
    wire                  header_corrected;
    wire                  header_uncorrectable;
    wire [LEAF_SLOTS-1:0] fs_read;
    wire [LEAF_SLOTS-1:0] fs_select;
    wire [127:0]          fs_word [0:LEAF_SLOTS-1];
    wire [255:0]          wc_row [0:1];
    reg  [255:0]          hold;
    wire [255:0]          merged_row;
    wire                  rb_header_clk;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            s3_valid <= 1'b0;
            s3_op <= 1'b0;
            s3_node_corrected <= 1'b0;
            s3_node_uncorrectable <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_op <= s2_op;
            s3_node_corrected <= s2_valid && node_corrected;
            s3_node_uncorrectable <= s2_valid && node_uncorrectable;
        end
    end

    always @(posedge clk) begin
        s3_key <= s2_key;
        s3_tag <= s2_tag;
        s3_fs_leaf <= fs_leaf;
        s3_fs_ok <= node_ok;
        s3_wc_leaf <= s2_wc_leaf;
        s3_wc_cuts <= s2_wc_cuts;
        s3_fs_cuts <= node[13:0];
    end

    assign s3_lookup = s3_valid || (s3_op && is_probe);
    assign s3_header_read = s3_lookup && s3_fs_ok;

    secded_dec_header u_header_check (
        .word          (header),
        .data          (header_data),
        .suspect       (header_suspect),
        .corrected     (header_corrected),
        .uncorrectable (header_uncorrectable)
    );

    // Banks are enabled from the raw header, and all of them on a nonzero syndrome, so the
    // correction stays off the enable path. Only the corrected select is registered for the match.
    generate
        for (slot = 0; slot < LEAF_SLOTS; slot = slot + 1) begin : g_fs_bank
            wire addressed_here;

            assign fs_read[slot] = s3_header_read
                                && (header_suspect || (header[FIELD_BITS * slot + SIGNATURE_BITS]
                                && (header[FIELD_BITS * slot +: SIGNATURE_BITS] == s3_key[24 +: SIGNATURE_BITS])));
            assign fs_select[slot] = s3_header_read && !header_uncorrectable
                                  && header_data[FIELD_BITS * slot + SIGNATURE_BITS]
                                  && (header_data[FIELD_BITS * slot +: SIGNATURE_BITS] == s3_key[24 +: SIGNATURE_BITS]);
            assign addressed_here = s3_op && (slot_q == slot)
                                 && ((is_read && !tree_q) || (op_q == OP_WRITE_ENTRY));

            sram_fs_bank u_bank (
                .clk        (clk),
                .enable     (sweeping || fs_read[slot] || addressed_here),
                .write      (sweeping || (s3_op && (op_q == OP_WRITE_ENTRY) && (slot_q == slot))),
                .address    (sweeping ? sweep_row : ((s3_op && addressed) ? leaf_q : s3_fs_leaf)),
                .write_data (sweeping ? 128'd0 : data_q),
                .read_data  (fs_word[slot])
            );
        end
    endgenerate

    // a wildcarded row holds two slots, so a slot write merges into the row held from the last read
    assign merged_row = slot_q[0] ? {data_q, hold[127:0]} : {hold[255:128], data_q};

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_wc_bank
            wire addressed_here;

            assign addressed_here = s3_op && (slot_q[1] == slot)
                                 && ((is_read && tree_q) || (op_q == OP_MERGE));

            sram_wc_bank u_bank (
                .clk        (clk),
                .enable     (s3_lookup || addressed_here || (sweeping && (sweep_row < 8'd64))),
                .write      (sweeping || (s3_op && (op_q == OP_MERGE) && (slot_q[1] == slot))),
                .address    (sweeping ? sweep_row[5:0] : ((s3_op && addressed) ? leaf_q[5:0] : s3_wc_leaf)),
                .write_data (sweeping ? {2{empty_check, EMPTY_ENTRY}} : merged_row),
                .read_data  (wc_row[slot])
            );
        end
    endgenerate

    clock_gate u_rb_header_gate (
        .clk         (clk),
        .enable      (s3_op && (is_probe || is_read)),
        .test_enable (test_mode),
        .gated_clk   (rb_header_clk)
    );

    always @(posedge rb_header_clk) begin
        rb_header <= {header[31:26], header_data};
        rb_header_ecc <= (is_read || s3_fs_ok) ? {header_uncorrectable, header_corrected} : 2'd0;
    end

    // header errors met by lookups
    reg s4_header_corrected;
    reg s4_header_uncorrectable;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            s4_header_corrected <= 1'b0;
            s4_header_uncorrectable <= 1'b0;
        end else begin
            s4_header_corrected <= s3_valid && s3_fs_ok && header_corrected;
            s4_header_uncorrectable <= s3_valid && s3_fs_ok && header_uncorrectable;
        end
    end

    // stage 4: read data with syndromes, held wildcarded row, key compaction
    reg                   s4_valid;
    reg                   s4_op;
    reg  [103:0]          s4_key;
    reg  [7:0]            s4_tag;
    reg  [7:0]            s4_fs_leaf;
    reg  [5:0]            s4_wc_leaf;
    reg  [19:0]           s4_wc_cuts;
    reg  [13:0]           s4_fs_cuts;
    reg  [LEAF_SLOTS-1:0] s4_fs_select;
    reg                   s4_wc_lookup;
    wire [97:0]           fs_compact;
    wire [97:0]           wc_compact;
    wire                  hold_clk;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            s4_valid <= 1'b0;
            s4_op <= 1'b0;
            s4_fs_select <= {LEAF_SLOTS{1'b0}};
            s4_wc_lookup <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
            s4_op <= s3_op;
            s4_fs_select <= fs_select;
            s4_wc_lookup <= s3_lookup;
        end
    end

    always @(posedge clk) begin
        s4_key <= s3_key;
        s4_tag <= s3_tag;
        s4_fs_leaf <= s3_fs_leaf;
        s4_wc_leaf <= s3_wc_leaf;
        s4_wc_cuts <= s3_wc_cuts;
        s4_fs_cuts <= s3_fs_cuts;
    end

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (s4_op && is_read && tree_q),
        .test_enable (test_mode),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold <= wc_row[slot_q[1]];
    end

    // the root cuts are read from the configuration here, three stages after the walk used them.
    // a configure is accepted only on an empty table, so a key in flight across it matches nothing either way.
    key_compact u_fs_compact (
        .key     (s4_key),
        .pos0    (config_word[6:0]),
        .pos1    (config_word[13:7]),
        .pos2    (config_word[20:14]),
        .pos3    (config_word[27:21]),
        .pos4    (s4_fs_cuts[6:0]),
        .pos5    (s4_fs_cuts[13:7]),
        .compact (fs_compact)
    );

    // wildcarded cuts lie below bit 24, so only the low 18 compacted bits differ from the key
    key_compact u_wc_compact (
        .key     (s4_key),
        .pos0    ({2'd0, config_word[32:28]}),
        .pos1    ({2'd0, config_word[37:33]}),
        .pos2    ({2'd0, s4_wc_cuts[4:0]}),
        .pos3    ({2'd0, s4_wc_cuts[9:5]}),
        .pos4    ({2'd0, s4_wc_cuts[14:10]}),
        .pos5    ({2'd0, s4_wc_cuts[19:15]}),
        .compact (wc_compact)
    );

    // stage 5: correction and masked compares
    reg                   s5_valid;
    reg                   s5_op;
    reg  [7:0]            s5_tag;
    reg  [7:0]            s5_fs_leaf;
    reg  [5:0]            s5_wc_leaf;
    reg  [LEAF_SLOTS-1:0] s5_fs_select;
    reg                   s5_wc_lookup;
    reg  [97:0]           s5_fs_compact;
    reg  [97:0]           s5_wc_compact;
    wire                  s5_probe;
    wire [SLOTS-1:0]      slot_match;
    wire [SLOTS-1:0]      slot_corrected;
    wire [SLOTS-1:0]      slot_uncorrectable;
    wire [119:0]          slot_data [0:SLOTS-1];

    always @(posedge clk) begin
        if (!core_rst_n) begin
            s5_valid <= 1'b0;
            s5_op <= 1'b0;
            s5_fs_select <= {LEAF_SLOTS{1'b0}};
            s5_wc_lookup <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
            s5_op <= s4_op;
            s5_fs_select <= s4_fs_select;
            s5_wc_lookup <= s4_wc_lookup;
        end
    end

    always @(posedge clk) begin
        s5_tag <= s4_tag;
        s5_fs_leaf <= s4_fs_leaf;
        s5_wc_leaf <= s4_wc_leaf;
        s5_fs_compact <= fs_compact;
        s5_wc_compact <= {s4_key[103:24], wc_compact[17:0]};
    end

    assign s5_probe = s5_op && is_probe;

    generate
        for (slot = 0; slot < LEAF_SLOTS; slot = slot + 1) begin : g_fs_slot
            engine_slot #(
                .WILDCARD (0)
            ) u_slot (
                .clk           (clk),
                .word          (fs_word[slot]),
                .read          (s5_fs_select[slot]),
                .probe         (s5_probe),
                .probe_id      (data_q[114:104]),
                .compact       (s5_fs_compact),
                .data          (slot_data[slot]),
                .match         (slot_match[slot]),
                .corrected     (slot_corrected[slot]),
                .uncorrectable (slot_uncorrectable[slot])
            );
        end

        for (slot = 0; slot < 4; slot = slot + 1) begin : g_wc_slot
            engine_slot #(
                .WILDCARD (1)
            ) u_slot (
                .clk           (clk),
                .word          (wc_row[slot / 2][128 * (slot % 2) +: 128]),
                .read          (s5_wc_lookup),
                .probe         (s5_probe),
                .probe_id      (data_q[114:104]),
                .compact       (s5_wc_compact),
                .data          (slot_data[LEAF_SLOTS + slot]),
                .match         (slot_match[LEAF_SLOTS + slot]),
                .corrected     (slot_corrected[LEAF_SLOTS + slot]),
                .uncorrectable (slot_uncorrectable[LEAF_SLOTS + slot])
            );
        end
    endgenerate

    // read-back of a probe (first match) or an addressed read
    reg  [SLOTS-1:0] picked;
    reg              seen;
    reg  [INDEX_BITS-1:0] target;
    reg  [119:0]     picked_data;
    reg              picked_corrected;
    reg              picked_uncorrectable;
    reg  [INDEX_BITS-1:0] picked_index;
    wire             picked_tree;
    wire [1:0]       wc_offset;
    wire [SLOT_BITS-1:0] picked_offset;
    wire             picked_valid;
    wire             rb_entry_clk;

    integer candidate;

    always @* begin
        seen = 1'b0;
        target = tree_q ? (WC_BASE + {1'b0, slot_q}) : {1'b0, slot_q};
        for (candidate = 0; candidate < SLOTS; candidate = candidate + 1) begin
            if (is_read) begin
                picked[candidate] = (target == candidate[INDEX_BITS-1:0]);
            end else begin
                picked[candidate] = slot_match[candidate] && !seen;
            end
            seen = seen || slot_match[candidate];
        end
    end

    always @* begin
        picked_data = 120'd0;
        picked_corrected = 1'b0;
        picked_uncorrectable = 1'b0;
        picked_index = {INDEX_BITS{1'b0}};
        for (candidate = 0; candidate < SLOTS; candidate = candidate + 1) begin
            if (picked[candidate]) begin
                picked_data = picked_data | slot_data[candidate];
                picked_corrected = picked_corrected | slot_corrected[candidate];
                picked_uncorrectable = picked_uncorrectable | slot_uncorrectable[candidate];
                picked_index = picked_index | candidate[INDEX_BITS-1:0];
            end
        end
    end

    assign picked_tree = (picked_index >= WC_BASE);
    // the wildcarded offset wraps in two bits whatever the base
    assign wc_offset = picked_index[1:0] - WC_OFFSET;
    assign picked_offset = picked_tree ? wc_offset : picked_index[SLOT_BITS-1:0];
    assign picked_valid = tree_q ? (picked_data[118:108] != 11'd2047) : rb_header[FIELD_BITS * slot_q + SIGNATURE_BITS];

    clock_gate u_rb_entry_gate (
        .clk         (clk),
        .enable      (s5_op && (is_probe || is_read)),
        .test_enable (test_mode),
        .gated_clk   (rb_entry_clk)
    );

    always @(posedge rb_entry_clk) begin
        rb_entry <= picked_data;
        rb_ecc <= {picked_uncorrectable, picked_corrected};
        rb_other_bad <= is_probe && |(slot_uncorrectable & {{4{s5_wc_lookup}}, s5_fs_select} & ~picked);
        if (is_read) begin
            rb_hit <= picked_valid;
            rb_tree <= tree_q;
            rb_leaf <= leaf_q;
            rb_slot <= slot_q;
        end else begin
            rb_hit <= |slot_match;
            rb_tree <= picked_tree;
            rb_leaf <= !(|slot_match) ? 8'd0 : picked_tree ? {2'd0, s5_wc_leaf} : s5_fs_leaf;
            rb_slot <= picked_offset;
        end
    end

    // stage 6: priority and consume offers
    reg                 s6_valid;
    reg                 s6_op;
    reg  [7:0]          s6_tag;
    reg  [7:0]          s6_fs_leaf;
    reg  [5:0]          s6_wc_leaf;
    reg  [SLOTS-1:0]    s6_match;
    reg  [SLOTS-1:0]    s6_once;
    reg  [LEAF_SLOTS-1:0] s6_fs_read;
    reg  [11*SLOTS-1:0] s6_id;
    reg  [10*SLOTS-1:0] s6_action;
    reg  [SLOTS-1:0]    s6_corrected;
    reg  [SLOTS-1:0]    s6_uncorrectable;
    wire [LEAF_SLOTS-1:0]           fs_offer;
    wire [SLOT_BITS*LEAF_SLOTS-1:0] fs_order;
    wire [3:0]                      wc_offer;
    wire [7:0]                      wc_order;
    wire                            persist_hit;
    wire [10:0]                     persist_id;
    wire [9:0]                      persist_action;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            s6_valid <= 1'b0;
            s6_op <= 1'b0;
            s6_match <= {SLOTS{1'b0}};
            s6_corrected <= {SLOTS{1'b0}};
            s6_uncorrectable <= {SLOTS{1'b0}};
        end else begin
            s6_valid <= s5_valid;
            s6_op <= s5_op;
            s6_match <= s5_valid ? slot_match : {SLOTS{1'b0}};
            s6_corrected <= s5_valid ? (slot_corrected & {{4{s5_wc_lookup}}, s5_fs_select}) : {SLOTS{1'b0}};
            s6_uncorrectable <= s5_valid ? (slot_uncorrectable & {{4{s5_wc_lookup}}, s5_fs_select}) : {SLOTS{1'b0}};
        end
    end

    always @(posedge clk) begin
        s6_tag <= s5_tag;
        s6_fs_read <= s5_fs_select;
        s6_fs_leaf <= s5_fs_leaf;
        s6_wc_leaf <= s5_wc_leaf;
    end

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_candidate
            always @(posedge clk) begin
                s6_once[slot] <= slot_data[slot][119];
                s6_id[11 * slot +: 11] <= slot_data[slot][118:108];
                s6_action[10 * slot +: 10] <= slot_data[slot][107:98];
            end
        end
    endgenerate

    engine_priority #(
        .FS_SLOTS  (LEAF_SLOTS),
        .SLOT_BITS (SLOT_BITS)
    ) u_priority (
        .match          (s6_match),
        .once           (s6_once),
        .fs_read        (s6_fs_read),
        .id             (s6_id),
        .action         (s6_action),
        .fs_offer       (fs_offer),
        .fs_order       (fs_order),
        .wc_offer       (wc_offer),
        .wc_order       (wc_order),
        .persist_hit    (persist_hit),
        .persist_id     (persist_id),
        .persist_action (persist_action)
    );

    // stage 7: offers at the spine edge while the arbiter decides
    reg                 s7_valid;
    reg  [7:0]          s7_tag;
    reg                 s7_persist_hit;
    reg  [10:0]         s7_persist_id;
    reg  [9:0]          s7_persist_action;
    reg  [11*SLOTS-1:0] s7_id;
    reg  [10*SLOTS-1:0] s7_action;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            s7_valid <= 1'b0;
            cons_fs_valid <= {LEAF_SLOTS{1'b0}};
            cons_fs_slot <= {SLOT_BITS*LEAF_SLOTS{1'b0}};
            cons_wc_valid <= 4'd0;
            cons_wc_slot <= 8'd0;
            rb_valid <= 1'b0;
        end else begin
            s7_valid <= s6_valid;
            cons_fs_valid <= s6_valid ? fs_offer : {LEAF_SLOTS{1'b0}};
            cons_fs_slot <= fs_order;
            cons_wc_valid <= s6_valid ? wc_offer : 4'd0;
            cons_wc_slot <= wc_order;
            rb_valid <= s6_op && (is_probe || is_read);
        end
    end

    always @(posedge clk) begin
        s7_tag <= s6_tag;
        s7_persist_hit <= persist_hit;
        s7_persist_id <= persist_id;
        s7_persist_action <= persist_action;
        s7_id <= s6_id;
        s7_action <= s6_action;
    end

    // stage 8: grant returns, result at the pipe edge
    reg                 s8_valid;
    reg  [7:0]          s8_tag;
    reg                 s8_persist_hit;
    reg  [10:0]         s8_persist_id;
    reg  [9:0]          s8_persist_action;
    reg  [11*SLOTS-1:0] s8_id;
    reg  [10*SLOTS-1:0] s8_action;
    reg  [10:0]         granted_id;
    reg  [9:0]          granted_action;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            s8_valid <= 1'b0;
        end else begin
            s8_valid <= s7_valid;
        end
    end

    always @(posedge clk) begin
        s8_tag <= s7_tag;
        s8_persist_hit <= s7_persist_hit;
        s8_persist_id <= s7_persist_id;
        s8_persist_action <= s7_persist_action;
        s8_id <= s7_id;
        s8_action <= s7_action;
    end

    // the grant is one-hot over the slots
    integer granted;

    always @* begin
        granted_id = 11'd0;
        granted_action = 10'd0;
        for (granted = 0; granted < SLOTS; granted = granted + 1) begin
            granted_id = granted_id | ({11{grant[granted]}} & s8_id[11 * granted +: 11]);
            granted_action = granted_action | ({10{grant[granted]}} & s8_action[10 * granted +: 10]);
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n || !s8_valid) begin
            pipe_rsp_valid <= 1'b0;
            pipe_rsp_hit <= 1'b0;
            pipe_rsp_id <= 11'd0;
            pipe_rsp_action <= 10'd0;
            pipe_rsp_tag <= 8'd0;
        end else begin
            pipe_rsp_valid <= 1'b1;
            pipe_rsp_tag <= s8_tag;
            if (|grant) begin
                pipe_rsp_hit <= 1'b1;
                pipe_rsp_id <= granted_id;
                pipe_rsp_action <= granted_action;
            end else begin
                pipe_rsp_hit <= s8_persist_hit;
                pipe_rsp_id <= s8_persist_id;
                pipe_rsp_action <= s8_persist_action;
            end
        end
    end

    // register block on the ring
    wire        reg_req;
    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [15:0] reg_wdata;
    wire [15:0] reg_rdata;
    reg  [3:0]  corrected_count;
    reg  [3:0]  uncorrectable_count;

    integer counted;

    always @* begin
        corrected_count = {3'd0, s3_node_corrected} + {3'd0, s4_header_corrected};
        uncorrectable_count = {3'd0, s3_node_uncorrectable} + {3'd0, s4_header_uncorrectable};
        for (counted = 0; counted < SLOTS; counted = counted + 1) begin
            corrected_count = corrected_count + {3'd0, s6_corrected[counted]};
            uncorrectable_count = uncorrectable_count + {3'd0, s6_uncorrectable[counted]};
        end
    end

    ring_node u_ring_node (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .node       (ring_node),
        .in_valid   (ring_in_valid),
        .in_data    (ring_in_data),
        .out_valid  (ring_out_valid),
        .out_data   (ring_out_data),
        .clk        (clk),
        .xing_rst_n (xing_rst_n),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata)
    );

    engine_regs u_regs (
        .clk                 (clk),
        .core_rst_n          (core_rst_n),
        .test_mode           (test_mode),
        .node                (ring_node),
        .reg_req             (reg_req),
        .reg_write           (reg_write),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_rdata           (reg_rdata),
        .lookup              (s1_valid),
        .hit                 (pipe_rsp_hit),
        .corrected_count     (corrected_count),
        .uncorrectable_count (uncorrectable_count),
        .error_events        ({s4_header_uncorrectable, s4_header_corrected, s3_node_uncorrectable, s3_node_corrected,
                              |s6_uncorrectable, |s6_corrected})
    );

endmodule
