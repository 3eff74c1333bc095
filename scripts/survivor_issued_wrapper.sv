module wrapper (
    input wire clk, input wire rst_n,
    input wire cmd_pending, input wire [127:0] cmd_word, input wire cand_valid, input wire cand_tree,
    input wire [7:0] cand_leaf, input wire [1:0] cand_slot, input wire [7:0] early_bits,
    input wire rb_valid, input wire rb_hit, input wire rb_tree, input wire [7:0] rb_leaf, input wire [1:0] rb_slot,
    input wire [119:0] rb_entry, input wire rb_uncorrectable, input wire [19:0] rb_header, input wire [7:0] rb_fs_leaf,
    input wire [5:0] rb_wc_leaf, input wire [29:0] rb_node, input wire [15:0] inject
);
    wire swept, slot_issue, slot_result, slot_eval, slot_select, op_stage3;
    wire [2:0] op; wire op_tree; wire [7:0] op_leaf; wire [1:0] op_slot; wire [127:0] op_data;
    // reset is held in the first cycle and free afterwards
    reg started = 1'b0;
    always @(posedge clk) started <= 1'b1;
    always @* if (!started) assume (!rst_n);

    top_window u_window (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .swept(swept), .slot_issue(slot_issue),
        .slot_result(slot_result), .slot_eval(slot_eval), .slot_select(slot_select), .op_stage3(op_stage3),
        .op(op), .op_tree(op_tree), .op_leaf(op_leaf), .op_slot(op_slot), .op_data(op_data),
        .win(), .maint_op(), .maint_tree(), .maint_leaf(), .maint_slot(), .maint_data());

    top_update_engine u_update_engine (.clk(clk), .rst_n(rst_n), .test_mode(1'b0),
        .slot_issue(slot_issue), .slot_result(slot_result), .slot_eval(slot_eval), .slot_select(slot_select),
        .cmd_pending(cmd_pending), .cmd_word(cmd_word), .cmd_done(), .cand_valid(cand_valid), .cand_tree(cand_tree),
        .cand_leaf(cand_leaf), .cand_slot(cand_slot), .early_bits(early_bits), .clear_valid(), .clear_tree(),
        .clear_leaf(), .clear_slot(), .split_active(), .split_node(), .split_span(),
        .rb_valid(rb_valid), .rb_hit(rb_hit), .rb_tree(rb_tree), .rb_leaf(rb_leaf), .rb_slot(rb_slot),
        .rb_entry(rb_entry), .rb_uncorrectable(rb_uncorrectable), .rb_header(rb_header), .rb_fs_leaf(rb_fs_leaf),
        .rb_wc_leaf(rb_wc_leaf), .rb_node(rb_node), .op(op), .op_tree(op_tree), .op_leaf(op_leaf), .op_slot(op_slot),
        .op_data(op_data), .inject(inject), .inject_taken(), .count_insert(), .count_delete(), .count_refused(),
        .count_split(), .error_opcode(), .error_configure(), .error_uncorrectable(), .entries_fs(), .entries_wc());
endmodule
