// ------------------------------------------------------------------
// hiz_turn_tb.sv  lane turn order at every bank of the slice
// ------------------------------------------------------------------
`timescale 1ns/1ps

module hiz_turn_tb;

    `include "hiz_params.vh"

    // ==================================================================
    // Settings
    // ==================================================================

    // query and update timing at the ports
    localparam int ACCEPT_TO_STAGE   = 2;
    localparam int GRANT_TO_RESULT   = 3;
    localparam int UPDATE_TO_REQUEST = 3;
    localparam int QUERY_WAIT_LIMIT  = 64;
    localparam int PENDING_DEPTH     = 16;
    localparam int HISTORY           = 64;
    localparam int DRAIN_CYCLES      = 10;
    localparam int WATCHDOG_CYCLES   = 20000;

    // reset and start-up
    localparam int CORE_LOW_CYCLES   = 40;
    localparam int RING_LOW_CYCLES   = 8;
    localparam int OPEN_LIMIT        = 400;
    localparam int RING_LIMIT        = 200;
    localparam int RING_START_PS     = 2290;
    localparam int RING_HALF_PS      = 5000;

    // An update that has requested its bank in four cycles without a grant
    // takes it in the next cycle, so it wins over the lanes 7 cycles after
    // its acceptance at the earliest, and within 32 behind five older slots.
    localparam int AGED_FIRST        = 7;
    localparam int AGED_LAST         = 32;

    // least counts for each bank
    localparam int LEAST_JUDGED       = 60;
    localparam int LEAST_AFTER_IDLE   = 24;
    localparam int LEAST_AFTER_UPDATE = 8;
    localparam int LEAST_AGED         = 1;

    localparam logic [LANES-1:0] ALL_LANES = {LANES{1'b1}};

    // ==================================================================
    // Clocks and cycle count
    // ==================================================================

    real  period_ns = 0.909;
    real  low_ns;
    real  high_ns;
    int   revision  = 1;
    logic clk       = 1'b0;
    logic ring_clk  = 1'b0;
    int   cycle     = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("revision=%d", revision));
        low_ns  = $ceil(period_ns * 500.0) / 1000.0;
        high_ns = period_ns - low_ns;
        forever begin
            #(low_ns)  clk = 1'b1;
            #(high_ns) clk = 1'b0;
        end
    end

    // ring clock at 10 ns
    initial begin
        #(RING_START_PS / 1000.0);
        forever #(RING_HALF_PS / 1000.0) ring_clk = ~ring_clk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // ==================================================================
    // Slice
    // ==================================================================

    // driven ports
    logic                rst_n         = 1'b0;
    logic                ring_rst_n    = 1'b0;
    logic [LANES-1:0]    query_valid   = '0;
    logic [LANES*6-1:0]  query_block   = '0;
    logic                update_valid  = 1'b0;
    logic [5:0]          update_block  = '0;
    logic                ring_in_valid = 1'b0;
    logic [2:0]          ring_in_op    = '0;
    logic [7:0]          ring_in_addr  = '0;
    logic [31:0]         ring_in_data  = '0;

    // observed ports
    wire  [LANES-1:0]    query_ready;
    wire  [LANES-1:0]    result_valid;
    wire                 update_ready;
    wire                 ring_in_ready;
    wire                 ring_out_valid;

    // Every request goes to page 0 of surface 0 at full range, and only
    // its block, which selects the bank, changes.
    hiz_slice dut (
        .query_surface  ('0),
        .query_page     ('0),
        .query_func     ('0),
        .query_z0       ('0),
        .query_dzdx     ('0),
        .query_dzdy     ('0),
        .query_zmin     ('0),
        .query_zmax     ({LANES{24'hffffff}}),
        .result_mask    (),
        .update_surface ('0),
        .update_page    ('0),
        .update_min     ('0),
        .update_max     ({4{24'hffffff}}),
        .ring_in_slice  ('0),
        .ring_out_ready (1'b1),
        .ring_out_op    (),
        .ring_out_slice (),
        .ring_out_addr  (),
        .ring_out_data  (),
        .scan_en        (1'b0),
        .scan_in        ('0),
        .scan_out       (),
        .*
    );

    // ==================================================================
    // Failure
    // ==================================================================

    // The run ends only at the end of the time step, so the first failure
    // is kept and the pass line is never printed after it.
    bit failed = 1'b0;

    function automatic void fail(input string text);
        if (!failed)
            $display("BENCH FAIL cycle %0d: %s", cycle, text);
        failed = 1'b1;
        $finish;
    endfunction

    // watchdog
    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        fail("watchdog");
    end

    // ==================================================================
    // Checker state
    // ==================================================================

    // lane queries in flight
    int pending_accept [LANES][PENDING_DEPTH];
    int pending_bank   [LANES][PENDING_DEPTH];
    int pending_first  [LANES];
    int pending_count  [LANES];
    int last_exit      [LANES];

    // implied turn pointers
    bit pointer_known  [BANKS];
    int pointer        [BANKS];
    int last_grant     [BANKS];
    bit aged_before    [BANKS];

    // recent update banks
    int update_bank_at [HISTORY];

    // counts of each bank
    int judged         [BANKS];
    int after_idle     [BANKS];
    int after_update   [BANKS];
    int unjudged       [BANKS];
    int aged           [BANKS];

    // credit history
    logic [LANES-1:0] ready_last     = '0;
    logic [LANES-1:0] ready_before   = '0;
    logic             update_last    = 1'b0;
    logic             update_before  = 1'b0;
    bit               checking       = 1'b0;

    initial begin
        for (int lane = 0; lane < LANES; lane++) begin
            pending_first[lane] = 0;
            pending_count[lane] = 0;
            last_exit[lane]     = -1000;
        end
        for (int bank = 0; bank < BANKS; bank++) begin
            pointer_known[bank] = 1'b0;
            pointer[bank]       = 0;
            last_grant[bank]    = -1000;
            aged_before[bank]   = 1'b0;
            judged[bank]        = 0;
            after_idle[bank]    = 0;
            after_update[bank]  = 0;
            unjudged[bank]      = 0;
            aged[bank]          = 0;
        end
        for (int slot = 0; slot < HISTORY; slot++)
            update_bank_at[slot] = -1;
    end

    // ==================================================================
    // Bank of a request
    // ==================================================================

    function automatic int bank_of(input logic [5:0] block);
        return int'(block[2:0] ^ block[5:3]);
    endfunction

    // first requester in turn
    function automatic int first_in_turn(input logic [LANES-1:0] requesters, input int start);
        for (int step = 0; step < LANES; step++) begin
            if (requesters[(start + step) % LANES])
                return (start + step) % LANES;
        end
        return -1;
    endfunction

    // aged update in window
    function automatic bit aged_update_for(input int bank, input int at);
        for (int back = AGED_FIRST; back <= AGED_LAST; back++) begin
            if (update_bank_at[(at - back) % HISTORY] == bank)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // ==================================================================
    // Judging one cycle's grants
    // ==================================================================

    // A query waits in Q2 from two cycles after its acceptance, or from the
    // cycle after its lane-mate ahead leaves Q2, until its bank grant. Its
    // result follows the grant by three cycles, so the grants of a cycle
    // are judged three cycles later from the result ports alone.
    function automatic void judge(input int at);
        logic [LANES-1:0] in_stage;
        logic [LANES-1:0] requesters;
        logic [LANES-1:0] winners;
        int               stage_bank [LANES];
        int               front;
        int               entry;
        int               winner;
        int               expected;
        int               since;

        for (int lane = 0; lane < LANES; lane++) begin
            in_stage[lane]   = 1'b0;
            stage_bank[lane] = -1;
            if (pending_count[lane] > 0) begin
                front = pending_first[lane];
                entry = pending_accept[lane][front] + ACCEPT_TO_STAGE;
                if (entry <= last_exit[lane])
                    entry = last_exit[lane] + 1;
                if (entry <= at) begin
                    in_stage[lane]   = 1'b1;
                    stage_bank[lane] = pending_bank[lane][front];
                end
                if (at - entry > QUERY_WAIT_LIMIT)
                    fail($sformatf("lane %0d query waits for bank %0d since cycle %0d", lane, stage_bank[lane], entry));
            end
            if (result_valid[lane] && !in_stage[lane])
                fail($sformatf("lane %0d returns a result for no query at a grant in cycle %0d", lane, at));
        end

        for (int bank = 0; bank < BANKS; bank++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                requesters[lane] = in_stage[lane] && stage_bank[lane] == bank;
                winners[lane]    = requesters[lane] && result_valid[lane];
            end

            if (requesters == '0) begin
                aged_before[bank] = 1'b0;
                continue;
            end

            if ($countones(winners) > 1)
                fail($sformatf("bank %0d granted to lanes %b in cycle %0d", bank, winners, at));

            // no lane granted
            if (winners == '0) begin
                if (revision < 2)
                    fail($sformatf("bank %0d granted to no lane of %b in cycle %0d", bank, requesters, at));
                if (aged_before[bank] || !aged_update_for(bank, at))
                    fail($sformatf("bank %0d taken from lanes %b in cycle %0d with no aged update", bank, requesters, at));
                aged[bank]        = aged[bank] + 1;
                aged_before[bank] = 1'b1;
                continue;
            end

            winner = first_in_turn(winners, 0);

            // contention
            if ($countones(requesters) > 1) begin
                if (pointer_known[bank]) begin
                    expected = first_in_turn(requesters, pointer[bank]);
                    if (winner != expected)
                        fail($sformatf("bank %0d granted lane %0d of %b in cycle %0d; lane %0d leads after the grant of cycle %0d",
                                       bank, winner, requesters, at, expected, last_grant[bank]));
                    judged[bank] = judged[bank] + 1;
                    since        = at - last_grant[bank];
                    if (since > 1)
                        after_idle[bank] = after_idle[bank] + 1;

                    // update requests since the last grant
                    for (int back = UPDATE_TO_REQUEST + 1; back < since + UPDATE_TO_REQUEST && back < HISTORY; back++) begin
                        if (update_bank_at[(at - back) % HISTORY] == bank) begin
                            after_update[bank] = after_update[bank] + 1;
                            break;
                        end
                    end
                end else begin
                    unjudged[bank] = unjudged[bank] + 1;
                end
            end

            pointer[bank]       = (winner + 1) % LANES;
            pointer_known[bank] = 1'b1;
            last_grant[bank]    = at;
            aged_before[bank]   = 1'b0;
        end

        // retire granted queries
        for (int lane = 0; lane < LANES; lane++) begin
            if (result_valid[lane]) begin
                pending_first[lane] = (pending_first[lane] + 1) % PENDING_DEPTH;
                pending_count[lane] = pending_count[lane] - 1;
                last_exit[lane]     = at;
            end
        end
    endfunction

    // ==================================================================
    // Port sampling, mid-cycle
    // ==================================================================

    // A sample at the falling edge holds the requests taken at the last
    // rising edge and the outputs of the cycle after it.
    always @(negedge clk) begin
        if (checking) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (query_valid[lane]) begin
                    if (pending_count[lane] == PENDING_DEPTH)
                        fail($sformatf("lane %0d holds too many queries", lane));
                    pending_accept[lane][(pending_first[lane] + pending_count[lane]) % PENDING_DEPTH] = cycle;
                    pending_bank[lane][(pending_first[lane] + pending_count[lane]) % PENDING_DEPTH]   = bank_of(query_block[lane*6 +: 6]);
                    pending_count[lane] = pending_count[lane] + 1;
                end
            end
            update_bank_at[cycle % HISTORY] = update_valid ? bank_of(update_block) : -1;
            judge(cycle + 1 - GRANT_TO_RESULT);
        end
        ready_before  <= ready_last;
        ready_last    <= query_ready;
        update_before <= update_last;
        update_last   <= update_ready;
    end

    // ==================================================================
    // Stimulus
    // ==================================================================

    // Presents queries on the given lanes and, when asked, one update, all
    // to one bank, in this cycle. Inputs change halfway between the falling
    // and the rising edge, so that no sample at either edge races them.
    task automatic next_cycle(input logic [LANES-1:0] lanes, input int bank, input bit update);
        @(negedge clk);
        #(low_ns / 2.0);
        for (int lane = 0; lane < LANES; lane++) begin
            if (lanes[lane] && !(query_ready[lane] || ready_last[lane] || ready_before[lane]))
                fail($sformatf("lane %0d has no credit", lane));
            query_block[lane*6 +: 6] = {3'(lane), 3'(lane ^ bank)};
        end
        if (update && !(update_ready || update_last || update_before))
            fail("the update port has no credit");
        query_valid  = lanes;
        update_valid = update;
        update_block = {3'd7, 3'(bank ^ 7)};
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) next_cycle('0, 0, 1'b0);
    endtask

    // one ring packet, applied
    task automatic ring_command(input logic [2:0] op, input logic [7:0] address, input logic [31:0] data);
        int waited;
        bit taken;

        @(negedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_op    <= op;
        ring_in_addr  <= address;
        ring_in_data  <= data;

        waited = 0;
        do begin
            taken = ring_in_ready === 1'b1;
            @(negedge ring_clk);
            waited++;
            if (waited > RING_LIMIT)
                fail($sformatf("ring packet of op %0d not taken", op));
        end while (!taken);
        ring_in_valid <= 1'b0;

        waited = 0;
        while (ring_out_valid !== 1'b1) begin
            @(negedge ring_clk);
            waited++;
            if (waited > RING_LIMIT)
                fail($sformatf("ring packet of op %0d not returned", op));
        end
        @(negedge ring_clk);
    endtask

    // ==================================================================
    // Sequences on one bank
    // ==================================================================

    // A lone grant sets the pointer, and every lane requests the bank after
    // a gap of 0 to 3 cycles. An update accepted with the lone query writes
    // in the first cycle of a gap, so each gap has as many cycles without a
    // lane grant as it is long, odd and even counts alike.
    task automatic turns_after_gaps(input int bank);
        next_cycle(ALL_LANES, bank, 1'b0);
        idle(DRAIN_CYCLES);

        for (int lane = 0; lane < LANES; lane++) begin
            for (int gap = 0; gap < 4; gap++) begin
                for (int with_update = 0; with_update < 2; with_update++) begin
                    next_cycle(LANES'(1) << lane, bank, with_update[0]);
                    idle(gap);
                    next_cycle(ALL_LANES, bank, 1'b0);
                    idle(DRAIN_CYCLES);
                end
            end
        end
    endtask

    // pairs of lanes
    task automatic turns_of_pairs(input int bank);
        for (int left = 0; left < LANES; left++) begin
            for (int lead = 0; lead < LANES; lead++) begin
                for (int gap = 0; gap < 2; gap++) begin
                    next_cycle(LANES'(1) << lead, bank, 1'b0);
                    idle(gap);
                    next_cycle(ALL_LANES & ~(LANES'(1) << left), bank, 1'b0);
                    idle(DRAIN_CYCLES);
                end
            end
        end
    endtask

    // Every lane holds the bank for three queries while an update to it
    // waits. The second revision grants the update after four cycles of
    // waiting, between the lanes' grants, and the pointer holds over it.
    task automatic turns_around_update(input int bank);
        next_cycle(ALL_LANES, bank, 1'b1);
        next_cycle(ALL_LANES, bank, 1'b0);
        next_cycle(ALL_LANES, bank, 1'b0);
        idle(3 * DRAIN_CYCLES);
    endtask

    // ==================================================================
    // Run
    // ==================================================================

    task automatic open_ports();
        int waited;

        fork
            repeat (CORE_LOW_CYCLES) @(posedge clk);
            repeat (RING_LOW_CYCLES) @(posedge ring_clk);
        join
        @(negedge ring_clk);
        ring_rst_n <= 1'b1;
        @(negedge clk);
        rst_n <= 1'b1;

        waited = 0;
        do begin
            @(negedge clk);
            waited++;
            if (waited > OPEN_LIMIT)
                fail("ports still closed after the residency fill");
        end while (query_ready !== ALL_LANES || update_ready !== 1'b1);
        checking = 1'b1;
    endtask

    task automatic report_counts();
        int total_judged;
        int total_idle;
        int total_update;
        int total_unjudged;
        int total_aged;
        bit short;

        total_judged   = 0;
        total_idle     = 0;
        total_update   = 0;
        total_unjudged = 0;
        total_aged     = 0;
        short          = 1'b0;

        $display("bank  judged  after idle  after update  not judged  aged update");
        for (int bank = 0; bank < BANKS; bank++) begin
            $display("%4d  %6d  %10d  %12d  %10d  %11d", bank, judged[bank], after_idle[bank], after_update[bank], unjudged[bank], aged[bank]);
            total_judged   += judged[bank];
            total_idle     += after_idle[bank];
            total_update   += after_update[bank];
            total_unjudged += unjudged[bank];
            total_aged     += aged[bank];
            if (judged[bank] < LEAST_JUDGED || after_idle[bank] < LEAST_AFTER_IDLE || after_update[bank] < LEAST_AFTER_UPDATE)
                short = 1'b1;
            if (revision >= 2 && aged[bank] < LEAST_AGED)
                short = 1'b1;
        end
        $display("contentions judged %0d, after a cycle without a lane grant %0d, after an update %0d, not judged after reset %0d, aged updates %0d",
                 total_judged, total_idle, total_update, total_unjudged, total_aged);

        if (short)
            fail($sformatf("each bank must judge %0d contentions, %0d after idle cycles and %0d after an update%s",
                           LEAST_JUDGED, LEAST_AFTER_IDLE, LEAST_AFTER_UPDATE,
                           revision >= 2 ? $sformatf(", and see %0d aged update", LEAST_AGED) : ""));
    endtask

    initial begin
        open_ports();

        // resident pages, enabled surface
        ring_command(OP_RES_WR, 8'd0, 32'hffffffff);
        ring_command(OP_CFG_WR, 8'd0, 32'h1);

        // allocate page 0
        next_cycle('0, 0, 1'b1);
        idle(2 * DRAIN_CYCLES);

        for (int bank = 0; bank < BANKS; bank++) begin
            turns_after_gaps(bank);
            turns_of_pairs(bank);
            turns_around_update(bank);
        end

        idle(2 * DRAIN_CYCLES);
        for (int lane = 0; lane < LANES; lane++) begin
            if (pending_count[lane] != 0)
                fail($sformatf("lane %0d lost %0d results", lane, pending_count[lane]));
        end

        report_counts();
        if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
