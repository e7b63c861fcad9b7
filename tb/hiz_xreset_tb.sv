// ------------------------------------------------------------------
// hiz_xreset_tb.sv  control outputs known after reset from X
// ------------------------------------------------------------------

`timescale 1ns/1ps

module hiz_xreset_tb;

    `include "hiz_params.vh"

    // the top with XRESET_TOP defined, else the slice
`ifdef XRESET_TOP
    localparam int QUERY_PORTS  = SLICES * LANES;
    localparam int UPDATE_PORTS = SLICES;
    localparam int CHAIN_COUNT  = TOP_SCAN_CHAINS;

    // Synchronizer and port register take three edges. A zero-delay run
    // has no setup window, so the extra edge of the specification is not
    // given.
    localparam int CORE_EFFECT  = 3;
    localparam int RING_EFFECT  = 3;
`else
    localparam int QUERY_PORTS  = LANES;
    localparam int UPDATE_PORTS = 1;
    localparam int CHAIN_COUNT  = SCAN_CHAINS;

    // a registered output takes its reset value one edge after the fall
    localparam int CORE_EFFECT  = 1;
    localparam int RING_EFFECT  = 1;
`endif

    // minimum reset lengths at the ports
    localparam int  CORE_RESET_CYCLES = 32;
    localparam int  RING_RESET_CYCLES = 6;
    localparam real CLK_NS            = 0.909;
    localparam real RING_NS           = 10.0;
    localparam real WATCHDOG_NS       = 40000.0;

    // test page: surface 0, page 0, block 0, resident after the ring write
    localparam [23:0] STORED_MIN = 24'h100000;
    localparam [23:0] STORED_MAX = 24'h200000;
    localparam [23:0] QUERY_Z    = 24'h800000;

    // ==================================================================
    // Design under test
    // ==================================================================

    logic                          clk            = 1'b0;
    logic                          ring_clk       = 1'b0;
    logic                          rst_n          = 1'b0;
    logic                          ring_rst_n     = 1'b0;

    logic [QUERY_PORTS-1:0]        query_valid    = '0;
    wire  [QUERY_PORTS-1:0]        query_ready;
    logic [2*QUERY_PORTS-1:0]      query_surface  = '0;
    logic [11*QUERY_PORTS-1:0]     query_page     = '0;
    logic [6*QUERY_PORTS-1:0]      query_block    = '0;
    logic [QUERY_PORTS-1:0]        query_func     = '0;
    logic [24*QUERY_PORTS-1:0]     query_z0       = {QUERY_PORTS{QUERY_Z}};
    logic [24*QUERY_PORTS-1:0]     query_dzdx     = '0;
    logic [24*QUERY_PORTS-1:0]     query_dzdy     = '0;
    logic [24*QUERY_PORTS-1:0]     query_zmin     = '0;
    logic [24*QUERY_PORTS-1:0]     query_zmax     = {QUERY_PORTS{24'hffffff}};
    wire  [QUERY_PORTS-1:0]        result_valid;
    wire  [4*QUERY_PORTS-1:0]      result_mask;

    logic [UPDATE_PORTS-1:0]       update_valid   = '0;
    wire  [UPDATE_PORTS-1:0]       update_ready;
    logic [2*UPDATE_PORTS-1:0]     update_surface = '0;
    logic [11*UPDATE_PORTS-1:0]    update_page    = '0;
    logic [6*UPDATE_PORTS-1:0]     update_block   = '0;
    logic [96*UPDATE_PORTS-1:0]    update_min     = {4*UPDATE_PORTS{STORED_MIN}};
    logic [96*UPDATE_PORTS-1:0]    update_max     = {4*UPDATE_PORTS{STORED_MAX}};

    logic                          ring_in_valid  = 1'b0;
    wire                           ring_in_ready;
    logic [2:0]                    ring_in_op     = '0;
    logic [3:0]                    ring_in_slice  = 4'b1000;
    logic [7:0]                    ring_in_addr   = '0;
    logic [31:0]                   ring_in_data   = '0;
    wire                           ring_out_valid;
    logic                          ring_out_ready = 1'b1;
    wire  [2:0]                    ring_out_op;
    wire  [3:0]                    ring_out_slice;
    wire  [7:0]                    ring_out_addr;
    wire  [31:0]                   ring_out_data;

    logic                          scan_en        = 1'b0;
    logic [CHAIN_COUNT-1:0]        scan_in        = '0;
    wire  [CHAIN_COUNT-1:0]        scan_out;

`ifdef XRESET_TOP
    quincy_hiz dut (.*);
