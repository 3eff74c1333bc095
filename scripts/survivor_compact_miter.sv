module compact_miter (
    input wire [103:0] key,
    input wire [6:0]   pos0, pos1, pos2, pos3, pos4, pos5
);

    wire [97:0] compact_a, compact_b;

    key_compact        u_original (.key(key), .pos0(pos0), .pos1(pos1), .pos2(pos2), .pos3(pos3), .pos4(pos4), .pos5(pos5), .compact(compact_a));
    key_compact_mutant u_mutant   (.key(key), .pos0(pos0), .pos1(pos1), .pos2(pos2), .pos3(pos3), .pos4(pos4), .pos5(pos5), .compact(compact_b));

    always @* begin
`ifdef NODE_CUTS
        // cuts 0 and 1 of a node that decodes: 72 and 73
        assume (pos4 == 7'd72);
        assume (pos5 == 7'd73);
`endif
`ifdef ROOT_RULES
        // root cuts: key positions, all different, none on a node's cut
        assume (pos0 <= 7'd103 && pos1 <= 7'd103 && pos2 <= 7'd103 && pos3 <= 7'd103);
        assume (pos0 != pos1 && pos0 != pos2 && pos0 != pos3 && pos1 != pos2 && pos1 != pos3 && pos2 != pos3);
        assume (pos0 != pos4 && pos0 != pos5 && pos1 != pos4 && pos1 != pos5);
        assume (pos2 != pos4 && pos2 != pos5 && pos3 != pos4 && pos3 != pos5);
`endif
        assert (compact_a == compact_b);
    end

endmodule
