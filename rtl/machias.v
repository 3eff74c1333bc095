module machias (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [42:0]  scan_in,
    output wire [42:0]  scan_out,

    input  wire         pipe0_req_valid,
    output wire         pipe0_req_ready,
    input  wire [103:0] pipe0_req_key,
    input  wire [7:0]   pipe0_req_tag,
    output wire         pipe0_rsp_valid,
    output wire         pipe0_rsp_hit,
    output wire [10:0]  pipe0_rsp_id,
    output wire [9:0]   pipe0_rsp_action,
    output wire [7:0]   pipe0_rsp_tag,

    input  wire         pipe1_req_valid,
    output wire         pipe1_req_ready,
    input  wire [103:0] pipe1_req_key,
    input  wire [7:0]   pipe1_req_tag,
    output wire         pipe1_rsp_valid,
    output wire         pipe1_rsp_hit,
    output wire [10:0]  pipe1_rsp_id,
    output wire [9:0]   pipe1_rsp_action,
    output wire [7:0]   pipe1_rsp_tag,

    input  wire         pipe2_req_valid,
    output wire         pipe2_req_ready,
    input  wire [103:0] pipe2_req_key,
    input  wire [7:0]   pipe2_req_tag,
    output wire         pipe2_rsp_valid,
    output wire         pipe2_rsp_hit,
    output wire [10:0]  pipe2_rsp_id,
    output wire [9:0]   pipe2_rsp_action,
    output wire [7:0]   pipe2_rsp_tag,

    input  wire         pipe3_req_valid,
    output wire         pipe3_req_ready,
    input  wire [103:0] pipe3_req_key,
    input  wire [7:0]   pipe3_req_tag,
    output wire         pipe3_rsp_valid,
    output wire         pipe3_rsp_hit,
    output wire [10:0]  pipe3_rsp_id,
    output wire [9:0]   pipe3_rsp_action,
    output wire [7:0]   pipe3_rsp_tag,

    input  wire         pipe4_req_valid,
    output wire         pipe4_req_ready,
    input  wire [103:0] pipe4_req_key,
    input  wire [7:0]   pipe4_req_tag,
    output wire         pipe4_rsp_valid,
    output wire         pipe4_rsp_hit,
    output wire [10:0]  pipe4_rsp_id,
    output wire [9:0]   pipe4_rsp_action,
    output wire [7:0]   pipe4_rsp_tag,

    input  wire         pipe5_req_valid,
    output wire         pipe5_req_ready,
    input  wire [103:0] pipe5_req_key,
    input  wire [7:0]   pipe5_req_tag,
    output wire         pipe5_rsp_valid,
    output wire         pipe5_rsp_hit,
    output wire [10:0]  pipe5_rsp_id,
    output wire [9:0]   pipe5_rsp_action,
    output wire [7:0]   pipe5_rsp_tag,

    input  wire         pipe6_req_valid,
    output wire         pipe6_req_ready,
    input  wire [103:0] pipe6_req_key,
    input  wire [7:0]   pipe6_req_tag,
    output wire         pipe6_rsp_valid,
    output wire         pipe6_rsp_hit,
    output wire [10:0]  pipe6_rsp_id,
    output wire [9:0]   pipe6_rsp_action,
    output wire [7:0]   pipe6_rsp_tag,

    input  wire         pipe7_req_valid,
    output wire         pipe7_req_ready,
    input  wire [103:0] pipe7_req_key,
    input  wire [7:0]   pipe7_req_tag,
    output wire         pipe7_rsp_valid,
    output wire         pipe7_rsp_hit,
    output wire [10:0]  pipe7_rsp_id,
    output wire [9:0]   pipe7_rsp_action,
    output wire [7:0]   pipe7_rsp_tag,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [127:0] cmd_data,

    input  wire         ring_in_valid,
    input  wire [15:0]  ring_in_data,
    output reg          ring_out_valid,
    output reg  [15:0]  ring_out_data
);

    wire [7:0]   engine_core_rst_n;
    wire [7:0]   engine_xing_rst_n;
    wire         core_rst_n;
    wire         xing_rst_n;
    wire         ring_out_rst_n;

    wire         swept;
    wire         slot_issue;
    wire         slot_result;
    wire         slot_eval;
    wire         slot_select;
    wire         op_stage3;

    wire [2:0]   op;
    wire         op_tree;
    wire [7:0]   op_leaf;
    wire [1:0]   op_slot;
    wire [127:0] op_data;
    wire         win;
    wire [2:0]   maint_op;
    wire         maint_tree;
    wire [7:0]   maint_leaf;
    wire [1:0]   maint_slot;
    wire [127:0] maint_data;

    wire         cmd_pending;
    wire [127:0] cmd_word;
    wire         cmd_done;

    wire [7:0]   lk_valid;
    wire [63:0]  lk_fs_leaf;
    wire [47:0]  lk_wc_leaf;
    wire [31:0]  cons_fs_valid;
    wire [63:0]  cons_fs_slot;
    wire [31:0]  cons_wc_valid;
    wire [63:0]  cons_wc_slot;
    wire [63:0]  grant;

    wire [63:0]  read_fs_leaf;
    wire [47:0]  read_wc_leaf;
    wire [63:0]  read_bits;
    wire [7:0]   op_bits;
    wire [7:0]   mark_valid;
    wire [7:0]   mark_tree;
    wire [63:0]  mark_leaf;
    wire [15:0]  mark_slot;
    wire [31:0]  mark_span;
    wire [7:0]   refused;
    wire [7:0]   withdraw;

    wire         cand_valid;
    wire         cand_tree;
    wire [7:0]   cand_leaf;
    wire [1:0]   cand_slot;
    wire         clear_valid;
    wire         clear_tree;
    wire [7:0]   clear_leaf;
    wire [1:0]   clear_slot;
    wire         split_active;
    wire [3:0]   split_node;
    wire [3:0]   split_span;

    wire         rb_valid;
    wire [1:0]   rb_hit;
    wire [1:0]   rb_tree;
    wire [15:0]  rb_leaf;
    wire [3:0]   rb_slot;
    wire [239:0] rb_entry;
    wire [3:0]   rb_ecc;
    wire [63:0]  rb_header;
    wire [15:0]  rb_fs_leaf;
    wire [11:0]  rb_wc_leaf;
    wire [59:0]  rb_node;
    wire [3:0]   rb_header_ecc;
    wire [3:0]   rb_node_ecc;
    wire [1:0]   rb_other_bad;
    wire [202:0] answer0;
    wire [202:0] answer1;

    // Engines 0 and 1 answer every probe and read from registers at their spine edge, which
    // hold the answer until the next operation, so the update engine takes either directly.
    assign answer0 = {rb_other_bad[0], rb_node_ecc[1:0], rb_header_ecc[1:0], rb_node[29:0], rb_wc_leaf[5:0],
                      rb_fs_leaf[7:0], rb_header[19:0], rb_ecc[1:0], rb_entry[119:0], rb_slot[1:0], rb_leaf[7:0],
                      rb_tree[0], rb_hit[0]};
    assign answer1 = {rb_other_bad[1], rb_node_ecc[3:2], rb_header_ecc[3:2], rb_node[59:30], rb_wc_leaf[11:6],
                           rb_fs_leaf[15:8], rb_header[51:32], rb_ecc[3:2], rb_entry[239:120], rb_slot[3:2],
                           rb_leaf[15:8], rb_tree[1], rb_hit[1]};

    wire [15:0]  inject;
    wire         inject_taken;
    wire         count_insert;
    wire         count_delete;
    wire         count_refused;
    wire         count_refused_delete;
    wire         error_refused;
    wire         error_copy;
    wire         count_split;
    wire         error_opcode;
    wire         error_configure;
    wire         error_uncorrectable;
    wire [10:0]  entries_fs;
    wire [10:0]  entries_wc;

    wire         reg_req;
    wire         reg_write;
    wire [7:0]   reg_addr;
    wire [15:0]  reg_wdata;
    wire [15:0]  reg_rdata;

    wire [8:0]   ring_valid;
    wire [143:0] ring_data;

    // resets
    top_reset u_reset (
        .clk               (clk),
        .ring_clk          (ring_clk),
        .rst_n             (rst_n),
        .ring_rst_n        (ring_rst_n),
        .test_mode         (test_mode),
        .engine_core_rst_n (engine_core_rst_n),
        .engine_xing_rst_n (engine_xing_rst_n),
        .core_rst_n        (core_rst_n),
        .xing_rst_n        (xing_rst_n),
        .ring_out_rst_n    (ring_out_rst_n)
    );

    // command interface and update engine, west end of the spine
    top_command_port u_command_port (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .swept     (swept),
        .cmd_valid (cmd_valid),
        .cmd_ready (cmd_ready),
        .cmd_data  (cmd_data),
        .pending   (cmd_pending),
        .word      (cmd_word),
        .done      (cmd_done)
    );

    top_update_engine u_update_engine (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_mode           (test_mode),
        .slot_issue          (slot_issue),
        .slot_result         (slot_result),
        .slot_eval           (slot_eval),
        .slot_select         (slot_select),
        .cmd_pending         (cmd_pending),
        .cmd_word            (cmd_word),
        .cmd_done            (cmd_done),
        .cand_valid          (cand_valid),
        .cand_tree           (cand_tree),
        .cand_leaf           (cand_leaf),
        .cand_slot           (cand_slot),
        .early_bits          (op_bits),
        .clear_valid         (clear_valid),
        .clear_tree          (clear_tree),
        .clear_leaf          (clear_leaf),
        .clear_slot          (clear_slot),
        .split_active        (split_active),
        .split_node          (split_node),
        .split_span          (split_span),
        .rb_valid            (rb_valid),
        .answer0             (answer0),
        .answer1             (answer1),
        .op                  (op),
        .op_tree             (op_tree),
        .op_leaf             (op_leaf),
        .op_slot             (op_slot),
        .op_data             (op_data),
        .inject              (inject),
        .inject_taken        (inject_taken),
        .count_insert        (count_insert),
        .count_delete        (count_delete),
        .count_refused       (count_refused),
        .count_refused_delete (count_refused_delete),
        .count_split         (count_split),
        .error_opcode        (error_opcode),
        .error_configure     (error_configure),
        .error_uncorrectable (error_uncorrectable),
        .error_refused       (error_refused),
        .error_copy          (error_copy),
        .entries_fs          (entries_fs),
        .entries_wc          (entries_wc)
    );

    // window generator and maintenance bus, spine centre
    top_window u_window (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .swept       (swept),
        .slot_issue  (slot_issue),
        .slot_result (slot_result),
        .slot_eval   (slot_eval),
        .slot_select (slot_select),
        .op_stage3   (op_stage3),
        .op          (op),
        .op_tree     (op_tree),
        .op_leaf     (op_leaf),
        .op_slot     (op_slot),
        .op_data     (op_data),
        .win         (win),
        .maint_op    (maint_op),
        .maint_tree  (maint_tree),
        .maint_leaf  (maint_leaf),
        .maint_slot  (maint_slot),
        .maint_data  (maint_data)
    );

    // consume arbiter and consumed bits, spine centre
    top_consume_arbiter u_consume_arbiter (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .lk_valid     (lk_valid),
        .lk_fs_leaf   (lk_fs_leaf),
        .lk_wc_leaf   (lk_wc_leaf),
        .op_stage3    (op_stage3),
        .op_leaf      (op_leaf),
        .cons_fs_valid (cons_fs_valid),
        .cons_fs_slot  (cons_fs_slot),
        .cons_wc_valid (cons_wc_valid),
        .cons_wc_slot  (cons_wc_slot),
        .grant         (grant),
        .split_active (split_active),
        .split_node   (split_node),
        .split_span   (split_span),
        .read_fs_leaf (read_fs_leaf),
        .read_wc_leaf (read_wc_leaf),
        .read_bits    (read_bits),
        .op_bits      (op_bits),
        .mark_valid   (mark_valid),
        .mark_tree    (mark_tree),
        .mark_leaf    (mark_leaf),
        .mark_slot    (mark_slot),
        .mark_span    (mark_span),
        .refused      (refused),
        .withdraw     (withdraw)
    );



    top_consumed_bits u_consumed_bits (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .mark_valid   (mark_valid),
        .mark_tree    (mark_tree),
        .mark_leaf    (mark_leaf),
        .mark_slot    (mark_slot),
        .mark_span    (mark_span),
        .clear_valid  (clear_valid),
        .clear_tree   (clear_tree),
        .clear_leaf   (clear_leaf),
        .clear_slot   (clear_slot),
        .read_fs_leaf (read_fs_leaf),
        .read_wc_leaf (read_wc_leaf),
        .read_bits    (read_bits),
        .cand_valid   (cand_valid),
        .cand_tree    (cand_tree),
        .cand_leaf    (cand_leaf),
        .cand_slot    (cand_slot)
    );

    // register ring: top node, engines 0 1 2 3 7 6 5 4, output register
    ring_node u_ring_node (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .node       (4'd0),
        .in_valid   (ring_in_valid),
        .in_data    (ring_in_data),
        .out_valid  (ring_valid[0]),
        .out_data   (ring_data[15:0]),
        .clk        (clk),
        .xing_rst_n (xing_rst_n),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata)
    );

    top_regs u_regs (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .reg_req             (reg_req),
        .reg_write           (reg_write),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_rdata           (reg_rdata),
        .count_insert        (count_insert),
        .count_delete        (count_delete),
        .count_refused       (count_refused),
        .count_refused_delete (count_refused_delete),
        .count_split         (count_split),
        .granted             (mark_valid),
        .refused             (refused),
        .withdrawn           (withdraw),
        .error_opcode        (error_opcode),
        .error_configure     (error_configure),
        .error_uncorrectable (error_uncorrectable),
        .error_refused       (error_refused),
        .error_copy          (error_copy),
        .entries_fs          (entries_fs),
        .entries_wc          (entries_wc),
        .inject              (inject),
        .inject_taken        (inject_taken)
    );

    always @(posedge ring_clk) begin
        if (!ring_out_rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= ring_valid[8];
        end
    end

    always @(posedge ring_clk) begin
        ring_out_data <= ring_data[143:128];
    end

    // the top's own chains are stitched after placement
    assign scan_out[2:0] = 3'd0;

    // results as they leave the engines, a withdrawn grant's as a miss
    wire [7:0]   engine_rsp_hit;
    wire [87:0]  engine_rsp_id;
    wire [79:0]  engine_rsp_action;

    assign pipe0_rsp_hit = engine_rsp_hit[0] && !withdraw[0];
    assign pipe0_rsp_id = withdraw[0] ? 11'd0 : engine_rsp_id[10:0];
    assign pipe0_rsp_action = withdraw[0] ? 10'd0 : engine_rsp_action[9:0];
    assign pipe1_rsp_hit = engine_rsp_hit[1] && !withdraw[1];
    assign pipe1_rsp_id = withdraw[1] ? 11'd0 : engine_rsp_id[21:11];
    assign pipe1_rsp_action = withdraw[1] ? 10'd0 : engine_rsp_action[19:10];
    assign pipe2_rsp_hit = engine_rsp_hit[2] && !withdraw[2];
    assign pipe2_rsp_id = withdraw[2] ? 11'd0 : engine_rsp_id[32:22];
    assign pipe2_rsp_action = withdraw[2] ? 10'd0 : engine_rsp_action[29:20];
    assign pipe3_rsp_hit = engine_rsp_hit[3] && !withdraw[3];
    assign pipe3_rsp_id = withdraw[3] ? 11'd0 : engine_rsp_id[43:33];
    assign pipe3_rsp_action = withdraw[3] ? 10'd0 : engine_rsp_action[39:30];
    assign pipe4_rsp_hit = engine_rsp_hit[4] && !withdraw[4];
    assign pipe4_rsp_id = withdraw[4] ? 11'd0 : engine_rsp_id[54:44];
    assign pipe4_rsp_action = withdraw[4] ? 10'd0 : engine_rsp_action[49:40];
    assign pipe5_rsp_hit = engine_rsp_hit[5] && !withdraw[5];
    assign pipe5_rsp_id = withdraw[5] ? 11'd0 : engine_rsp_id[65:55];
    assign pipe5_rsp_action = withdraw[5] ? 10'd0 : engine_rsp_action[59:50];
    assign pipe6_rsp_hit = engine_rsp_hit[6] && !withdraw[6];
    assign pipe6_rsp_id = withdraw[6] ? 11'd0 : engine_rsp_id[76:66];
    assign pipe6_rsp_action = withdraw[6] ? 10'd0 : engine_rsp_action[69:60];
    assign pipe7_rsp_hit = engine_rsp_hit[7] && !withdraw[7];
    assign pipe7_rsp_id = withdraw[7] ? 11'd0 : engine_rsp_id[87:77];
    assign pipe7_rsp_action = withdraw[7] ? 10'd0 : engine_rsp_action[79:70];

    lookup_engine u_engine0 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .core_rst_n      (engine_core_rst_n[0]),
        .xing_rst_n      (engine_xing_rst_n[0]),
        .ring_node       (4'd1),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[7:3]),
        .scan_out        (scan_out[7:3]),
        .pipe_req_valid  (pipe0_req_valid),
        .pipe_req_ready  (pipe0_req_ready),
        .pipe_req_key    (pipe0_req_key),
        .pipe_req_tag    (pipe0_req_tag),
        .pipe_rsp_valid  (pipe0_rsp_valid),
        .pipe_rsp_hit    (engine_rsp_hit[0]),
        .pipe_rsp_id     (engine_rsp_id[10:0]),
        .pipe_rsp_action (engine_rsp_action[9:0]),
        .pipe_rsp_tag    (pipe0_rsp_tag),
        .ring_in_valid   (ring_valid[0]),
        .ring_in_data    (ring_data[15:0]),
        .ring_out_valid  (ring_valid[1]),
        .ring_out_data   (ring_data[31:16]),
        .win             (win),
        .maint_op        (maint_op),
        .maint_tree      (maint_tree),
        .maint_leaf      (maint_leaf),
        .maint_slot      (maint_slot),
        .maint_data      (maint_data),
        .lk_valid        (lk_valid[0]),
        .lk_fs_leaf      (lk_fs_leaf[7:0]),
        .lk_wc_leaf      (lk_wc_leaf[5:0]),
        .cons_fs_valid   (cons_fs_valid[3:0]),
        .cons_fs_slot    (cons_fs_slot[7:0]),
        .cons_wc_valid   (cons_wc_valid[3:0]),
        .cons_wc_slot    (cons_wc_slot[7:0]),
        .grant           (grant[7:0]),
        .rb_valid        (rb_valid),
        .rb_hit          (rb_hit[0]),
        .rb_tree         (rb_tree[0]),
        .rb_leaf         (rb_leaf[7:0]),
        .rb_slot         (rb_slot[1:0]),
        .rb_entry        (rb_entry[119:0]),
        .rb_ecc          (rb_ecc[1:0]),
        .rb_header       (rb_header[31:0]),
        .rb_fs_leaf      (rb_fs_leaf[7:0]),
        .rb_wc_leaf      (rb_wc_leaf[5:0]),
        .rb_node         (rb_node[29:0]),
        .rb_header_ecc   (rb_header_ecc[1:0]),
        .rb_node_ecc     (rb_node_ecc[1:0]),
        .rb_other_bad    (rb_other_bad[0])
    );

    lookup_engine u_engine1 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .core_rst_n      (engine_core_rst_n[1]),
        .xing_rst_n      (engine_xing_rst_n[1]),
        .ring_node       (4'd2),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[12:8]),
        .scan_out        (scan_out[12:8]),
        .pipe_req_valid  (pipe1_req_valid),
        .pipe_req_ready  (pipe1_req_ready),
        .pipe_req_key    (pipe1_req_key),
        .pipe_req_tag    (pipe1_req_tag),
        .pipe_rsp_valid  (pipe1_rsp_valid),
        .pipe_rsp_hit    (engine_rsp_hit[1]),
        .pipe_rsp_id     (engine_rsp_id[21:11]),
        .pipe_rsp_action (engine_rsp_action[19:10]),
        .pipe_rsp_tag    (pipe1_rsp_tag),
        .ring_in_valid   (ring_valid[1]),
        .ring_in_data    (ring_data[31:16]),
        .ring_out_valid  (ring_valid[2]),
        .ring_out_data   (ring_data[47:32]),
        .win             (win),
        .maint_op        (maint_op),
        .maint_tree      (maint_tree),
        .maint_leaf      (maint_leaf),
        .maint_slot      (maint_slot),
        .maint_data      (maint_data),
        .lk_valid        (lk_valid[1]),
        .lk_fs_leaf      (lk_fs_leaf[15:8]),
        .lk_wc_leaf      (lk_wc_leaf[11:6]),
        .cons_fs_valid   (cons_fs_valid[7:4]),
        .cons_fs_slot    (cons_fs_slot[15:8]),
        .cons_wc_valid   (cons_wc_valid[7:4]),
        .cons_wc_slot    (cons_wc_slot[15:8]),
        .grant           (grant[15:8]),
        .rb_valid        (),
        .rb_hit          (rb_hit[1]),
        .rb_tree         (rb_tree[1]),
        .rb_leaf         (rb_leaf[15:8]),
        .rb_slot         (rb_slot[3:2]),
        .rb_entry        (rb_entry[239:120]),
        .rb_ecc          (rb_ecc[3:2]),
        .rb_header       (rb_header[63:32]),
        .rb_fs_leaf      (rb_fs_leaf[15:8]),
        .rb_wc_leaf      (rb_wc_leaf[11:6]),
        .rb_node         (rb_node[59:30]),
        .rb_header_ecc   (rb_header_ecc[3:2]),
        .rb_node_ecc     (rb_node_ecc[3:2]),
        .rb_other_bad    (rb_other_bad[1])
    );

    lookup_engine u_engine2 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .core_rst_n      (engine_core_rst_n[2]),
        .xing_rst_n      (engine_xing_rst_n[2]),
        .ring_node       (4'd3),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[17:13]),
        .scan_out        (scan_out[17:13]),
        .pipe_req_valid  (pipe2_req_valid),
        .pipe_req_ready  (pipe2_req_ready),
        .pipe_req_key    (pipe2_req_key),
        .pipe_req_tag    (pipe2_req_tag),
        .pipe_rsp_valid  (pipe2_rsp_valid),
        .pipe_rsp_hit    (engine_rsp_hit[2]),
        .pipe_rsp_id     (engine_rsp_id[32:22]),
        .pipe_rsp_action (engine_rsp_action[29:20]),
        .pipe_rsp_tag    (pipe2_rsp_tag),
        .ring_in_valid   (ring_valid[2]),
        .ring_in_data    (ring_data[47:32]),
        .ring_out_valid  (ring_valid[3]),
        .ring_out_data   (ring_data[63:48]),
        .win             (win),
        .maint_op        (maint_op),
        .maint_tree      (maint_tree),
        .maint_leaf      (maint_leaf),
        .maint_slot      (maint_slot),
        .maint_data      (maint_data),
        .lk_valid        (lk_valid[2]),
        .lk_fs_leaf      (lk_fs_leaf[23:16]),
        .lk_wc_leaf      (lk_wc_leaf[17:12]),
        .cons_fs_valid   (cons_fs_valid[11:8]),
        .cons_fs_slot    (cons_fs_slot[23:16]),
        .cons_wc_valid   (cons_wc_valid[11:8]),
        .cons_wc_slot    (cons_wc_slot[23:16]),
        .grant           (grant[23:16]),
        .rb_valid        (),
        .rb_hit          (),
        .rb_tree         (),
        .rb_leaf         (),
        .rb_slot         (),
        .rb_entry        (),
        .rb_ecc          (),
        .rb_header       (),
        .rb_fs_leaf      (),
        .rb_wc_leaf      (),
        .rb_node         (),
        .rb_header_ecc   (),
        .rb_node_ecc     (),
        .rb_other_bad    ()
    );

    lookup_engine u_engine3 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .core_rst_n      (engine_core_rst_n[3]),
        .xing_rst_n      (engine_xing_rst_n[3]),
        .ring_node       (4'd4),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[22:18]),
        .scan_out        (scan_out[22:18]),
        .pipe_req_valid  (pipe3_req_valid),
        .pipe_req_ready  (pipe3_req_ready),
        .pipe_req_key    (pipe3_req_key),
        .pipe_req_tag    (pipe3_req_tag),
        .pipe_rsp_valid  (pipe3_rsp_valid),
        .pipe_rsp_hit    (engine_rsp_hit[3]),
        .pipe_rsp_id     (engine_rsp_id[43:33]),
        .pipe_rsp_action (engine_rsp_action[39:30]),
        .pipe_rsp_tag    (pipe3_rsp_tag),
        .ring_in_valid   (ring_valid[3]),
        .ring_in_data    (ring_data[63:48]),
        .ring_out_valid  (ring_valid[4]),
        .ring_out_data   (ring_data[79:64]),
        .win             (win),
        .maint_op        (maint_op),
        .maint_tree      (maint_tree),
        .maint_leaf      (maint_leaf),
        .maint_slot      (maint_slot),
        .maint_data      (maint_data),
        .lk_valid        (lk_valid[3]),
        .lk_fs_leaf      (lk_fs_leaf[31:24]),
        .lk_wc_leaf      (lk_wc_leaf[23:18]),
        .cons_fs_valid   (cons_fs_valid[15:12]),
        .cons_fs_slot    (cons_fs_slot[31:24]),
        .cons_wc_valid   (cons_wc_valid[15:12]),
        .cons_wc_slot    (cons_wc_slot[31:24]),
        .grant           (grant[31:24]),
        .rb_valid        (),
        .rb_hit          (),
        .rb_tree         (),
        .rb_leaf         (),
        .rb_slot         (),
        .rb_entry        (),
        .rb_ecc          (),
        .rb_header       (),
        .rb_fs_leaf      (),
        .rb_wc_leaf      (),
        .rb_node         (),
        .rb_header_ecc   (),
        .rb_node_ecc     (),
        .rb_other_bad    ()
    );

    lookup_engine u_engine4 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .core_rst_n      (engine_core_rst_n[4]),
        .xing_rst_n      (engine_xing_rst_n[4]),
        .ring_node       (4'd5),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[27:23]),
        .scan_out        (scan_out[27:23]),
        .pipe_req_valid  (pipe4_req_valid),
        .pipe_req_ready  (pipe4_req_ready),
        .pipe_req_key    (pipe4_req_key),
        .pipe_req_tag    (pipe4_req_tag),
        .pipe_rsp_valid  (pipe4_rsp_valid),
        .pipe_rsp_hit    (engine_rsp_hit[4]),
        .pipe_rsp_id     (engine_rsp_id[54:44]),
        .pipe_rsp_action (engine_rsp_action[49:40]),
        .pipe_rsp_tag    (pipe4_rsp_tag),
        .ring_in_valid   (ring_valid[7]),
        .ring_in_data    (ring_data[127:112]),
        .ring_out_valid  (ring_valid[8]),
        .ring_out_data   (ring_data[143:128]),
        .win             (win),
        .maint_op        (maint_op),
        .maint_tree      (maint_tree),
        .maint_leaf      (maint_leaf),
        .maint_slot      (maint_slot),
        .maint_data      (maint_data),
        .lk_valid        (lk_valid[4]),
        .lk_fs_leaf      (lk_fs_leaf[39:32]),
        .lk_wc_leaf      (lk_wc_leaf[29:24]),
        .cons_fs_valid   (cons_fs_valid[19:16]),
        .cons_fs_slot    (cons_fs_slot[39:32]),
        .cons_wc_valid   (cons_wc_valid[19:16]),
        .cons_wc_slot    (cons_wc_slot[39:32]),
        .grant           (grant[39:32]),
        .rb_valid        (),
        .rb_hit          (),
        .rb_tree         (),
        .rb_leaf         (),
        .rb_slot         (),
        .rb_entry        (),
        .rb_ecc          (),
        .rb_header       (),
        .rb_fs_leaf      (),
        .rb_wc_leaf      (),
        .rb_node         (),
        .rb_header_ecc   (),
        .rb_node_ecc     (),
        .rb_other_bad    ()
    );

    lookup_engine u_engine5 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .core_rst_n      (engine_core_rst_n[5]),
        .xing_rst_n      (engine_xing_rst_n[5]),
        .ring_node       (4'd6),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[32:28]),
        .scan_out        (scan_out[32:28]),
        .pipe_req_valid  (pipe5_req_valid),
        .pipe_req_ready  (pipe5_req_ready),
        .pipe_req_key    (pipe5_req_key),
        .pipe_req_tag    (pipe5_req_tag),
        .pipe_rsp_valid  (pipe5_rsp_valid),
        .pipe_rsp_hit    (engine_rsp_hit[5]),
        .pipe_rsp_id     (engine_rsp_id[65:55]),
        .pipe_rsp_action (engine_rsp_action[59:50]),
        .pipe_rsp_tag    (pipe5_rsp_tag),
        .ring_in_valid   (ring_valid[6]),
        .ring_in_data    (ring_data[111:96]),
        .ring_out_valid  (ring_valid[7]),
        .ring_out_data   (ring_data[127:112]),
        .win             (win),
        .maint_op        (maint_op),
        .maint_tree      (maint_tree),
        .maint_leaf      (maint_leaf),
        .maint_slot      (maint_slot),
        .maint_data      (maint_data),
        .lk_valid        (lk_valid[5]),
        .lk_fs_leaf      (lk_fs_leaf[47:40]),
        .lk_wc_leaf      (lk_wc_leaf[35:30]),
        .cons_fs_valid   (cons_fs_valid[23:20]),
        .cons_fs_slot    (cons_fs_slot[47:40]),
        .cons_wc_valid   (cons_wc_valid[23:20]),
        .cons_wc_slot    (cons_wc_slot[47:40]),
        .grant           (grant[47:40]),
        .rb_valid        (),
        .rb_hit          (),
        .rb_tree         (),
        .rb_leaf         (),
        .rb_slot         (),
        .rb_entry        (),
        .rb_ecc          (),
        .rb_header       (),
        .rb_fs_leaf      (),
        .rb_wc_leaf      (),
        .rb_node         (),
        .rb_header_ecc   (),
        .rb_node_ecc     (),
        .rb_other_bad    ()
    );

    lookup_engine u_engine6 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .core_rst_n      (engine_core_rst_n[6]),
        .xing_rst_n      (engine_xing_rst_n[6]),
        .ring_node       (4'd7),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[37:33]),
        .scan_out        (scan_out[37:33]),
        .pipe_req_valid  (pipe6_req_valid),
        .pipe_req_ready  (pipe6_req_ready),
        .pipe_req_key    (pipe6_req_key),
        .pipe_req_tag    (pipe6_req_tag),
        .pipe_rsp_valid  (pipe6_rsp_valid),
        .pipe_rsp_hit    (engine_rsp_hit[6]),
        .pipe_rsp_id     (engine_rsp_id[76:66]),
        .pipe_rsp_action (engine_rsp_action[69:60]),
        .pipe_rsp_tag    (pipe6_rsp_tag),
        .ring_in_valid   (ring_valid[5]),
        .ring_in_data    (ring_data[95:80]),
        .ring_out_valid  (ring_valid[6]),
        .ring_out_data   (ring_data[111:96]),
        .win             (win),
        .maint_op        (maint_op),
        .maint_tree      (maint_tree),
        .maint_leaf      (maint_leaf),
        .maint_slot      (maint_slot),
        .maint_data      (maint_data),
        .lk_valid        (lk_valid[6]),
        .lk_fs_leaf      (lk_fs_leaf[55:48]),
        .lk_wc_leaf      (lk_wc_leaf[41:36]),
        .cons_fs_valid   (cons_fs_valid[27:24]),
        .cons_fs_slot    (cons_fs_slot[55:48]),
        .cons_wc_valid   (cons_wc_valid[27:24]),
        .cons_wc_slot    (cons_wc_slot[55:48]),
        .grant           (grant[55:48]),
        .rb_valid        (),
        .rb_hit          (),
        .rb_tree         (),
        .rb_leaf         (),
        .rb_slot         (),
        .rb_entry        (),
        .rb_ecc          (),
        .rb_header       (),
        .rb_fs_leaf      (),
        .rb_wc_leaf      (),
        .rb_node         (),
        .rb_header_ecc   (),
        .rb_node_ecc     (),
        .rb_other_bad    ()
    );

    lookup_engine u_engine7 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .core_rst_n      (engine_core_rst_n[7]),
        .xing_rst_n      (engine_xing_rst_n[7]),
        .ring_node       (4'd8),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[42:38]),
        .scan_out        (scan_out[42:38]),
        .pipe_req_valid  (pipe7_req_valid),
        .pipe_req_ready  (pipe7_req_ready),
        .pipe_req_key    (pipe7_req_key),
        .pipe_req_tag    (pipe7_req_tag),
        .pipe_rsp_valid  (pipe7_rsp_valid),
        .pipe_rsp_hit    (engine_rsp_hit[7]),
        .pipe_rsp_id     (engine_rsp_id[87:77]),
        .pipe_rsp_action (engine_rsp_action[79:70]),
        .pipe_rsp_tag    (pipe7_rsp_tag),
        .ring_in_valid   (ring_valid[4]),
        .ring_in_data    (ring_data[79:64]),
        .ring_out_valid  (ring_valid[5]),
        .ring_out_data   (ring_data[95:80]),
        .win             (win),
        .maint_op        (maint_op),
        .maint_tree      (maint_tree),
        .maint_leaf      (maint_leaf),
        .maint_slot      (maint_slot),
        .maint_data      (maint_data),
        .lk_valid        (lk_valid[7]),
        .lk_fs_leaf      (lk_fs_leaf[63:56]),
        .lk_wc_leaf      (lk_wc_leaf[47:42]),
        .cons_fs_valid   (cons_fs_valid[31:28]),
        .cons_fs_slot    (cons_fs_slot[63:56]),
        .cons_wc_valid   (cons_wc_valid[31:28]),
        .cons_wc_slot    (cons_wc_slot[63:56]),
        .grant           (grant[63:56]),
        .rb_valid        (),
        .rb_hit          (),
        .rb_tree         (),
        .rb_leaf         (),
        .rb_slot         (),
        .rb_entry        (),
        .rb_ecc          (),
        .rb_header       (),
        .rb_fs_leaf      (),
        .rb_wc_leaf      (),
        .rb_node         (),
        .rb_header_ecc   (),
        .rb_node_ecc     (),
        .rb_other_bad    ()
    );

endmodule
