// ------------------------------------------------------------------
// hiz_ring_node.v  ring packet stage and handshake to the core
// ------------------------------------------------------------------

module hiz_ring_node (
    ring_clk,
    ring_rst_n,
    ring_in_valid,
    ring_in_ready,
    ring_in_op,
    ring_in_slice,
    ring_in_addr,
    ring_in_data,
    ring_out_valid,
    ring_out_ready,
    ring_out_op,
    ring_out_slice,
    ring_out_addr,
    ring_out_data,
    clk,
    rst_n,
    scan_en,
    open,
    cmd_valid,
    cmd_op,
    cmd_addr,
    cmd_data,
    cmd_done,
    cmd_rdata
);

    `include "hiz_params.vh"

    // ==================================================================
    // Ports
    // ==================================================================

    input  wire              ring_clk;
    input  wire              ring_rst_n;

    input  wire              ring_in_valid;
    output wire              ring_in_ready;
    input  wire [OP_W-1:0]   ring_in_op;
    input  wire [3:0]        ring_in_slice;
    input  wire [ADDR_W-1:0] ring_in_addr;
    input  wire [DATA_W-1:0] ring_in_data;

    output wire              ring_out_valid;
    input  wire              ring_out_ready;
    output wire [OP_W-1:0]   ring_out_op;
    output wire [3:0]        ring_out_slice;
    output wire [ADDR_W-1:0] ring_out_addr;
    output wire [DATA_W-1:0] ring_out_data;

    input  wire              clk;
    input  wire              rst_n;
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire              scan_en;
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire              open;

    output wire              cmd_valid;
    output wire [OP_W-1:0]   cmd_op;
    output wire [ADDR_W-1:0] cmd_addr;
    output wire [DATA_W-1:0] cmd_data;
    input  wire              cmd_done;
    input  wire [DATA_W-1:0] cmd_rdata;

    // ==================================================================
    // Registers
    // ==================================================================

    // Ring side handshake state, one flop a state. With none set the node
    // waits for the acknowledge to fall before it takes a packet, as it
    // does after a ring reset.
    reg               ring_ready_q;
    reg               ring_req_q;
    reg               ring_drop_q;
    reg               ring_valid_q;

    reg  [OP_W-1:0]   packet_op_q;
    reg  [3:0]        packet_slice_q;
    reg  [ADDR_W-1:0] packet_addr_q;
    reg  [DATA_W-1:0] packet_data_q;

    // core side handshake state
    reg               core_busy_q;
    reg               core_ack_q;
    reg               core_withdrawn_q;

    reg  [OP_W-1:0]   command_op_q;
    reg  [ADDR_W-1:0] command_addr_q;
    reg  [DATA_W-1:0] command_data_q;
    reg  [DATA_W-1:0] read_data_q;

    // ==================================================================
    // Ring side
    // ==================================================================

    wire ring_ack;
    wire addressed;
    wire applied_op;
    wire handed;
    wire read_op;
    wire ring_wait;
    wire ring_take;
    wire ring_send;
    wire ring_close;

    // acknowledge from the core
    hiz_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (ring_clk),
        .d   (core_ack_q),
        .q   (ring_ack)
    );

    // packet decode
    assign addressed  = ring_in_slice[3] | (ring_in_slice[2:0] == 3'd0);
    assign applied_op = (ring_in_op >= OP_CFG_WR) & (ring_in_op <= OP_CLEAR);
    assign handed     = addressed & applied_op;
    assign read_op    = (packet_op_q == OP_CFG_RD) | (packet_op_q == OP_RES_RD);

    // transfers and handshake steps
    assign ring_wait  = ~(ring_ready_q | ring_req_q | ring_drop_q | ring_valid_q);
    assign ring_take  = ring_ready_q & ring_in_valid;
    assign ring_send  = ring_valid_q & ring_out_ready;
    assign ring_close = ring_drop_q & ~ring_ack;

    // handshake state
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_ready_q <= 1'b0;
            ring_req_q   <= 1'b0;
            ring_drop_q  <= 1'b0;
            ring_valid_q <= 1'b0;
        end else begin
            ring_ready_q <= (ring_wait & ~ring_ack) | (ring_ready_q & ~ring_in_valid) | ring_send;
            ring_req_q   <= (ring_take & handed) | (ring_req_q & ~ring_ack);
            ring_drop_q  <= (ring_req_q | ring_drop_q) & ring_ack;
            ring_valid_q <= (ring_take & ~handed) | ring_close | (ring_valid_q & ~ring_out_ready);
        end
    end

    // The hop count is decremented on entry so that the outputs come
    // straight from flops. Read data is taken once the acknowledge has
    // fallen, because the core holds it until it answers the next request.
    always @(posedge ring_clk) begin
        if (ring_take) begin
            packet_op_q    <= ring_in_op;
            packet_slice_q <= {ring_in_slice[3], ring_in_slice[2:0] - 3'd1};
            packet_addr_q  <= ring_in_addr;
            packet_data_q  <= ring_in_data;
        end else if (ring_close & read_op) begin
            packet_data_q  <= read_data_q;
        end
    end

    assign ring_in_ready  = ring_ready_q;
    assign ring_out_valid = ring_valid_q;
    assign ring_out_op    = packet_op_q;
    assign ring_out_slice = packet_slice_q;
    assign ring_out_addr  = packet_addr_q;
    assign ring_out_data  = packet_data_q;

    // ==================================================================
    // Core side
    // ==================================================================

    wire core_req;
    wire core_copy;
    wire core_answer;

    // request from the ring
    hiz_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk (clk),
        .d   (ring_req_q),
        .q   (core_req)
    );

    // A request that falls while its command is applied was withdrawn by a
    // ring reset. The command still completes but is not acknowledged, so
    // the next request never meets a stale acknowledge.
    // The request is taken only after the zero fill, because at power-up
    // the core can leave reset before the ring reset has cleared the
    // request that its synchronizer samples.
    assign core_copy   = open & ~core_busy_q & ~core_ack_q & core_req;
    assign core_answer = core_busy_q & cmd_done & ~core_withdrawn_q & core_req;

    // handshake state
    always @(posedge clk) begin
        if (!rst_n) begin
            core_busy_q      <= 1'b0;
            core_ack_q       <= 1'b0;
            core_withdrawn_q <= 1'b0;
        end else begin
            core_busy_q      <= core_copy | (core_busy_q & ~cmd_done);
            core_ack_q       <= core_answer | (core_ack_q & ~core_busy_q & core_req);
            core_withdrawn_q <= core_busy_q & ~cmd_done & (core_withdrawn_q | ~core_req);
        end
    end

    // The packet is stable while the request is high, so it is copied
    // without a synchronizer once the request has been seen.
    always @(posedge clk) begin
        if (core_copy) begin
            command_op_q   <= packet_op_q;
            command_addr_q <= packet_addr_q;
            command_data_q <= packet_data_q;
        end
    end

    // read data
    always @(posedge clk) begin
        if (core_answer) begin
            read_data_q <= cmd_rdata;
        end
    end

    assign cmd_valid = core_busy_q;
    assign cmd_op    = command_op_q;
    assign cmd_addr  = command_addr_q;
    assign cmd_data  = command_data_q;

endmodule
