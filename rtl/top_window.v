module top_window (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    output reg          swept,
    output wire         slot_issue,
    output wire         slot_result,
    output wire         slot_eval,
    output wire         slot_select,
    output wire         op_stage3,

    input  wire [2:0]   op,
    input  wire         op_tree,
    input  wire [7:0]   op_leaf,
    input  wire [1:0]   op_slot,
    input  wire [127:0] op_data,

    output reg          win,
    output reg  [2:0]   maint_op,
    output reg          maint_tree,
    output reg  [7:0]   maint_leaf,
    output reg  [1:0]   maint_slot,
    output reg  [127:0] maint_data
);

    // the low five bits count the window period once the sweep is over
    reg  [7:0]  count;
    reg         running;
    wire [4:0]  phase = count[4:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 8'd0;
            swept <= 1'b0;
            running <= 1'b0;
            win <= 1'b0;
        end else begin
            count <= count + 8'd1;
            if (count == 8'd255) begin
                swept <= 1'b1;
            end
            win <= slot_issue;
            if (slot_issue) begin
                running <= 1'b1;
            end
        end
    end

    // win in phase 0, op at the engines in phase 1, window in phase 2, read-backs at engines 0 and 1
    // in phase 9, the answer taken in phase 10
    assign slot_issue = swept && (phase == 5'd31);
    assign op_stage3 = running && (phase == 5'd5);
    assign slot_result = running && (phase == 5'd9);
    assign slot_eval = running && (phase == 5'd11);
    assign slot_select = swept && (phase == 5'd20);

    // maintenance bus, registered once at the spine centre
    wire maint_clk;

    clock_gate u_maint_gate (
        .clk         (clk),
        .enable      ((phase == 5'd0) && (op != 3'd0)),
        .test_enable (test_mode),
        .gated_clk   (maint_clk)
    );

    always @(posedge maint_clk) begin
        maint_tree <= op_tree;
        maint_leaf <= op_leaf;
        maint_slot <= op_slot;
        maint_data <= op_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            maint_op <= 3'd0;
        end else begin
            maint_op <= (phase == 5'd0) ? op : 3'd0;
        end
    end

endmodule
