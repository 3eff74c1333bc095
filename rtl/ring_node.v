module ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire [3:0]  node,
    input  wire        in_valid,
    input  wire [15:0] in_data,
    output reg         out_valid,
    output reg  [15:0] out_data,
    input  wire        clk,
    input  wire        xing_rst_n,
    output wire        reg_req,
    output reg         reg_write,
    output reg  [7:0]  reg_addr,
    output reg  [15:0] reg_wdata,
    input  wire [15:0] reg_rdata
);

    localparam OP_READ = 2'd1;
    localparam OP_WRITE = 2'd2;
    localparam OP_RESPONSE = 2'd3;

    wire ring_rst_sync_n;
    wire core_rst_ring_n;
    wire ring_xing_rst_n;

    reg  second_word;
    reg  taking_data;
    reg  accepted;
    wire header_word;
    wire request_for_node;
    wire take_header;
    wire start_access;

    reg  busy;
    reg  request_toggle;
    wire answer_sync;
    reg  answer_seen;
    wire answer_arrived;
    reg  answer_ready;
    reg  sending_data;
    wire send_header;

    wire request_sync;
    reg  request_seen;
    reg  answer_toggle;
    reg  [15:0] answer_data;

    // ring side resets
    reset_sync u_ring_reset (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (ring_rst_sync_n)
    );

    reset_sync u_core_reset (
        .clk         (ring_clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (core_rst_ring_n)
    );

    assign ring_xing_rst_n = ring_rst_sync_n && core_rst_ring_n;

    // packet framing
    assign header_word = in_valid && !second_word;
    assign request_for_node = ((in_data[15:14] == OP_READ) || (in_data[15:14] == OP_WRITE))
                           && (in_data[13:10] == node);
    assign take_header = header_word && request_for_node;
    assign start_access = accepted && ring_xing_rst_n;

    always @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            second_word <= 1'b0;
            taking_data <= 1'b0;
            accepted <= 1'b0;
        end else begin
            second_word <= header_word;
            taking_data <= take_header;
            accepted <= take_header && !busy;
        end
    end

    // held request, stable while busy
    always @(posedge ring_clk) begin
        if (take_header && !busy) begin
            reg_write <= (in_data[15:14] == OP_WRITE);
            reg_addr <= in_data[7:0];
        end
        if (accepted) begin
            reg_wdata <= in_data;
        end
    end

    // access handshake, ring end
    sync_bit u_answer_sync (
        .clk   (ring_clk),
        .rst_n (ring_xing_rst_n),
        .d     (answer_toggle),
        .q     (answer_sync)
    );

    assign answer_arrived = answer_sync ^ answer_seen;
    assign send_header = answer_ready && !in_valid && !second_word;

    always @(posedge ring_clk) begin
        if (!ring_xing_rst_n) begin
            busy <= 1'b0;
            request_toggle <= 1'b0;
            answer_seen <= 1'b0;
            answer_ready <= 1'b0;
            sending_data <= 1'b0;
        end else begin
            answer_seen <= answer_sync;
            if (start_access) begin
                busy <= 1'b1;
                request_toggle <= !request_toggle;
            end
            if (answer_arrived) begin
                answer_ready <= 1'b1;
            end
            if (send_header) begin
                answer_ready <= 1'b0;
            end
            sending_data <= send_header;
            if (sending_data) begin
                busy <= 1'b0;
            end
        end
    end

    // output stage: passing words, or the response in a free slot
    // the raw reset also clears it, so that words stop at the first edge of a ring reset
    always @(posedge ring_clk) begin
        if (!ring_rst_n || !ring_rst_sync_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= (in_valid && !take_header && !taking_data) || send_header || sending_data;
        end
    end

    always @(posedge ring_clk) begin
        if (send_header) begin
            out_data <= {OP_RESPONSE, node, 2'b00, reg_addr};
        end else if (sending_data) begin
            out_data <= answer_data;
        end else begin
            out_data <= in_data;
        end
    end

    // access handshake, clk end
    sync_bit u_request_sync (
        .clk   (clk),
        .rst_n (xing_rst_n),
        .d     (request_toggle),
        .q     (request_sync)
    );

    assign reg_req = request_sync ^ request_seen;

    always @(posedge clk) begin
        if (!xing_rst_n) begin
            request_seen <= 1'b0;
            answer_toggle <= 1'b0;
        end else begin
            request_seen <= request_sync;
            if (reg_req) begin
                answer_toggle <= !answer_toggle;
            end
        end
    end

    always @(posedge clk) begin
        if (reg_req) begin
            answer_data <= reg_rdata;
        end
    end

endmodule
