module fakeram7_64x256 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [255:0] rd_out;
    input  wire [5:0] addr_in;
    input  wire we_in;
    input  wire [255:0] wd_in;
    input  wire clk;
    input  wire ce_in;

    reg [255:0] mem [0:63];

    // a write replaces the row, and a read in the same cycle returns the old row
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end
    end

endmodule
