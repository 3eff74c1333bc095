module engine_root (
    input  wire [103:0] key,
    input  wire [117:0] config_word,
    output wire [3:0]   fs_node,
    output wire [5:0]   wc_leaf,
    output wire [19:0]  wc_cuts
);

    wire [1:0]  wc_node;
    wire [19:0] node_cuts [0:3];
    wire [23:0] port_bits;

    // fully specified root: cut j gives bit j of the node row
    assign fs_node[0] = key[config_word[6:0]];
    assign fs_node[1] = key[config_word[13:7]];
    assign fs_node[2] = key[config_word[20:14]];
    assign fs_node[3] = key[config_word[27:21]];

    // wildcarded root and the selected node's four cuts, all within destination port and protocol
    assign port_bits = key[23:0];

    assign wc_node[0] = port_bits[config_word[32:28]];
    assign wc_node[1] = port_bits[config_word[37:33]];

    assign node_cuts[0] = config_word[57:38];
    assign node_cuts[1] = config_word[77:58];
    assign node_cuts[2] = config_word[97:78];
    assign node_cuts[3] = config_word[117:98];

    assign wc_cuts = node_cuts[wc_node];

    assign wc_leaf[5:4] = wc_node;
    assign wc_leaf[0] = port_bits[wc_cuts[4:0]];
    assign wc_leaf[1] = port_bits[wc_cuts[9:5]];
    assign wc_leaf[2] = port_bits[wc_cuts[14:10]];
    assign wc_leaf[3] = port_bits[wc_cuts[19:15]];

endmodule
