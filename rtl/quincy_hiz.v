// ------------------------------------------------------------------
// quincy_hiz.v  eight culling slices, port registers and ring head
// ------------------------------------------------------------------

module quincy_hiz (
    clk,
    rst_n,
    ring_clk,
    ring_rst_n,
    query_valid,
    query_ready,
    query_surface,
    query_page,
    query_block,
    query_func,
    query_z0,
    query_dzdx,
    query_dzdy,
    query_zmin,
    query_zmax,
    result_valid,
    result_mask,
    update_valid,
    update_ready,
    update_surface,
    update_page,
    update_block,
    update_min,
    update_max,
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
    scan_en,
    scan_in,
    scan_out
);

    `include "hiz_params.vh"

    localparam PORT_LANES = SLICES * LANES;

    // ==================================================================
    // Ports
    // ==================================================================

    input  wire                              clk;
    input  wire                              rst_n;
    input  wire                              ring_clk;
    input  wire                              ring_rst_n;

    input  wire [PORT_LANES-1:0]             query_valid;
    output wire [PORT_LANES-1:0]             query_ready;
    input  wire [SURFACE_W*PORT_LANES-1:0]   query_surface;
    input  wire [PAGE_W*PORT_LANES-1:0]      query_page;
    input  wire [BLOCK_W*PORT_LANES-1:0]     query_block;
    input  wire [PORT_LANES-1:0]             query_func;
    input  wire [DEPTH_W*PORT_LANES-1:0]     query_z0;
    input  wire [DEPTH_W*PORT_LANES-1:0]     query_dzdx;
    input  wire [DEPTH_W*PORT_LANES-1:0]     query_dzdy;
    input  wire [DEPTH_W*PORT_LANES-1:0]     query_zmin;
    input  wire [DEPTH_W*PORT_LANES-1:0]     query_zmax;

    output wire [PORT_LANES-1:0]             result_valid;
    output wire [TILES*PORT_LANES-1:0]       result_mask;

    input  wire [SLICES-1:0]                 update_valid;
    output wire [SLICES-1:0]                 update_ready;
    input  wire [SURFACE_W*SLICES-1:0]       update_surface;
    input  wire [PAGE_W*SLICES-1:0]          update_page;
    input  wire [BLOCK_W*SLICES-1:0]         update_block;
    input  wire [TILES*DEPTH_W*SLICES-1:0]   update_min;
    input  wire [TILES*DEPTH_W*SLICES-1:0]   update_max;

    input  wire                              ring_in_valid;
    output wire                              ring_in_ready;
    input  wire [OP_W-1:0]                   ring_in_op;
    input  wire [3:0]                        ring_in_slice;
    input  wire [ADDR_W-1:0]                 ring_in_addr;
    input  wire [DATA_W-1:0]                 ring_in_data;

    output wire                              ring_out_valid;
    input  wire                              ring_out_ready;
    output wire [OP_W-1:0]                   ring_out_op;
    output wire [3:0]                        ring_out_slice;
    output wire [ADDR_W-1:0]                 ring_out_addr;
    output wire [DATA_W-1:0]                 ring_out_data;

    input  wire                              scan_en;
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [TOP_SCAN_CHAINS-1:0]        scan_in;
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [TOP_SCAN_CHAINS-1:0]        scan_out;

    // ==================================================================
    // Reset distribution
    // ==================================================================

    // Each reset is synchronized once and reaches every slice through
    // registers of equal depth, the last one placed at the slice and kept
    // apart from its equals in synthesis. The top's own registers take the
    // reset one stage earlier, so that its registered outputs to the slices
    // are idle in exactly the cycles in which the slices see their reset
    // low. The ready and valid registers of the top's ports take it from the
    // synchronizer, one stage earlier again, so that no port offers a
    // transfer while the register behind it is in reset.
    wire                              core_sync_n;
    reg                               core_reset_n;
    reg  [SLICES-1:0]                 slice_reset_n;
    wire                              ring_sync_n;
    reg                               ring_reset_n;
    reg  [SLICES-1:0]                 slice_ring_reset_n;

    hiz_sync #(
        .WIDTH (1)
    ) u_core_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_sync_n)
    );

    hiz_sync #(
        .WIDTH (1)
    ) u_ring_reset_sync (
        .clk (ring_clk),
        .d   (ring_rst_n),
        .q   (ring_sync_n)
    );

    always @(posedge clk) begin
        core_reset_n  <= core_sync_n;
        slice_reset_n <= {SLICES{core_reset_n}};
    end

    always @(posedge ring_clk) begin
        ring_reset_n       <= ring_sync_n;
        slice_ring_reset_n <= {SLICES{ring_reset_n}};
    end

    // ==================================================================
    // Query and update port registers
    // ==================================================================

    // Ready is the slice's ready of the cycle before. A transfer accepted
    // here reaches the slice one cycle later, which is within the three
    // cycles that the slice guarantees for each cycle of ready.
    reg  [PORT_LANES-1:0]             query_ready_q;
    reg  [PORT_LANES-1:0]             query_valid_q;
    reg  [SURFACE_W*PORT_LANES-1:0]   query_surface_q;
    reg  [PAGE_W*PORT_LANES-1:0]      query_page_q;
    reg  [BLOCK_W*PORT_LANES-1:0]     query_block_q;
    reg  [PORT_LANES-1:0]             query_func_q;
    reg  [DEPTH_W*PORT_LANES-1:0]     query_z0_q;
    reg  [DEPTH_W*PORT_LANES-1:0]     query_dzdx_q;
    reg  [DEPTH_W*PORT_LANES-1:0]     query_dzdy_q;
    reg  [DEPTH_W*PORT_LANES-1:0]     query_zmin_q;
    reg  [DEPTH_W*PORT_LANES-1:0]     query_zmax_q;

    reg  [SLICES-1:0]                 update_ready_q;
    reg  [SLICES-1:0]                 update_valid_q;
    reg  [SURFACE_W*SLICES-1:0]       update_surface_q;
    reg  [PAGE_W*SLICES-1:0]          update_page_q;
    reg  [BLOCK_W*SLICES-1:0]         update_block_q;
    reg  [TILES*DEPTH_W*SLICES-1:0]   update_min_q;
    reg  [TILES*DEPTH_W*SLICES-1:0]   update_max_q;

    reg  [PORT_LANES-1:0]             result_valid_q;
    reg  [TILES*PORT_LANES-1:0]       result_mask_q;

    wire [PORT_LANES-1:0]             slice_query_ready;
    wire [PORT_LANES-1:0]             slice_result_valid;
    wire [TILES*PORT_LANES-1:0]       slice_result_mask;
    wire [SLICES-1:0]                 slice_update_ready;

    // credit and results at the ports
    always @(posedge clk) begin
        if (!core_sync_n) begin
            query_ready_q  <= {PORT_LANES{1'b0}};
            update_ready_q <= {SLICES{1'b0}};
            result_valid_q <= {PORT_LANES{1'b0}};
        end else begin
            query_ready_q  <= slice_query_ready;
            update_ready_q <= slice_update_ready;
            result_valid_q <= slice_result_valid;
        end
    end

    // transfers to the slices
    always @(posedge clk) begin
        if (!core_reset_n) begin
            query_valid_q  <= {PORT_LANES{1'b0}};
            update_valid_q <= {SLICES{1'b0}};
        end else begin
            query_valid_q  <= query_valid & query_ready_q;
            update_valid_q <= update_valid & update_ready_q;
        end
    end

    // payload, taken every cycle
    always @(posedge clk) begin
        query_surface_q  <= query_surface;
        query_page_q     <= query_page;
        query_block_q    <= query_block;
        query_func_q     <= query_func;
        query_z0_q       <= query_z0;
        query_dzdx_q     <= query_dzdx;
        query_dzdy_q     <= query_dzdy;
        query_zmin_q     <= query_zmin;
        query_zmax_q     <= query_zmax;
        update_surface_q <= update_surface;
        update_page_q    <= update_page;
        update_block_q   <= update_block;
        update_min_q     <= update_min;
        update_max_q     <= update_max;
        result_mask_q    <= slice_result_mask;
    end

    assign query_ready  = query_ready_q;
    assign update_ready = update_ready_q;
    assign result_valid = result_valid_q;
    assign result_mask  = result_mask_q;

    // ==================================================================
    // Ring head and tail
    // ==================================================================

    reg                               head_ready_q;
    reg                               head_valid_q;
    reg  [OP_W-1:0]                   head_op_q;
    reg  [3:0]                        head_slice_q;
    reg  [ADDR_W-1:0]                 head_addr_q;
    reg  [DATA_W-1:0]                 head_data_q;

    reg                               tail_ready_q;
    reg                               tail_valid_q;
    reg  [OP_W-1:0]                   tail_op_q;
    reg  [3:0]                        tail_slice_q;
    reg  [ADDR_W-1:0]                 tail_addr_q;
    reg  [DATA_W-1:0]                 tail_data_q;

    // links between the nodes, link s enters slice s
    wire [SLICES:0]                   link_valid;
    wire [SLICES:0]                   link_ready;
    wire [OP_W*(SLICES+1)-1:0]        link_op;
    wire [4*(SLICES+1)-1:0]           link_slice;
    wire [ADDR_W*(SLICES+1)-1:0]      link_addr;
    wire [DATA_W*(SLICES+1)-1:0]      link_data;

    wire                              head_take;
    wire                              head_hold;
    wire                              tail_take;
    wire                              tail_hold;

    assign head_take = ring_in_valid & head_ready_q;
    assign head_hold = head_valid_q & ~link_ready[0];
    assign tail_take = link_valid[SLICES] & tail_ready_q;
    assign tail_hold = tail_valid_q & ~ring_out_ready;

    // ring port handshake
    always @(posedge ring_clk) begin
        if (!ring_sync_n) begin
            head_ready_q <= 1'b0;
            tail_valid_q <= 1'b0;
        end else begin
            head_ready_q <= ~(head_take | head_hold);
            tail_valid_q <= tail_take | tail_hold;
        end
    end

    // handshake with slices 0 and 7
    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            head_valid_q <= 1'b0;
            tail_ready_q <= 1'b0;
        end else begin
            head_valid_q <= head_take | head_hold;
            tail_ready_q <= ~(tail_take | tail_hold);
        end
    end

    // head and tail packets
    always @(posedge ring_clk) begin
        if (head_take) begin
            head_op_q    <= ring_in_op;
            head_slice_q <= ring_in_slice;
            head_addr_q  <= ring_in_addr;
            head_data_q  <= ring_in_data;
        end
        if (tail_take) begin
            tail_op_q    <= link_op[OP_W*SLICES +: OP_W];
            tail_slice_q <= link_slice[4*SLICES +: 4];
            tail_addr_q  <= link_addr[ADDR_W*SLICES +: ADDR_W];
            tail_data_q  <= link_data[DATA_W*SLICES +: DATA_W];
        end
    end

    assign ring_in_ready         = head_ready_q;
    assign link_valid[0]         = head_valid_q;
    assign link_op[OP_W-1:0]     = head_op_q;
    assign link_slice[3:0]       = head_slice_q;
    assign link_addr[ADDR_W-1:0] = head_addr_q;
    assign link_data[DATA_W-1:0] = head_data_q;

    assign link_ready[SLICES]    = tail_ready_q;
    assign ring_out_valid        = tail_valid_q;
    assign ring_out_op           = tail_op_q;
    assign ring_out_slice        = tail_slice_q;
    assign ring_out_addr         = tail_addr_q;
    assign ring_out_data         = tail_data_q;

    // ==================================================================
    // Slices
    // ==================================================================

    assign scan_out[TOP_OWN_CHAINS-1:0] = {TOP_OWN_CHAINS{1'b0}};

    genvar s;
    generate
        for (s = 0; s < SLICES; s = s + 1) begin : g_slice
            hiz_slice u_slice (
                .clk            (clk),
                .rst_n          (slice_reset_n[s]),
                .ring_clk       (ring_clk),
                .ring_rst_n     (slice_ring_reset_n[s]),
                .query_valid    (query_valid_q[LANES*s +: LANES]),
                .query_ready    (slice_query_ready[LANES*s +: LANES]),
                .query_surface  (query_surface_q[SURFACE_W*LANES*s +: SURFACE_W*LANES]),
                .query_page     (query_page_q[PAGE_W*LANES*s +: PAGE_W*LANES]),
                .query_block    (query_block_q[BLOCK_W*LANES*s +: BLOCK_W*LANES]),
                .query_func     (query_func_q[LANES*s +: LANES]),
                .query_z0       (query_z0_q[DEPTH_W*LANES*s +: DEPTH_W*LANES]),
                .query_dzdx     (query_dzdx_q[DEPTH_W*LANES*s +: DEPTH_W*LANES]),
                .query_dzdy     (query_dzdy_q[DEPTH_W*LANES*s +: DEPTH_W*LANES]),
                .query_zmin     (query_zmin_q[DEPTH_W*LANES*s +: DEPTH_W*LANES]),
                .query_zmax     (query_zmax_q[DEPTH_W*LANES*s +: DEPTH_W*LANES]),
                .result_valid   (slice_result_valid[LANES*s +: LANES]),
                .result_mask    (slice_result_mask[TILES*LANES*s +: TILES*LANES]),
                .update_valid   (update_valid_q[s]),
                .update_ready   (slice_update_ready[s]),
                .update_surface (update_surface_q[SURFACE_W*s +: SURFACE_W]),
                .update_page    (update_page_q[PAGE_W*s +: PAGE_W]),
                .update_block   (update_block_q[BLOCK_W*s +: BLOCK_W]),
                .update_min     (update_min_q[TILES*DEPTH_W*s +: TILES*DEPTH_W]),
                .update_max     (update_max_q[TILES*DEPTH_W*s +: TILES*DEPTH_W]),
                .ring_in_valid  (link_valid[s]),
                .ring_in_ready  (link_ready[s]),
                .ring_in_op     (link_op[OP_W*s +: OP_W]),
                .ring_in_slice  (link_slice[4*s +: 4]),
                .ring_in_addr   (link_addr[ADDR_W*s +: ADDR_W]),
                .ring_in_data   (link_data[DATA_W*s +: DATA_W]),
                .ring_out_valid (link_valid[s+1]),
                .ring_out_ready (link_ready[s+1]),
                .ring_out_op    (link_op[OP_W*(s+1) +: OP_W]),
                .ring_out_slice (link_slice[4*(s+1) +: 4]),
                .ring_out_addr  (link_addr[ADDR_W*(s+1) +: ADDR_W]),
                .ring_out_data  (link_data[DATA_W*(s+1) +: DATA_W]),
                .scan_en        (scan_en),
                .scan_in        (scan_in[TOP_OWN_CHAINS + SCAN_CHAINS*s +: SCAN_CHAINS]),
                .scan_out       (scan_out[TOP_OWN_CHAINS + SCAN_CHAINS*s +: SCAN_CHAINS])
            );
        end
    endgenerate

endmodule