`else
    hiz_slice dut (.*);
`endif

    always #(CLK_NS / 2)  clk      = ~clk;
    always #(RING_NS / 2) ring_clk = ~ring_clk;

    // ==================================================================
    // Unknown outputs
    // ==================================================================

    int  core_edges;
    int  ring_edges;
    int  ring_fall;
    int  unknowns;
    int  results;

    task automatic unknown(string what);
        unknowns++;
        if (unknowns <= 10)
            $error("%s unknown after clk edge %0d, ring_clk edge %0d", what, core_edges, ring_edges);
    endtask

    // Outputs are read on the falling edge, after the rising edge that
    // changed them.
    always @(negedge clk) begin
        if (core_edges >= CORE_EFFECT) begin
            if ($isunknown(query_ready))
                unknown($sformatf("query_ready %b", query_ready));
            if ($isunknown(update_ready))
                unknown($sformatf("update_ready %b", update_ready));
            if ($isunknown(result_valid))
                unknown($sformatf("result_valid %b", result_valid));
            for (int lane = 0; lane < QUERY_PORTS; lane++) begin
                if (result_valid[lane] === 1'b1) begin
                    results++;
                    if ($isunknown(result_mask[4*lane +: 4]))
                        unknown($sformatf("result_mask of lane %0d", lane));
                    else if (result_mask[4*lane +: 4] !== 4'hf)
                        fail_run($sformatf("lane %0d returned mask %h, want f", lane, result_mask[4*lane +: 4]));
                end
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_edges - ring_fall >= RING_EFFECT) begin
            if ($isunknown(ring_in_ready))
                unknown("ring_in_ready");
            if ($isunknown(ring_out_valid))
                unknown("ring_out_valid");
            if (ring_out_valid === 1'b1 && $isunknown({ring_out_op, ring_out_slice, ring_out_addr, ring_out_data}))
                unknown($sformatf("ring_out packet %h %h %h %h", ring_out_op, ring_out_slice, ring_out_addr, ring_out_data));
        end
    end

    always @(posedge clk)      core_edges++;
    always @(posedge ring_clk) ring_edges++;

    // ==================================================================
    // Sequence
    // ==================================================================

    int failures;

    task automatic fail_run(string text);
        failures++;
        $error("%s", text);
    endtask

    // one packet to every slice, taken back from the ring's end
    task automatic ring_packet(logic [2:0] op, logic [7:0] addr, logic [31:0] data);
        @(negedge ring_clk);
        while (ring_in_ready !== 1'b1)
            @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_op    = op;
        ring_in_addr  = addr;
        ring_in_data  = data;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        while (ring_out_valid !== 1'b1)
            @(negedge ring_clk);
    endtask

    // Each transfer is presented for one cycle in which its ready is high:
    // at the slice the credit rule accepts it, at the top ready and valid.
    task automatic send_updates();
        for (int port = 0; port < UPDATE_PORTS; port++) begin
            @(negedge clk);
            while (update_ready[port] !== 1'b1)
                @(negedge clk);
            update_valid[port] = 1'b1;
            @(negedge clk);
            update_valid[port] = 1'b0;
        end
    endtask

    task automatic send_queries();
        for (int lane = 0; lane < QUERY_PORTS; lane++) begin
            @(negedge clk);
            while (query_ready[lane] !== 1'b1)
                @(negedge clk);
            query_valid[lane] = 1'b1;
            @(negedge clk);
            query_valid[lane] = 1'b0;
        end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 0);

        // Both resets start low and rise after their minimum lengths. With
        // +stagger the ring reset falls only in the cycle in which the core
        // reset rises, the latest that the power-up rule allows.
        if ($test$plusargs("stagger")) begin
            ring_rst_n = 1'b1;
            ring_fall  = 1 << 30;
            repeat (CORE_RESET_CYCLES) @(posedge clk);
            ring_rst_n = 1'b0;
            ring_fall  = ring_edges;
            #(CLK_NS / 4) rst_n = 1'b1;
            repeat (RING_RESET_CYCLES) @(posedge ring_clk);
            #(RING_NS / 4) ring_rst_n = 1'b1;
        end else begin
            fork
                begin
                    repeat (CORE_RESET_CYCLES) @(posedge clk);
                    #(CLK_NS / 4) rst_n = 1'b1;
                end
                begin
                    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
                    #(RING_NS / 4) ring_rst_n = 1'b1;
                end
            join
        end

        // enable every surface, make page 0 of surface 0 resident
        ring_packet(OP_CFG_WR, 8'd0, 32'hf);
        ring_packet(OP_RES_WR, 8'd0, 32'd1);
        ring_packet(OP_CFG_RD, 8'd0, 32'd0);
        if (ring_out_data !== 32'hf)
            fail_run($sformatf("config read returned %h, want f", ring_out_data));

        // one update a slice, then one query a lane on the same block
        send_updates();
        repeat (20) @(negedge clk);
        send_queries();
        repeat (40) @(negedge clk);

        if (results != QUERY_PORTS)
            fail_run($sformatf("%0d results for %0d queries", results, QUERY_PORTS));
        if (unknowns > 0 || failures > 0) begin
            $display("XRESET FAIL  %0d unknown outputs, %0d other failures", unknowns, failures);
            $fatal(1, "xreset failed");
        end
        $display("XRESET PASS  %0d clk and %0d ring_clk edges, ring reset from ring_clk edge %0d, %0d results",
                 core_edges, ring_edges, ring_fall, results);
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("XRESET FAIL  watchdog at %0t", $time);
        $fatal(1, "xreset watchdog");
    end

endmodule
