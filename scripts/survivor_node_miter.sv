module node_miter (
    input wire [103:0] key,
    input wire [3:0]   fs_node,
    input wire [29:0]  data,
    input wire [36:0]  flips
);

    wire [6:0]  check;
    wire [36:0] word;
    wire [29:0] node_a, node_b;
    wire [7:0]  leaf_a, leaf_b;
    wire        ok_a, ok_b, corr_a, corr_b, unc_a, unc_b;
    integer     count;
    integer     bit_index;

    secded_enc_node u_code (.data(data), .check(check));
    assign word = {check, data} ^ flips;

    engine_node        u_original (.key(key), .fs_node(fs_node), .node_word(word), .node(node_a), .fs_leaf(leaf_a),
                                   .node_ok(ok_a), .corrected(corr_a), .uncorrectable(unc_a));
    engine_node_mutant u_mutant   (.key(key), .fs_node(fs_node), .node_word(word), .node(node_b), .fs_leaf(leaf_b),
                                   .node_ok(ok_b), .corrected(corr_b), .uncorrectable(unc_b));

    always @* begin
        count = 0;
        for (bit_index = 0; bit_index < 37; bit_index = bit_index + 1) count = count + flips[bit_index];
`ifdef NODE_FORMAT
        // node row as the update engine writes it: cuts 0 and 1 at 72 and 73, later cuts on key bits
        assume (data[6:0] == 7'd72);
        assume (data[13:7] == 7'd73);
        assume (data[20:14] <= 7'd103);
        assume (data[27:21] <= 7'd103);
        assume (data[29:28] != 2'd0);
`endif
`ifdef ONE_FLIP
        assume (count <= 1);
        assert (leaf_a == leaf_b);
`elsif TWO_FLIPS
        assume (count == 2);
        assert (unc_a && !ok_a);
`ifdef SHOW_CHANGE
        cover (leaf_a != leaf_b);
`endif
`else
        assert (leaf_a == leaf_b);
`endif
        assert (node_a == node_b && ok_a == ok_b && corr_a == corr_b && unc_a == unc_b);
    end

endmodule
