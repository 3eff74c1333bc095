module top_regs (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [15:0] reg_wdata,
    output reg  [15:0] reg_rdata,

    input  wire        count_insert,
    input  wire        count_delete,
    input  wire        count_refused,
    input  wire        count_refused_delete,
    input  wire        count_split,
    input  wire [7:0]  granted,
    input  wire [7:0]  refused,
    input  wire [7:0]  withdrawn,
    input  wire        error_opcode,
    input  wire        error_configure,
    input  wire        error_uncorrectable,
    input  wire        error_refused,
    input  wire        error_copy,
    input  wire [10:0] entries_fs,
    input  wire [10:0] entries_wc,

    output reg  [15:0] inject,
    input  wire        inject_taken
);

    localparam [7:0] A_NODE_INFO = 8'h00;
    localparam [7:0] A_SCRATCH = 8'h01;
    localparam [7:0] A_CONTROL = 8'h02;
    localparam [7:0] A_ECC_INJECT = 8'h03;
    localparam [7:0] A_INSERTS = 8'h04;
    localparam [7:0] A_DELETES = 8'h05;
    localparam [7:0] A_REFUSED_INSERTS = 8'h06;
    localparam [7:0] A_REFUSED_CONSUMES = 8'h07;
    localparam [7:0] A_GRANTED_CONSUMES = 8'h08;
    localparam [7:0] A_ENTRIES_FS = 8'h09;
    localparam [7:0] A_ENTRIES_WC = 8'h0A;
    localparam [7:0] A_ERROR_FLAGS = 8'h0B;
    localparam [7:0] A_SPLITS = 8'h0C;
    localparam [7:0] A_REFUSED_DELETES = 8'h0D;

    wire write = reg_req && reg_write;

    reg  [15:0] scratch;
    reg         enabled;
    reg  [5:0]  errors;
    reg  [15:0] inserts;
    reg  [15:0] deletes;
    reg  [15:0] refused_inserts;
    reg  [15:0] refused_consumes;
    reg  [15:0] granted_consumes;
    reg  [15:0] splits;
    reg  [15:0] refused_deletes;
    reg  [3:0]  granted_sum;
    reg  [3:0]  refused_sum;

    wire clear = write && (reg_addr == A_CONTROL) && reg_wdata[1];

    function [15:0] bump;
        input [15:0] value;
        input [3:0]  amount;
        reg   [16:0] sum;
        begin
            sum = {1'b0, value} + {13'd0, amount};
            bump = sum[16] ? 16'hffff : sum[15:0];
        end
    endfunction

    function [3:0] ones;
        input [7:0] vector;
        integer     index;
        begin
            ones = 4'd0;
            for (index = 0; index < 8; index = index + 1) begin
                ones = ones + {3'd0, vector[index]};
            end
        end
    endfunction

    // consume counts arrive up to eight a cycle
    // The withdraw bits are registered beside the engines, a cycle after the grants, and
    // cross the die to this block in the next cycle. The grants wait two cycles for them.
    reg  [7:0]  granted_q;
    reg  [7:0]  granted_qq;
    reg  [7:0]  refused_q;
    reg  [7:0]  refused_qq;
    reg  [7:0]  withdrawn_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            granted_q <= 8'd0;
            granted_qq <= 8'd0;
            refused_q <= 8'd0;
            refused_qq <= 8'd0;
            withdrawn_q <= 8'd0;
            granted_sum <= 4'd0;
            refused_sum <= 4'd0;
        end else begin
            granted_q <= granted;
            granted_qq <= granted_q;
            refused_q <= refused;
            refused_qq <= refused_q;
            withdrawn_q <= withdrawn;
            granted_sum <= ones(granted_qq & ~withdrawn_q);
            refused_sum <= ones(refused_qq | withdrawn_q);
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            inserts <= 16'd0;
            deletes <= 16'd0;
            refused_inserts <= 16'd0;
            refused_consumes <= 16'd0;
            granted_consumes <= 16'd0;
            splits <= 16'd0;
            refused_deletes <= 16'd0;
        end else if (enabled) begin
            inserts <= bump(inserts, {3'd0, count_insert});
            deletes <= bump(deletes, {3'd0, count_delete});
            refused_inserts <= bump(refused_inserts, {3'd0, count_refused});
            refused_consumes <= bump(refused_consumes, refused_sum);
            granted_consumes <= bump(granted_consumes, granted_sum);
            splits <= bump(splits, {3'd0, count_split});
            refused_deletes <= bump(refused_deletes, {3'd0, count_refused_delete});
        end
    end

    // a ring write of the same cycle wins over the update engine taking the injection
    always @(posedge clk) begin
        if (!rst_n) begin
            scratch <= 16'd0;
            enabled <= 1'b1;
            inject <= 16'd0;
            errors <= 6'd0;
        end else begin
            if (write && (reg_addr == A_SCRATCH)) begin
                scratch <= reg_wdata;
            end
            if (write && (reg_addr == A_CONTROL)) begin
                enabled <= reg_wdata[0];
            end
            if (write && (reg_addr == A_ECC_INJECT)) begin
                inject <= reg_wdata;
            end else if (inject_taken) begin
                inject <= 16'd0;
            end
            errors <= (errors & ~((write && (reg_addr == A_ERROR_FLAGS)) ? reg_wdata[5:0] : 6'd0))
                    | {error_copy, error_refused, withdrawn_q != 8'd0, error_uncorrectable, error_configure, error_opcode};
        end
    end

    // read data is the value after this cycle's write
    always @* begin
        case (reg_addr)
            A_NODE_INFO: reg_rdata = 16'hA000;
            A_SCRATCH: reg_rdata = reg_write ? reg_wdata : scratch;
            A_CONTROL: reg_rdata = {15'd0, reg_write ? reg_wdata[0] : enabled};
            A_ECC_INJECT: reg_rdata = reg_write ? reg_wdata : inject;
            A_INSERTS: reg_rdata = inserts;
            A_DELETES: reg_rdata = deletes;
            A_REFUSED_INSERTS: reg_rdata = refused_inserts;
            A_REFUSED_CONSUMES: reg_rdata = refused_consumes;
            A_GRANTED_CONSUMES: reg_rdata = granted_consumes;
            A_ENTRIES_FS: reg_rdata = {5'd0, entries_fs};
            A_ENTRIES_WC: reg_rdata = {5'd0, entries_wc};
            A_ERROR_FLAGS: reg_rdata = {10'd0, reg_write ? (errors & ~reg_wdata[5:0]) : errors};
            A_SPLITS: reg_rdata = splits;
            A_REFUSED_DELETES: reg_rdata = refused_deletes;
            default: reg_rdata = 16'd0;
        endcase
    end

endmodule
