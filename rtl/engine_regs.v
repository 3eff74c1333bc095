module engine_regs (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        test_mode,
    input  wire [3:0]  node,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [15:0] reg_wdata,
    output reg  [15:0] reg_rdata,
    input  wire        lookup,
    input  wire        hit,
    input  wire [3:0]  corrected_count,
    input  wire [3:0]  uncorrectable_count,
    input  wire [5:0]  error_events
);

    localparam [7:0] NODE_INFO = 8'h00;
    localparam [7:0] SCRATCH = 8'h01;
    localparam [7:0] CONTROL = 8'h02;
    localparam [7:0] LOOKUPS_LO = 8'h04;
    localparam [7:0] LOOKUPS_HI = 8'h05;
    localparam [7:0] HITS_LO = 8'h06;
    localparam [7:0] HITS_HI = 8'h07;
    localparam [7:0] ECC_CORRECTED = 8'h08;
    localparam [7:0] ECC_UNCORRECTABLE = 8'h09;
    localparam [7:0] ERROR_FLAGS = 8'h0A;

    reg  [31:0] lookups;
    reg  [31:0] hits;
    reg  [15:0] scratch;
    reg         counters_on;
    reg  [15:0] lookups_high;
    reg  [15:0] hits_high;
    reg  [15:0] corrected;
    reg  [15:0] uncorrectable;
    reg  [5:0]  flags;

    wire        write_access;
    wire        clear;
    wire [16:0] corrected_sum;
    wire [16:0] uncorrectable_sum;
    wire        rare_enable;
    wire        rare_clk;

    assign write_access = reg_req && reg_write;
    assign clear = write_access && (reg_addr == CONTROL) && reg_wdata[1];

    // busy counters
    always @(posedge clk) begin
        if (!core_rst_n || clear) begin
            lookups <= 32'd0;
            hits <= 32'd0;
        end else if (counters_on) begin
            lookups <= lookups + {31'd0, lookup};
            hits <= hits + {31'd0, hit};
        end
    end

    // registers that change rarely, behind one clock gate
    assign corrected_sum = {1'b0, corrected} + {13'd0, corrected_count};
    assign uncorrectable_sum = {1'b0, uncorrectable} + {13'd0, uncorrectable_count};
    assign rare_enable = !core_rst_n || reg_req || (error_events != 6'd0);

    clock_gate u_gate (
        .clk         (clk),
        .enable      (rare_enable),
        .test_enable (test_mode),
        .gated_clk   (rare_clk)
    );

    always @(posedge rare_clk) begin
        if (!core_rst_n) begin
            scratch <= 16'd0;
            counters_on <= 1'b1;
            lookups_high <= 16'd0;
            hits_high <= 16'd0;
            corrected <= 16'd0;
            uncorrectable <= 16'd0;
            flags <= 6'd0;
        end else begin
            if (write_access && (reg_addr == SCRATCH)) begin
                scratch <= reg_wdata;
            end
            if (write_access && (reg_addr == CONTROL)) begin
                counters_on <= reg_wdata[0];
            end
            if (clear) begin
                lookups_high <= 16'd0;
                hits_high <= 16'd0;
                corrected <= 16'd0;
                uncorrectable <= 16'd0;
            end else begin
                if (reg_req && !reg_write && (reg_addr == LOOKUPS_LO)) begin
                    lookups_high <= lookups[31:16];
                end
                if (reg_req && !reg_write && (reg_addr == HITS_LO)) begin
                    hits_high <= hits[31:16];
                end
                if (counters_on) begin
                    corrected <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
                    uncorrectable <= uncorrectable_sum[16] ? 16'hFFFF : uncorrectable_sum[15:0];
                end
            end
            if (write_access && (reg_addr == ERROR_FLAGS)) begin
                flags <= (flags & ~reg_wdata[5:0]) | error_events;
            end else begin
                flags <= flags | error_events;
            end
        end
    end

    // read data, after the write of the same access
    always @* begin
        case (reg_addr)
            NODE_INFO: reg_rdata = {12'hE00, node};
            SCRATCH: reg_rdata = reg_write ? reg_wdata : scratch;
            CONTROL: reg_rdata = {15'd0, reg_write ? reg_wdata[0] : counters_on};
            LOOKUPS_LO: reg_rdata = lookups[15:0];
            LOOKUPS_HI: reg_rdata = lookups_high;
            HITS_LO: reg_rdata = hits[15:0];
            HITS_HI: reg_rdata = hits_high;
            ECC_CORRECTED: reg_rdata = corrected;
            ECC_UNCORRECTABLE: reg_rdata = uncorrectable;
            ERROR_FLAGS: reg_rdata = {10'd0, reg_write ? (flags & ~reg_wdata[5:0]) : flags};
            default: reg_rdata = 16'd0;
        endcase
    end

endmodule
