module engine_node (
    input  wire [103:0] key,
    input  wire [3:0]   fs_node,
    input  wire [36:0]  node_word,
    output wire [29:0]  node,
    output wire [7:0]   fs_leaf,
    output wire         node_ok,
    output wire         corrected,
    output wire         uncorrectable
);

    wire [1:0] extra_cuts;

    secded_dec_node u_decoder (
        .word          (node_word),
        .data          (node),
        .corrected     (corrected),
        .uncorrectable (uncorrectable)
    );

    assign node_ok = !uncorrectable;
    assign extra_cuts = node[29:28];

    // offset bit j is the key bit at cut j, for the node's own number of cuts
    assign fs_leaf[7:4] = fs_node;
    assign fs_leaf[0] = key[node[6:0]];
    assign fs_leaf[1] = key[node[13:7]];
    assign fs_leaf[2] = key[node[20:14]] && extra_cuts[1];
    assign fs_leaf[3] = key[node[27:21]] && (extra_cuts == 2'd3);

endmodule
