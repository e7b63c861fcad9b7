// ------------------------------------------------------------------
// quincy_hiz_tb.sv  self-checking testbench of the culling unit
// ------------------------------------------------------------------
`timescale 1ns/1ps

module quincy_hiz_tb;

    import hiz_ref_pkg::*;

    `include "hiz_params.vh"

    // ==================================================================
    // Bench settings
    // ==================================================================

    localparam int PL = SLICES * LANES;

    // Minimum reset lengths, from the specification. At power-up each reset
    // is also held until the other has been low for its own count.
    localparam int CORE_RESET_CYCLES = 32;
    localparam int RING_RESET_CYCLES = 6;
    localparam int POWER_UP_RING_LOW = 5;
    localparam int POWER_UP_CORE_LOW = 8;

    // Cycles from a reset input falling to the ports refusing transfers:
    // the synchronizer and the ready register. A reset that falls in cycle P
    // holds the port outputs low from cycle P+3.
    localparam int CORE_RESET_ENTRY  = 3;
    localparam int RING_RESET_ENTRY  = 3;

    localparam int FILL_CYCLES       = 256;
    localparam int QUERY_WATCHDOG    = 2000;
    localparam int RING_WATCHDOG     = 8000;
    localparam int MAX_ERRORS        = 20;
    localparam int RING_PHASE_PS     = 3137;
    localparam real WATCHDOG_NS      = 150_000.0;

    // ==================================================================
    // Clocks
    // ==================================================================

    real period_ns;
    real clk_high_ns;
    real clk_low_ns;

    logic clk      = 1'b0;
    logic ring_clk = 1'b0;

    int cyc              = 0;
    int ring_posedge_cyc = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.909;
        clk_high_ns = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
        clk_low_ns  = period_ns - clk_high_ns;
        forever begin
            #(clk_low_ns) clk = 1'b1;
            #(clk_high_ns) clk = 1'b0;
        end
    end

    // ring clock at 10 ns, started at a phase that is no multiple of the core period
    initial begin
        #(RING_PHASE_PS / 1000.0);
        forever begin
            #5.0 ring_clk = 1'b1;
            #5.0 ring_clk = 1'b0;
        end
    end

    always @(posedge clk)
        cyc = cyc + 1;

    always @(posedge ring_clk)
        ring_posedge_cyc = cyc;

    // edges that have seen each reset low, counted from its fall
    int core_low_edges = 0;
    int ring_low_edges = 0;

    always @(posedge clk)
        core_low_edges = (rst_n !== 1'b1) ? core_low_edges + 1 : 0;

    always @(posedge ring_clk)
        ring_low_edges = (ring_rst_n !== 1'b1) ? ring_low_edges + 1 : 0;

    // ==================================================================
    // Design under test
    // ==================================================================

    logic                       rst_n      = 1'b0;
    logic                       ring_rst_n = 1'b0;
    logic                       scan_en    = 1'b0;
    logic [TOP_SCAN_CHAINS-1:0] scan_in    = '0;
    wire  [TOP_SCAN_CHAINS-1:0] scan_out;

    logic [PL-1:0]       query_valid   = '0;
    wire  [PL-1:0]       query_ready;
    logic [2*PL-1:0]     query_surface = '0;
    logic [11*PL-1:0]    query_page    = '0;
    logic [6*PL-1:0]     query_block   = '0;
    logic [PL-1:0]       query_func    = '0;
    logic [24*PL-1:0]    query_z0      = '0;
    logic [24*PL-1:0]    query_dzdx    = '0;
    logic [24*PL-1:0]    query_dzdy    = '0;
    logic [24*PL-1:0]    query_zmin    = '0;
    logic [24*PL-1:0]    query_zmax    = '0;
    wire  [PL-1:0]       result_valid;
    wire  [4*PL-1:0]     result_mask;

    logic [SLICES-1:0]     update_valid   = '0;
    wire  [SLICES-1:0]     update_ready;
    logic [2*SLICES-1:0]   update_surface = '0;
    logic [11*SLICES-1:0]  update_page    = '0;
    logic [6*SLICES-1:0]   update_block   = '0;
    logic [96*SLICES-1:0]  update_min     = '0;
    logic [96*SLICES-1:0]  update_max     = '0;

    logic        ring_in_valid  = 1'b0;
    wire         ring_in_ready;
    logic [2:0]  ring_in_op     = '0;
    logic [3:0]  ring_in_slice  = '0;
    logic [7:0]  ring_in_addr   = '0;
    logic [31:0] ring_in_data   = '0;
    wire         ring_out_valid;
    logic        ring_out_ready = 1'b0;
    wire  [2:0]  ring_out_op;
    wire  [3:0]  ring_out_slice;
    wire  [7:0]  ring_out_addr;
    wire  [31:0] ring_out_data;

    quincy_hiz dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .query_valid    (query_valid),
        .query_ready    (query_ready),
        .query_surface  (query_surface),
        .query_page     (query_page),
        .query_block    (query_block),
        .query_func     (query_func),
        .query_z0       (query_z0),
        .query_dzdx     (query_dzdx),
        .query_dzdy     (query_dzdy),
        .query_zmin     (query_zmin),
        .query_zmax     (query_zmax),
        .result_valid   (result_valid),
        .result_mask    (result_mask),
        .update_valid   (update_valid),
        .update_ready   (update_ready),
        .update_surface (update_surface),
        .update_page    (update_page),
        .update_block   (update_block),
        .update_min     (update_min),
        .update_max     (update_max),
        .ring_in_valid  (ring_in_valid),
        .ring_in_ready  (ring_in_ready),
        .ring_in_op     (ring_in_op),
        .ring_in_slice  (ring_in_slice),
        .ring_in_addr   (ring_in_addr),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_ready (ring_out_ready),
        .ring_out_op    (ring_out_op),
        .ring_out_slice (ring_out_slice),
        .ring_out_addr  (ring_out_addr),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ==================================================================
    // Bench state
    // ==================================================================

    typedef struct {
        int     at;
        bit     exact;
        query_t q;
    } query_item_t;

    typedef struct {
        int      at;
        bit      exact;
        bit      directed;
        bit      forced;
        update_t u;
    } update_item_t;

    typedef struct {
        ring_t r;
        bit    resend;
    } ring_item_t;

    typedef struct {
        int      slice;
        ring_rec rec;
    } slice_ring_t;

    // a packet between ring_in and ring_out
    class ring_flight;
        ring_t       sent;
        ring_t       expected;
        int          accepted;
        bit          free_data;
        bit          interrupted;
        bit          is_resend;
        slice_ring_t windows[$];
    endclass

    hiz_slice_check chk  [SLICES];
    hiz_stimulus    stim [SLICES];

    string test_name;
    string reset_kind;
    int    seed;
    int    errors   = 0;
    bit    finished = 1'b0;
    bit    abort    = 1'b0;
    bit    trace    = 1'b0;
    bit    ready_to_run = 1'b0;

    // A fixed-size array of queues has its entries mixed up in Verilator 5.046,
    // so the lane and port queues are dynamic arrays sized at the start.
    query_item_t  query_items  [][$];
    update_item_t update_items [][$];
    ring_item_t   ring_items[$];

    // traffic
    bit query_traffic  = 1'b0;
    bit update_traffic = 1'b0;
    int query_rate     = 0;
    int update_rate    = 0;
    int shifted        = 0;
    int query_refused  = 0;
    int update_refused = 0;
    int probe_valid    = 0;
    int query_style    = 0;
    int lane_results [SLICES*LANES];

    // core reset, asynchronous at the top
    int core_reset_at    = 0;
    int core_reset_start = 1;
    int core_reset_end   = 0;
    int fill_end         = 32'h7FFF_FFFF;
    int core_resets      = 0;
    bit core_in_reset    = 1'b1;
    int first_access     = 0;

    // sustained window
    int window_start   = 32'h7FFF_FFFF;
    int window_end     = 32'h7FFF_FFFF;
    int window_results = 0;

    // ring port
    bit          s_in_ready        = 1'b0;
    bit          s_out_valid       = 1'b0;
    ring_t       s_out;
    bit          out_seen          = 1'b0;
    ring_t       out_first;
    int          out_last          = 0;
    ring_flight  flight[$];
    int          ring_depth        = 1;
    int          commands [SLICES];
    int          dips     [SLICES];
    bit          dip_count         = 1'b0;
    bit          ready_before [SLICES];
    int          ready_fall   [SLICES];
    slice_ring_t uncertain[$];
    int          ring_accept_cyc   = 0;
    int          ring_done         = 0;
    int          ring_out_percent  = 100;
    int          ring_reset_at     = 0;
    bit          ring_in_reset     = 1'b1;
    bit          ring_in_probe     = 1'b0;
    int          ring_reset_edges  = -1;
    int          ring_resets       = 0;
    int          ring_lost         = 0;
    int          ring_last_transit = 0;

    function void fail(string text);
        errors++;
        $display("BENCH FAIL %0t cycle %0d: %s", $realtime, cyc + 1, text);
    endfunction

    function int total_errors();
        int count;
        count = errors;
        foreach (chk[k])
            count += chk[k].errors;
        return count;
    endfunction

    function bit ring_applies(ring_t r, int slice);
        return r.slice[3] || r.slice[2:0] == 3'(slice);
    endfunction

    // Packets stream up to ring_depth at a time. A slice's checker follows
    // at most three commands that change its state at once.
    function bit ring_may_launch(ring_t r);
        if (flight.size() >= ring_depth)
            return 1'b0;
        if (!ring_changes_state(r))
            return 1'b1;
        for (int k = 0; k < SLICES; k++)
            if (ring_applies(r, k)) begin
                int open_windows;
                open_windows = 0;
                foreach (flight[i])
                    foreach (flight[i].windows[j])
                        if (flight[i].windows[j].slice == k)
                            open_windows++;
                if (open_windows >= 3)
                    return 1'b0;
            end
        return 1'b1;
    endfunction

    function bit update_allowed(int slice, update_t u);
        bit allocates;
        allocates = stim[slice].front.lookup(u.surface, u.page) < 0 && stim[slice].front.resident(u.surface, u.page);
        foreach (chk[slice].rings[i])
            if (!chk[slice].rings[i].closed && ring_touches_tags(chk[slice].rings[i].r))
                if (allocates || ring_covers_page(chk[slice].rings[i].r, u.surface, u.page))
                    return 1'b0;
        if (ring_in_valid && ring_items.size() > 0 && ring_applies(ring_items[0].r, slice) && ring_touches_tags(ring_items[0].r))
            if (allocates || ring_covers_page(ring_items[0].r, u.surface, u.page))
                return 1'b0;
        return 1'b1;
    endfunction

    // ==================================================================
    // Resets, asynchronous to both clocks
    // ==================================================================

    initial begin
        forever begin
            @(negedge clk);
            if (core_reset_at > 0 && cyc + 1 >= core_reset_at) begin
                core_reset_at = 0;
                #($urandom_range(400, 10) / 1000.0);
                rst_n = 1'b0;
                #(CORE_RESET_CYCLES * period_ns);
                rst_n = 1'b1;
            end
        end
    end

    initial begin
        forever begin
            @(negedge ring_clk);
            if (ring_reset_at > 0 && cyc + 1 >= ring_reset_at) begin
                ring_reset_at = 0;
                #($urandom_range(4900, 10) / 1000.0);
                ring_rst_n = 1'b0;
                #(RING_RESET_CYCLES * 10.0);
                ring_rst_n = 1'b1;
            end
        end
    end

    // ==================================================================
    // Core side, once a cycle at the falling edge
    // ==================================================================

    // the payload of an idle port is free, so it is driven at random
    function void scramble_query(int n);
        query_surface[2*n +: 2] = 2'($urandom);
        query_page[11*n +: 11]  = 11'($urandom);
        query_block[6*n +: 6]   = 6'($urandom);
        query_func[n]           = 1'($urandom);
        query_z0[24*n +: 24]    = 24'($urandom);
        query_dzdx[24*n +: 24]  = 24'($urandom);
        query_dzdy[24*n +: 24]  = 24'($urandom);
        query_zmin[24*n +: 24]  = 24'($urandom);
        query_zmax[24*n +: 24]  = 24'($urandom);
    endfunction

    function void scramble_update(int k);
        update_surface[2*k +: 2] = 2'($urandom);
        update_page[11*k +: 11]  = 11'($urandom);
        update_block[6*k +: 6]   = 6'($urandom);
        update_min[96*k +: 96]   = {$urandom, $urandom, $urandom};
        update_max[96*k +: 96]   = {$urandom, $urandom, $urandom};
    endfunction

    task automatic core_step();
        int  now;
        bit  grace;
        now = cyc + 1;

        // results
        for (int n = 0; n < PL; n++) begin
            // until the synchronized reset reaches the result register, a
            // lane with nothing outstanding may still show its start state
            if (result_valid[n] === 1'b1 && core_in_reset && now < core_reset_start + CORE_RESET_ENTRY &&
                chk[n / LANES].lane_queue[n % LANES].size() == 0) begin
                if (trace)
                    $display("trace %0d lane %0d result from before the reset ignored", now, n);
            end else if (result_valid[n] === 1'b1) begin
                if ($isunknown(result_mask[4*n +: 4]))
                    fail($sformatf("lane %0d result mask unknown", n));
                chk[n / LANES].result(n % LANES, now, result_mask[4*n +: 4]);
                if (trace)
                    $display("trace %0d result lane %0d mask %h", now, n, result_mask[4*n +: 4]);
                if (now >= window_start && now < window_end)
                    window_results++;
                lane_results[n]++;
            end else if (result_valid[n] !== 1'b0 && !core_in_reset && now > fill_end) begin
                fail($sformatf("lane %0d result_valid unknown", n));
            end
        end

        // core reset as seen at this cycle's edge
        // (the reset input changes a little after a falling edge, so the
        // previous cycle's edge was the first to see it)
        if (rst_n === 1'b0 && !core_in_reset) begin
            core_in_reset    = 1'b1;
            core_reset_start = now - 1;
            fill_end         = 32'h7FFF_FFFF;
            core_resets++;
            if (trace)
                $display("trace %0d core reset seen from cycle %0d", now, now - 1);
            foreach (chk[k]) begin
                chk[k].core_reset(now, 1'b1);
                stim[k].front.reset();
            end
            foreach (flight[i]) begin
                flight[i].interrupted = 1'b1;
                flight[i].free_data   = 1'b1;
            end
        end else if (rst_n === 1'b1 && core_in_reset) begin
            core_in_reset  = 1'b0;
            core_reset_end = now - 1;
            fill_end       = core_reset_end + FILL_CYCLES - 2;
            foreach (chk[k])
                chk[k].drop_free();
        end
        grace = core_in_reset ? (now < core_reset_start + CORE_RESET_ENTRY) : 1'b0;

        // With no update traffic, update_ready falls only while a ring
        // command waits, once for each command that the slice applies.
        for (int k = 0; k < SLICES; k++) begin
            if (ready_before[k] && update_ready[k] === 1'b0) begin
                if (dip_count)
                    dips[k]++;
                ready_fall[k] = now;
            end
            ready_before[k] = update_ready[k] === 1'b1;
        end

        // no credit during the reset and the zero fill
        if (core_in_reset && now >= core_reset_start + CORE_RESET_ENTRY && result_valid !== '0)
            fail($sformatf("result_valid %h during reset (reset from cycle %0d)", result_valid, core_reset_start));
        if (now >= core_reset_start + CORE_RESET_ENTRY && now <= fill_end) begin
            if (query_ready !== '0)
                fail($sformatf("query_ready %h during reset or zero fill (reset from cycle %0d, released in %0d)",
                               query_ready, core_reset_start, core_reset_end));
            if (update_ready !== '0)
                fail($sformatf("update_ready %h during reset or zero fill (reset from cycle %0d, released in %0d)",
                               update_ready, core_reset_start, core_reset_end));
        end

        // queries
        for (int n = 0; n < PL; n++) begin
            int k;
            int l;
            k = n / LANES;
            l = n % LANES;
            query_valid[n] = 1'b0;
            if (query_traffic && query_items[n].size() == 0 && $urandom_range(99, 0) < query_rate) begin
                query_item_t item;
                item.at    = 0;
                item.exact = 1'b0;
                item.q     = next_query(k, l);
                query_items[n].push_back(item);
            end
            if (query_items[n].size() > 0 && query_items[n][0].at <= now) begin
                query_item_t item;
                item = query_items[n][0];
                query_valid[n]           = 1'b1;
                query_surface[2*n +: 2]  = item.q.surface;
                query_page[11*n +: 11]   = item.q.page;
                query_block[6*n +: 6]    = item.q.block;
                query_func[n]            = item.q.func;
                query_z0[24*n +: 24]     = item.q.z0;
                query_dzdx[24*n +: 24]   = item.q.dzdx;
                query_dzdy[24*n +: 24]   = item.q.dzdy;
                query_zmin[24*n +: 24]   = item.q.zmin;
                query_zmax[24*n +: 24]   = item.q.zmax;
                if (query_ready[n] === 1'b1) begin
                    query_rec rec;
                    void'(query_items[n].pop_front());
                    rec = chk[k].accept_query(l, now, item.q);
                    if (grace || core_in_reset)
                        rec.free_value = 1'b1;
                    if (trace)
                        $display("trace %0d query lane %0d %s%s", now, n, query_text(item.q), rec.free_value ? " (free)" : "");
                    if (first_access == 0)
                        first_access = now;
                end else begin
                    query_refused++;
                    if (item.exact) begin
                        shifted++;
                        query_items[n][0].exact = 1'b0;
                    end
                end
            end
            if (!query_valid[n])
                scramble_query(n);
        end

        // updates
        for (int k = 0; k < SLICES; k++) begin
            update_valid[k] = 1'b0;
            if (update_traffic && update_items[k].size() == 0 && $urandom_range(99, 0) < update_rate) begin
                update_item_t item;
                item.at       = 0;
                item.exact    = 1'b0;
                item.directed = 1'b0;
                item.forced   = 1'b0;
                item.u        = stim[k].gen_update();
                update_items[k].push_back(item);
            end
            if (update_items[k].size() > 0 && update_items[k][0].at <= now) begin
                if (!update_items[k][0].forced && !update_allowed(k, update_items[k][0].u)) begin
                    if (!update_items[k][0].directed)
                        void'(update_items[k].pop_front());
                end else begin
                    update_item_t item;
                    item = update_items[k][0];
                    update_valid[k]          = 1'b1;
                    update_surface[2*k +: 2] = item.u.surface;
                    update_page[11*k +: 11]  = item.u.page;
                    update_block[6*k +: 6]   = item.u.block;
                    update_min[96*k +: 96]   = item.u.min;
                    update_max[96*k +: 96]   = item.u.max;
                    if (update_ready[k] === 1'b1) begin
                        void'(update_items[k].pop_front());
                        // an update taken while the reset takes hold is lost with the state
                        if (!grace && !core_in_reset) begin
                            chk[k].accept_update(now, item.u);
                            void'(stim[k].front.apply_update(item.u));
                        end
                        if (trace)
                            $display("trace %0d update slice %0d %s%s", now, k, update_text(item.u), (grace || core_in_reset) ? " (lost)" : "");
                        if (first_access == 0)
                            first_access = now;
                    end else begin
                        update_refused++;
                        if (item.exact) begin
                            shifted++;
                            update_items[k][0].exact = 1'b0;
                        end
                    end
                end
            end
            if (!update_valid[k])
                scramble_update(k);
        end

        foreach (chk[k]) begin
            chk[k].process(now - 8, now - 8);
            if (chk[k].oldest_age(now) > QUERY_WATCHDOG && !core_in_reset)
                fail($sformatf("slice %0d: a query has waited %0d cycles for its result", k, chk[k].oldest_age(now)));
        end
        if (flight.size() > 0 && now - flight[0].accepted > RING_WATCHDOG) begin
            fail($sformatf("ring packet %s accepted in cycle %0d never came out", ring_text(flight[0].sent), flight[0].accepted));
            abort = 1'b1;
        end
        if (total_errors() >= MAX_ERRORS)
            abort = 1'b1;
    endtask

    always @(negedge clk)
        if (ready_to_run)
            core_step();

    // ==================================================================
    // Ring side, once a ring cycle at the falling edge
    // ==================================================================

    function void ring_in_taken(int first);
        ring_item_t item;
        ring_t      r;
        ring_flight f;
        bit [31:0]  data;
        item            = ring_items.pop_front();
        r               = item.r;
        f               = new();
        f.sent          = r;
        f.accepted      = first;
        f.interrupted   = core_in_reset && cyc + 1 < core_reset_start + CORE_RESET_ENTRY;
        f.free_data     = f.interrupted;
        f.is_resend     = item.resend;
        ring_accept_cyc = first;
        data            = r.data;
        for (int k = 0; k < SLICES; k++)
            if (ring_applies(r, k)) begin
                slice_ring_t entry;
                if (r.op >= OP_CFG_WRITE && r.op <= OP_CLEAR) begin
                    data = stim[k].front.apply_ring(r);
                    commands[k]++;
                end
                if (ring_changes_state(r)) begin
                    entry.slice = k;
                    entry.rec   = chk[k].ring_accept(first, r);
                    f.windows.push_back(entry);
                end
            end
        if (trace)
            $display("trace %0d ring in %s", first, ring_text(r));
        f.expected.op    = r.op;
        f.expected.slice = r.slice;
        f.expected.addr  = r.addr;
        f.expected.data  = (r.op == OP_CFG_READ || r.op == OP_RES_READ) ? data : r.data;
        flight.push_back(f);
    endfunction

    function void resend(ring_t r);
        ring_item_t item;
        item.r       = r;
        item.resend = 1'b1;
        ring_items.push_front(item);
    endfunction

    function void ring_out_taken(ring_t r);
        ring_flight f;
        if (flight.size() == 0) begin
            fail($sformatf("ring_out %s with no packet in flight", ring_text(r)));
            return;
        end
        f = flight.pop_front();
        if (trace)
            $display("trace %0d ring out %s", out_last, ring_text(r));
        if (r.op !== f.expected.op || r.slice !== f.expected.slice || r.addr !== f.expected.addr ||
            (!f.free_data && r.data !== f.expected.data))
            fail($sformatf("ring_out %s for packet %s accepted in cycle %0d, expected %s%s (%0d more in flight)", ring_text(r),
                           ring_text(f.sent), f.accepted, ring_text(f.expected),
                           f.free_data ? " (data free)" : "", flight.size()));
        ring_done++;
        ring_last_transit = out_last - f.accepted;
        if (f.interrupted) begin
            if (f.windows.size() > 0) begin
                foreach (f.windows[i])
                    uncertain.push_back(f.windows[i]);
                resend(f.sent);
            end
        end else begin
            foreach (f.windows[i])
                chk[f.windows[i].slice].ring_close(f.windows[i].rec, out_last);
            if (f.is_resend)
                for (int i = uncertain.size() - 1; i >= 0; i--)
                    if (uncertain[i].rec.r == f.sent) begin
                        chk[uncertain[i].slice].ring_close(uncertain[i].rec, out_last);
                        uncertain.delete(i);
                    end
        end
    endfunction

    task automatic ring_step();
        int    edge_cyc;
        ring_t sample;

        edge_cyc = ring_posedge_cyc;

        // transfers at the rising edge just passed
        if (ring_in_valid && s_in_ready) begin
            if (ring_in_probe)
                fail("ring_in accepted a packet during the ring reset");
            else
                ring_in_taken(edge_cyc + 1);
        end
        if (s_out_valid && ring_out_ready) begin
            ring_out_taken(s_out);
            out_seen = 1'b0;
        end

        // ring reset, counted in ring cycles from the first that sees it;
        // ring_reset_edges + 1 rising edges have seen it low
        if (ring_rst_n !== 1'b1) begin
            if (!ring_in_reset) begin
                ring_in_reset    = 1'b1;
                ring_reset_edges = 0;
                ring_resets++;
                if (trace)
                    $display("trace %0d ring reset seen, %0d packets in flight lost", cyc + 1, flight.size());
                // lost packets that change state are sent again, in their order
                for (int i = flight.size() - 1; i >= 0; i--) begin
                    ring_lost++;
                    if (flight[i].windows.size() > 0) begin
                        foreach (flight[i].windows[j])
                            uncertain.push_back(flight[i].windows[j]);
                        resend(flight[i].sent);
                    end
                end
                flight.delete();
            end else begin
                ring_reset_edges++;
            end
        end else if (ring_in_reset) begin
            ring_in_reset = 1'b0;
            out_seen      = 1'b0;
        end

        // outputs of the new cycle
        s_in_ready   = ring_in_ready === 1'b1;
        s_out_valid  = ring_out_valid === 1'b1;
        sample.op    = ring_out_op;
        sample.slice = ring_out_slice;
        sample.addr  = ring_out_addr;
        sample.data  = ring_out_data;
        s_out        = sample;
        if (ring_in_reset && ring_reset_edges + 1 >= RING_RESET_ENTRY && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0))
            fail($sformatf("ring_in_ready %b ring_out_valid %b during the ring reset", ring_in_ready, ring_out_valid));
        if (!ring_in_reset && ring_resets > 0 && $isunknown({ring_in_ready, ring_out_valid}))
            fail("ring handshake unknown");
        if (s_out_valid && !out_seen) begin
            out_seen  = 1'b1;
            out_first = sample;
            out_last  = edge_cyc;
        end else if (s_out_valid && sample != out_first) begin
            fail($sformatf("ring_out changed from %s to %s while held", ring_text(out_first), ring_text(sample)));
        end

        // packet in, or a probe once the reset has taken hold
        ring_in_probe = ring_in_reset && ring_reset_edges + 1 >= RING_RESET_ENTRY;
        if (ring_in_probe) begin
            ring_in_valid = 1'b1;
            ring_in_op    = OP_NONE;
            ring_in_slice = 4'd0;
            ring_in_addr  = 8'd0;
            ring_in_data  = 32'hDEAD_0000;
        end else if (!ring_in_reset && ring_items.size() > 0 && ring_may_launch(ring_items[0].r)) begin
            ring_in_valid = 1'b1;
            ring_in_op    = ring_items[0].r.op;
            ring_in_slice = ring_items[0].r.slice;
            ring_in_addr  = ring_items[0].r.addr;
            ring_in_data  = ring_items[0].r.data;
        end else begin
            ring_in_valid = 1'b0;
            ring_in_op    = 3'($urandom);
            ring_in_slice = 4'($urandom);
            ring_in_addr  = 8'($urandom);
            ring_in_data  = $urandom;
        end
        // the bench takes nothing from ring_out while the ring is in reset
        ring_out_ready = !ring_in_reset && $urandom_range(99, 0) < ring_out_percent;
    endtask

    always @(negedge ring_clk)
        if (ready_to_run)
            ring_step();

    // ==================================================================
    // Steps of the runs
    // ==================================================================

    function int now_cycle();
        return cyc + 1;
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_ports_ready();
        int limit;
        limit = now_cycle() + 4 * FILL_CYCLES + 200;
        while (!(query_ready === '1 && update_ready === '1 && !core_in_reset)) begin
            @(negedge clk);
            if (now_cycle() > limit) begin
                fail($sformatf("ports never granted credit: query_ready %b update_ready %b", query_ready, update_ready));
                abort = 1'b1;
                wait (1'b0);
            end
        end
        @(negedge clk);
    endtask

    task automatic wait_ring_idle();
        while (flight.size() > 0 || ring_items.size() > 0 || ring_in_reset)
            @(negedge clk);
    endtask

    function int outstanding();
        int count;
        count = 0;
        foreach (chk[k])
            count += chk[k].outstanding();
        foreach (query_items[n])
            count += query_items[n].size();
        foreach (update_items[k])
            count += update_items[k].size();
        return count;
    endfunction

    task automatic wait_traffic_idle();
        while (outstanding() > 0)
            @(negedge clk);
        wait_cycles(12);
    endtask

    function void ring_send(bit [2:0] op, bit [3:0] slice, bit [7:0] addr, bit [31:0] data);
        ring_item_t item;
        item.r.op    = op;
        item.r.slice = slice;
        item.r.addr  = addr;
        item.r.data  = data;
        item.resend = 1'b0;
        ring_items.push_back(item);
    endfunction

    function void send_query(int lane, int at, bit exact, query_t q);
        query_item_t item;
        item.at    = at;
        item.exact = exact;
        item.q     = q;
        query_items[lane].push_back(item);
    endfunction

    // a forced update is presented even inside the window of a ring
    // command that it does not commute with
    function void send_update(int slice, int at, bit exact, update_t u, bit forced = 1'b0);
        update_item_t item;
        item.at       = at;
        item.exact    = exact;
        item.directed = 1'b1;
        item.forced   = forced;
        item.u        = u;
        update_items[slice].push_back(item);
    endfunction

    // the same pages in every slice, with depths of their own; pages below 32
    // of surfaces 0 and 1 need at most two residency words on the ring
    function void pool_all(int per_set, int percent_resident, int surfaces = 2);
        stim[0].pool_clear();
        for (int set = 0; set < 8; set++)
            for (int i = 0; i < per_set; i++)
                stim[0].pool_add(2'(i % surfaces), 11'({2'(i / surfaces), 3'(set)}), $urandom_range(99, 0) < percent_resident);
        for (int k = 1; k < SLICES; k++) begin
            stim[k].pool_clear();
            foreach (stim[0].pool_page[i])
                stim[k].pool_add(stim[0].pool_surface[i], stim[0].pool_page[i],
                                 stim[0].resid_words[int'({stim[0].pool_surface[i], stim[0].pool_page[i][10:5]})][stim[0].pool_page[i][4:0]]);
        end
    endfunction

    task automatic load_state(bit [3:0] enables);
        ring_send(OP_CFG_WRITE, 4'b1000, 8'd0, {28'd0, enables});
        foreach (stim[0].resid_words[word])
            ring_send(OP_RES_WRITE, 4'b1000, 8'(word), stim[0].resid_words[word]);
        wait_ring_idle();
    endtask

    task automatic allocate_pool();
        for (int k = 0; k < SLICES; k++)
            foreach (stim[k].pool_page[i])
                if (stim[k].front.resident(stim[k].pool_surface[i], stim[k].pool_page[i]))
                    send_update(k, 0, 1'b0, stim[k].make_update(stim[k].pool_surface[i], stim[k].pool_page[i],
                                                               stim[k].block_in(stim[k].update_banks)));
        wait_traffic_idle();
    endtask

    task automatic traffic(bit queries, bit updates, int rate_q, int rate_u);
        query_traffic  = queries;
        update_traffic = updates;
        query_rate     = rate_q;
        update_rate    = rate_u;
    endtask

    function query_t flat_query(bit [1:0] surface, bit [10:0] page, bit [5:0] block, bit func, bit [23:0] depth);
        query_t q;
        q.surface = surface;
        q.page    = page;
        q.block   = block;
        q.func    = func;
        q.z0      = depth;
        q.dzdx    = 24'd0;
        q.dzdy    = 24'd0;
        q.zmin    = 24'h000000;
        q.zmax    = 24'hFFFFFF;
        return q;
    endfunction

    function update_t flat_update(bit [1:0] surface, bit [10:0] page, bit [5:0] block, bit [23:0] low, bit [23:0] high);
        update_t u;
        u.surface = surface;
        u.page    = page;
        u.block   = block;
        u.min     = {4{low}};
        u.max     = {4{high}};
        return u;
    endfunction

    // a flat plane just past one tile's stored bound, or on its bucket
    function query_t aim_query(query_t q, bit [127:0] word, bit sure = 1'b0);
        int        t;
        int        step;
        bit [15:0] minb;
        bit [15:0] maxb;
        t = $urandom_range(3, 0);
        for (int i = 0; i < 4; i++)
            if (word[32*t+16 +: 16] >= 16'hFFFE && word[32*t +: 16] < 16'd2)
                t = (t + 1) % 4;
        step = ($urandom_range(3, 0) == 0 && !sure) ? 0 : $urandom_range(2, 1);
        minb = word[32*t +: 16];
        maxb = word[32*t+16 +: 16];
        q.dzdx = 24'd0;
        q.dzdy = 24'd0;
        q.zmin = 24'h000000;
        q.zmax = 24'hFFFFFF;
        if (maxb < 16'hFFFE && (minb < 16'd2 || $urandom_range(1, 0) == 0)) begin
            q.func = 1'b0;
            q.z0   = {maxb + 16'(step), 8'($urandom)};
        end else if (minb >= 16'd2) begin
            q.func = 1'b1;
            q.z0   = {minb - 16'(step), 8'($urandom)};
        end
        return q;
    endfunction

    // The range bound alone decides: the plane lies beyond the stored
    // bounds and the range ends on the tile's bucket or the next one.
    function query_t edge_query(query_t q, bit [127:0] word);
        int        t;
        int        step;
        bit [15:0] minb;
        bit [15:0] maxb;
        t    = $urandom_range(3, 0);
        step = $urandom_range(1, 0);
        minb = word[32*t +: 16];
        maxb = word[32*t+16 +: 16];
        q.dzdx = 24'(signed_range(24'h40));
        q.dzdy = 24'(signed_range(24'h40));
        if ($urandom_range(1, 0) == 0 && maxb != 16'hFFFF) begin
            q.func = 1'b0;
            q.z0   = 24'($urandom_range(24'h400, 0));
            q.zmin = {maxb + 16'(step), 8'($urandom)};
            q.zmax = 24'hFFFFFF;
        end else if (minb != 16'h0000) begin
            q.func = 1'b1;
            q.z0   = 24'hFFFFFF - 24'($urandom_range(24'h400, 0));
            q.zmin = 24'h000000;
            q.zmax = {minb - 16'(step), 8'($urandom)};
        end
        return q;
    endfunction

    // random traffic: the pools' queries, aimed at the stored bounds by style
    function query_t next_query(int k, int l);
        query_t     q;
        bit [127:0] word;
        int         style;
        q     = stim[k].gen_query(l);
        style = (query_style == 3) ? $urandom_range(2, 0) : query_style;
        if (style == 0)
            return q;
        word = stim[k].front.stored_word(q.surface, q.page, q.block);
        if (word == FULL_RANGE)
            return q;
        return (style == 1) ? aim_query(q, word) : edge_query(q, word);
    endfunction

    function bit [5:0] other_block_in_bank(bit [5:0] block);
        bit [2:0] by;
        by = block[5:3] + 3'($urandom_range(7, 1));
        return {by, by ^ 3'(bank_of(block))};
    endfunction

    task automatic finish_run();
        traffic(1'b0, 1'b0, 0, 0);
        wait_traffic_idle();
        wait_ring_idle();
        wait_cycles(16);
        foreach (chk[k]) begin
            chk[k].process(now_cycle(), now_cycle());
            if (chk[k].outstanding() != 0)
                fail($sformatf("slice %0d: %0d queries never returned", k, chk[k].outstanding()));
        end
        report_and_finish();
    endtask

    task automatic report_and_finish();
        if (finished)
            return;
        finished = 1'b1;
        foreach (chk[k])
            chk[k].report();
        $display("run %s: %0d cycles, %0d core resets, %0d ring resets, %0d ring packets (%0d lost to resets), %0d exact transfers shifted by ready, last ring transit %0d cycles",
                 test_name, now_cycle(), core_resets, ring_resets, ring_done, ring_lost, shifted, ring_last_transit);
        $display("run %s: %0d query and %0d update transfers presented and refused by ready", test_name, query_refused, update_refused);
        if (total_errors() == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", total_errors());
            $error("bench failed");
        end
        $finish;
    endtask

    // ==================================================================
    // Runs
    // ==================================================================

    // every lane and every update port on banks of their own
    task automatic run_workload();
        int groups;
        pool_all(4, 100);
        load_state(4'hF);
        groups = LANES + 1;
        for (int k = 0; k < SLICES; k++) begin
            for (int l = 0; l < LANES; l++) begin
                stim[k].lane_banks[l] = 0;
                for (int b = 0; b < 8; b++)
                    if (b % groups == l)
                        stim[k].lane_banks[l] |= 1 << b;
            end
            stim[k].update_banks = 0;
            for (int b = 0; b < 8; b++)
                if (b % groups == LANES)
                    stim[k].update_banks |= 1 << b;
            stim[k].hit_percent        = 100;
            stim[k].update_hit_percent = 100;
        end
        allocate_pool();

        // bounds in every block, so that the lanes read real words
        for (int k = 0; k < SLICES; k++)
            foreach (stim[k].pool_page[i])
                for (int b = 0; b < 64; b++)
                    send_update(k, 0, 1'b0, stim[k].make_update(stim[k].pool_surface[i], stim[k].pool_page[i], 6'(b)));
        wait_traffic_idle();

        traffic(1'b1, 1'b1, 100, 100);
        wait_cycles(200);
        window_start = now_cycle();
        window_end   = window_start + 2000;
        wait_cycles(2000 + 2);
        traffic(1'b0, 1'b0, 0, 0);
        wait_traffic_idle();
        $display("FIGURE cull_pixels_per_cycle %0d", 256 * window_results / (window_end - window_start));
        $display("FIGURE query_lanes %0d", LANES);
    endtask

    // DR-6: an update taken at the top before a query is seen by it, while
    // the slice holds the update back behind queries on its bank
    task automatic run_order();
        pool_all(3, 100);
        load_state(4'hF);
        allocate_pool();
        for (int round = 0; round < 12; round++) begin
            int k;
            int bank;
            k    = round % SLICES;
            bank = $urandom_range(7, 0);
            for (int s = 0; s < SLICES; s++) begin
                for (int l = 0; l < LANES; l++)
                    stim[s].lane_banks[l] = (s != k) ? 8'hFF : (l == 0) ? (1 << bank) : (8'hFF & ~(1 << bank));
                stim[s].update_banks       = (s == k) ? (1 << bank) : 8'hFF;
                stim[s].hit_percent        = 100;
                stim[s].update_hit_percent = 100;
            end
            // one lane of slice k on the bank at just under one query a cycle
            // keeps its update buffer mostly full, so that its ready toggles
            traffic(1'b1, 1'b1, 85, 100);
            wait_cycles(60);

            // updates that wait behind the queries, each followed by queries to its block
            for (int i = 0; i < 16; i++) begin
                bit [1:0]  surface;
                bit [10:0] page;
                bit [5:0]  block;
                bit [23:0] depth;
                int        n;
                void'(stim[k].pick_page(1'b1, surface, page));
                block = stim[k].block_in(1 << bank);
                depth = 24'($urandom_range(24'hE00000, 24'h200000));
                send_update(k, 0, 1'b0, (i % 2 == 0) ? flat_update(surface, page, block, depth - 24'h30000, depth - 24'h20000)
                                                      : flat_update(surface, page, block, depth - 24'h100, depth + 24'h100));
                n = now_cycle();
                while (update_items[k].size() > 0 && now_cycle() < n + 2000)
                    @(negedge clk);
                if (update_items[k].size() > 0)
                    fail($sformatf("slice %0d: update not taken in 2000 cycles with a query rate of 85%%", k));
                n = now_cycle();
                for (int l = 0; l < LANES; l++)
                    send_query(k * LANES + l, n + l, 1'b0, flat_query(surface, page, block, 1'b0, depth));
                wait_cycles($urandom_range(6, 1));
            end
            wait_cycles(40);
            traffic(1'b0, 1'b0, 0, 0);
            wait_traffic_idle();
        end
        for (int s = 0; s < SLICES; s++) begin
            for (int l = 0; l < LANES; l++)
                stim[s].lane_banks[l] = 8'hFF;
            stim[s].update_banks = 8'hFF;
        end
    endtask

    // DR-16: update port k and lanes k*LANES.. reach slice k only
    task automatic run_mapping();
        pool_all(2, 100);
        load_state(4'hF);
        for (int round = 0; round < 24; round++) begin
            bit [1:0]  surface;
            bit [10:0] page;
            bit [5:0]  block;
            surface = stim[0].pool_surface[round % stim[0].pool_page.size()];
            page    = stim[0].pool_page[round % stim[0].pool_page.size()];
            block   = 6'($urandom_range(63, 0));
            // a different depth in each slice, written through its own port
            for (int k = 0; k < SLICES; k++)
                if (($urandom_range(3, 0) != 0) || k == round % SLICES)
                    send_update(k, 0, 1'b0, flat_update(surface, page, block, 24'h100000 * (k + 1), 24'h100000 * (k + 1) + 24'h800));
            wait_traffic_idle();
            for (int n = 0; n < PL; n++)
                for (int d = 0; d < 10; d++)
                    send_query(n, 0, 1'b0, flat_query(surface, page, block, 1'(d % 2), 24'h100000 * d + 24'h80000));
            wait_traffic_idle();
        end

        // ring packets addressed to each slice in turn, and to all
        for (int k = 0; k < SLICES; k++)
            ring_send(OP_CFG_WRITE, 4'(k), 8'd0, 32'(k % 4 == 0 ? 4'hF : 4'(k)));
        for (int k = 0; k < SLICES; k++)
            ring_send(OP_CFG_READ, 4'(k), 8'd0, 32'd0);
        ring_send(OP_CFG_READ, 4'b1000, 8'd0, 32'd0);
        for (int k = 0; k < SLICES; k++)
            ring_send(OP_RES_READ, 4'(k), 8'd0, 32'd0);
        wait_ring_idle();
        for (int n = 0; n < PL; n++)
            for (int d = 0; d < 4; d++) begin
                bit [1:0]  surface;
                bit [10:0] page;
                void'(stim[n / LANES].pick_page(1'b1, surface, page));
                send_query(n, 0, 1'b0, flat_query(surface, page, 6'($urandom_range(63, 0)), 1'(d % 2), 24'h080000 * d));
            end
        wait_traffic_idle();
        ring_send(OP_CFG_WRITE, 4'b1000, 8'd0, 32'hF);
        wait_ring_idle();

        // random traffic on every port
        traffic(1'b1, 1'b1, 60, 60);
        wait_cycles(1500);
        traffic(1'b0, 1'b0, 0, 0);
        wait_traffic_idle();
    endtask

    task automatic ring_ops(int count);
        for (int i = 0; i < count; i++) begin
            bit [7:0]  word;
            bit [3:0]  slice;
            int        choice;
            choice = $urandom_range(10, 0);
            word   = 8'({2'($urandom_range(3, 0)), 6'($urandom_range(1, 0))});
            slice  = ($urandom_range(2, 0) == 0) ? 4'b1000 : 4'($urandom_range(15, 0));
            case (choice)
                0: ring_send(OP_CFG_WRITE, slice, 8'd0, {28'($urandom), 4'($urandom_range(15, 0) | 4'h3)});
                1: ring_send(OP_CFG_READ,  slice, 8'd0, $urandom);
                2: ring_send(OP_CFG_WRITE, slice, 8'($urandom_range(255, 1)), $urandom);
                3: ring_send(OP_CFG_READ,  slice, 8'($urandom_range(255, 1)), $urandom);
                4: ring_send(OP_RES_WRITE, slice, word, $urandom);
                5: ring_send(OP_RES_READ,  slice, word, $urandom);
                6: ring_send(OP_CLEAR,     slice, 8'($urandom_range(3, 0)), $urandom);
                7: ring_send(OP_NONE,      slice, 8'($urandom), $urandom);
                8: ring_send(3'd6,         slice, 8'($urandom), $urandom);
                9: ring_send(3'd7,         slice, 8'($urandom), $urandom);
                default: ring_send(OP_CFG_WRITE, 4'b1000, 8'd0, 32'hF);
            endcase
            ring_out_percent = $urandom_range(3, 0) == 0 ? 30 : 100;
            wait_ring_idle();
        end
        ring_out_percent = 100;
    endtask

    // random stress on few banks, misses and evictions, ring commands between
    task automatic run_mixed();
        pool_all(5, 70);
        load_state(4'hF);
        allocate_pool();
        for (int phase = 0; phase < 6; phase++) begin
            for (int k = 0; k < SLICES; k++) begin
                int banks;
                banks = (phase % 2 == 0) ? 8'hFF : ((1 << $urandom_range(7, 0)) | (1 << $urandom_range(7, 0)));
                for (int l = 0; l < LANES; l++)
                    stim[k].lane_banks[l] = banks;
                stim[k].update_banks       = banks;
                stim[k].hit_percent        = $urandom_range(100, 50);
                stim[k].update_hit_percent = $urandom_range(100, 30);
            end
            traffic(1'b1, 1'b1, $urandom_range(100, 30), $urandom_range(100, 30));
            ring_ops(2);
            wait_cycles(300);
        end
        traffic(1'b0, 1'b0, 0, 0);
        wait_traffic_idle();
    endtask

    // any operation, on the pool's residency words (pages below 32 of
    // surfaces 0 and 1) or elsewhere
    function void random_packet(bit [3:0] slice);
        bit [7:0]  word;
        bit [31:0] value;
        word  = 8'({2'($urandom_range(1, 0)), 6'd0});
        value = stim[0].resid_words.exists(int'(word)) ? stim[0].resid_words[int'(word)] : 32'd0;
        case ($urandom_range(11, 0))
            0:  ring_send(OP_CFG_WRITE, slice, 8'd0, {28'($urandom), 4'($urandom_range(15, 0) | (($urandom_range(3, 0) != 0) ? 4'h3 : 4'h0))});
            1:  ring_send(OP_CFG_READ,  slice, 8'd0, $urandom);
            2:  ring_send(OP_CFG_WRITE, slice, 8'($urandom_range(255, 1)), $urandom);
            3:  ring_send(OP_CFG_READ,  slice, 8'($urandom_range(255, 1)), $urandom);
            4:  ring_send(OP_RES_WRITE, slice, word, value ^ ((1 << $urandom_range(31, 0)) & {32{$urandom_range(1, 0) == 0}}));
            5:  ring_send(OP_RES_WRITE, slice, 8'($urandom_range(255, 0)), $urandom);
            6:  ring_send(OP_RES_READ,  slice, word, $urandom);
            7:  ring_send(OP_RES_READ,  slice, 8'($urandom_range(255, 0)), $urandom);
            8:  ring_send(OP_CLEAR,     slice, {($urandom_range(3, 0) == 0) ? 6'($urandom) : 6'd0, 2'($urandom_range(3, 0))}, $urandom);
            9:  ring_send(OP_NONE,      slice, 8'($urandom), $urandom);
            10: ring_send(3'($urandom_range(7, 6)), slice, 8'($urandom), $urandom);
            default: ring_send(OP_CFG_WRITE, slice, 8'd0, 32'h3);
        endcase
    endfunction

    function bit [3:0] random_slice_field();
        return ($urandom_range(4, 0) == 0) ? {1'b1, 3'($urandom)} : {1'b0, 3'($urandom_range(7, 0))};
    endfunction

    // Packets stream through the ring, many in flight, while the receiver
    // holds ring_out back. Each burst is checked at ring_out, by the number
    // of commands each slice applies, and by queries afterwards.
    task automatic run_ring();
        pool_all(4, 100);
        load_state(4'hF);
        allocate_pool();
        query_style = 1;
        ring_depth  = 16;
        for (int burst = 0; burst < 8; burst++) begin
            int earlier [SLICES];
            int percent;
            wait_traffic_idle();
            for (int k = 0; k < SLICES; k++) begin
                dips[k]         = 0;
                earlier[k]      = commands[k];
                ready_before[k] = update_ready[k] === 1'b1;
            end
            dip_count = 1'b1;

            // every slice first gets one of each state change, then random packets
            if (burst == 0)
                for (int k = 0; k < SLICES; k++) begin
                    ring_send(OP_CFG_WRITE, 4'(k), 8'd0, 32'(4'hF ^ (4'h4 << (k % 2))));
                    ring_send(OP_CLEAR, 4'(k), 8'(k % 2), {$urandom, 4'h5});
                    ring_send(OP_CFG_READ, 4'(k), 8'd0, 32'd0);
                    ring_send(OP_RES_WRITE, 4'(k), 8'((k % 2) << 6), stim[0].resid_words[(k % 2) << 6]);
                    ring_send(OP_RES_READ, 4'(k), 8'((k % 2) << 6), 32'd0);
                end
            for (int i = 0; i < 24; i++)
                random_packet(random_slice_field());

            // the receiver stalls, so that packets queue up in the nodes
            case (burst % 4)
                0: percent = 100;
                1: percent = 40;
                2: percent = 0;
                default: percent = 10;
            endcase
            ring_out_percent = percent;
            if (percent == 0) begin
                wait_cycles(700);
                ring_out_percent = 100;
            end
            wait_ring_idle();
            ring_out_percent = 100;
            wait_cycles(40);
            dip_count = 1'b0;
            for (int k = 0; k < SLICES; k++)
                if (dips[k] != commands[k] - earlier[k])
                    fail($sformatf("slice %0d: update_ready fell %0d times for %0d ring commands in burst %0d", k, dips[k], commands[k] - earlier[k], burst));

            // queries after the burst see its enables, clears and residency writes
            traffic(1'b1, 1'b0, 100, 0);
            wait_cycles(120);
            traffic(1'b0, 1'b0, 0, 0);
            wait_traffic_idle();
            ring_send(OP_CFG_WRITE, 4'b1000, 8'd0, 32'hF);
            wait_ring_idle();
            allocate_pool();
        end

        // streams in query and update traffic
        traffic(1'b1, 1'b1, 70, 70);
        for (int i = 0; i < 48; i++)
            random_packet(random_slice_field());
        ring_out_percent = 30;
        wait_ring_idle();
        ring_out_percent = 100;
        traffic(1'b0, 1'b0, 0, 0);
        wait_traffic_idle();
        ring_depth  = 1;
        query_style = 0;
    endtask

    // the block that the set runs keep writing in one page
    function bit [5:0] home_block(int k, bit [1:0] surface, bit [10:0] page);
        return 6'(int'(page) * 5 + int'(surface) * 17 + k * 3);
    endfunction

    function update_t near_update(bit [1:0] surface, bit [10:0] page, bit [5:0] block);
        update_t u;
        int      depth;
        depth     = $urandom_range(24'hF00000, 24'h100000);
        u.surface = surface;
        u.page    = page;
        u.block   = block;
        for (int t = 0; t < 4; t++) begin
            u.min[24*t +: 24] = 24'(depth - $urandom_range(24'h800, 0));
            u.max[24*t +: 24] = 24'(depth + $urandom_range(24'h800, 0));
        end
        return u;
    endfunction

    // Sets of eight resident pages: each step allocates a page in one set
    // of every slice, into a free way or the round-robin victim, while the
    // lanes query the set's other pages and then the new page itself, from
    // the cycle after the update on.
    task automatic run_sets();
        pool_all(8, 100);
        load_state(4'hF);
        for (int step = 0; step < 96; step++) begin
            int base;
            int delta;
            base  = now_cycle() + 3;
            delta = (step % 5 == 4) ? 0 : (step % 3) + 1;
            for (int k = 0; k < SLICES; k++) begin
                int        set;
                int        choice[$];
                int        held[$];
                int        pointer_page;
                bit        comes_back;
                update_t   back;
                update_t   u;
                bit [1:0]  surface;
                bit [10:0] page;
                set = (step + k) % 8;
                pointer_page = -1;
                foreach (stim[k].pool_page[i])
                    if (int'(stim[k].pool_page[i][2:0]) == set) begin
                        if (stim[k].front.lookup(stim[k].pool_surface[i], stim[k].pool_page[i]) < 0)
                            choice.push_back(i);
                        else
                            held.push_back(i);
                        if (stim[k].front.lookup(stim[k].pool_surface[i], stim[k].pool_page[i]) == int'(stim[k].front.victim[set]))
                            pointer_page = i;
                    end
                if (choice.size() == 0)
                    continue;
                choice.shuffle();
                surface = stim[k].pool_surface[choice[0]];
                page    = stim[k].pool_page[choice[0]];
                u       = near_update(surface, page, home_block(k, surface, page));
                send_update(k, base, 1'b1, u);

                // in a full set, the victim page comes back in the next
                // cycle, while the eviction is being decided
                comes_back = stim[k].front.set_full(set) && pointer_page >= 0 && step % 2 == 1;
                if (comes_back) begin
                    back = near_update(stim[k].pool_surface[pointer_page], stim[k].pool_page[pointer_page],
                                       home_block(k, stim[k].pool_surface[pointer_page], stim[k].pool_page[pointer_page]));
                    send_update(k, base + 1, 1'b1, back);
                end

                // the set's pages in the tags, in flight over the allocation
                for (int l = 0; l < LANES; l++)
                    for (int d = -1; d <= 0; d++) begin
                        int i;
                        if (held.size() == 0)
                            break;
                        i = (l == step % LANES && pointer_page >= 0) ? pointer_page : held[$urandom_range(held.size() - 1, 0)];
                        send_query(k * LANES + l, base + d, 1'b1,
                                   aim_query(flat_query(stim[k].pool_surface[i], stim[k].pool_page[i], home_block(k, stim[k].pool_surface[i], stim[k].pool_page[i]), 1'b0, 24'd0),
                                             stim[k].front.stored_word(stim[k].pool_surface[i], stim[k].pool_page[i], home_block(k, stim[k].pool_surface[i], stim[k].pool_page[i]))));
                    end

                // the victim page, on every lane, in the cycle after the
                // update that evicts it, at the block that update writes
                if (stim[k].front.set_full(set) && pointer_page >= 0 && delta >= 2)
                    for (int l = 0; l < LANES; l++)
                        send_query(k * LANES + l, base + 1, 1'b1,
                                   aim_query(flat_query(stim[k].pool_surface[pointer_page], stim[k].pool_page[pointer_page], u.block, 1'b0, 24'd0),
                                             update_word(u), 1'b1));

                // the new page on every lane, in one cycle or staggered
                for (int l = 0; l < LANES; l++)
                    send_query(k * LANES + l, base + delta + ((step % 2 == 0) ? 0 : l), 1'b1,
                               aim_query(flat_query(surface, page, u.block, 1'b0, 24'd0), update_word(u)));
                if (comes_back)
                    for (int l = 0; l < LANES; l++)
                        send_query(k * LANES + l, base + 12 + l, 1'b1,
                                   aim_query(flat_query(back.surface, back.page, back.block, 1'b0, 24'd0), update_word(back), 1'b1));
            end
            wait_traffic_idle();

            // surface 1 leaves the tags, so that later pages take free ways
            if (step == 60) begin
                ring_send(OP_RES_WRITE, 4'b1000, 8'h40, stim[0].resid_words[8'h40]);
                wait_ring_idle();
            end
        end

        // which pages each set holds
        for (int k = 0; k < SLICES; k++)
            foreach (stim[k].pool_page[i])
                send_query(k * LANES + i % LANES, 0, 1'b0,
                           aim_query(flat_query(stim[k].pool_surface[i], stim[k].pool_page[i], home_block(k, stim[k].pool_surface[i], stim[k].pool_page[i]), 1'b0, 24'd0),
                                     stim[k].front.stored_word(stim[k].pool_surface[i], stim[k].pool_page[i], home_block(k, stim[k].pool_surface[i], stim[k].pool_page[i]))));
        wait_traffic_idle();
    endtask

    // bounds at the bucket edges and at both ends of the code range
    function bit [23:0] edge_depth();
        case ($urandom_range(9, 0))
            0: return 24'h000000;
            1: return 24'h0000FF;
            2: return 24'h000100;
            3: return 24'hFFFFFF;
            4: return 24'hFFFF00;
            5: return 24'hFFFEFF;
            default: return {16'($urandom), 8'($urandom_range(1, 0) ? 8'hFF : 8'h00)};
        endcase
    endfunction

    function update_t edge_update(bit [1:0] surface, bit [10:0] page, bit [5:0] block);
        update_t u;
        u.surface = surface;
        u.page    = page;
        u.block   = block;
        for (int t = 0; t < 4; t++) begin
            bit [23:0] low;
            bit [23:0] high;
            low  = edge_depth();
            high = ($urandom_range(2, 0) == 0) ? {low[23:8], 8'($urandom)} : edge_depth();
            if (high < low && $urandom_range(3, 0) != 0) begin
                bit [23:0] swap;
                swap = low;
                low  = high;
                high = swap;
            end
            u.min[24*t +: 24] = low;
            u.max[24*t +: 24] = high;
        end
        return u;
    endfunction

    // Bounds at the bucket edges, then every lane of a slice on one bank,
    // so that the lane queues stay full with queries of their own, whose
    // range or plane ends on a stored bucket or the next.
    task automatic run_edges();
        pool_all(4, 100);
        load_state(4'hF);
        allocate_pool();

        // every block of every frame, in a random order, some twice
        for (int k = 0; k < SLICES; k++) begin
            int order[$];
            for (int i = 0; i < stim[k].pool_page.size() * 64; i++)
                order.push_back(i);
            for (int i = 0; i < 256; i++)
                order.push_back($urandom_range(stim[k].pool_page.size() * 64 - 1, 0));
            order.shuffle();
            foreach (order[j])
                send_update(k, 0, 1'b0, edge_update(stim[k].pool_surface[order[j] / 64], stim[k].pool_page[order[j] / 64], 6'(order[j] % 64)));
        end
        wait_traffic_idle();

        // each bank in turn takes every lane of a slice
        for (int phase = 0; phase < 9; phase++) begin
            for (int k = 0; k < SLICES; k++) begin
                int bank;
                bank = (phase + k) % 8;
                for (int l = 0; l < LANES; l++)
                    stim[k].lane_banks[l] = (phase == 8) ? 8'hFF : (1 << bank);
                stim[k].update_banks       = (phase == 8) ? 8'hFF : 8'hFF & ~(1 << bank);
                stim[k].hit_percent        = 100;
                stim[k].update_hit_percent = 100;
            end
            query_style = (phase < 8) ? 2 : 3;
            traffic(1'b1, 1'b1, 100, (phase == 8) ? 60 : 10);
            wait_cycles(50);

            // The lanes take turns on the bank, so under saturation each
            // lane returns about a third of its slice's results.
            if (phase < 8) begin
                int start [SLICES*LANES];
                foreach (lane_results[n])
                    start[n] = lane_results[n];
                wait_cycles(250);
                for (int k = 0; k < SLICES; k++) begin
                    int total;
                    total = 0;
                    for (int l = 0; l < LANES; l++)
                        total += lane_results[k*LANES + l] - start[k*LANES + l];
                    for (int l = 0; l < LANES; l++) begin
                        if (trace)
                            $display("trace %0d slice %0d lane %0d returned %0d of %0d results on bank %0d", now_cycle(), k, l,
                                     lane_results[k*LANES + l] - start[k*LANES + l], total, (phase + k) % 8);
                        if (4 * (lane_results[k*LANES + l] - start[k*LANES + l]) < total)
                            fail($sformatf("slice %0d lane %0d returned %0d of %0d results with every lane on bank %0d",
                                           k, l, lane_results[k*LANES + l] - start[k*LANES + l], total, (phase + k) % 8));
                    end
                end
            end else begin
                wait_cycles(250);
            end
        end
        traffic(1'b0, 1'b0, 0, 0);
        wait_traffic_idle();

        // every block of every frame once more, on every lane in turn
        for (int k = 0; k < SLICES; k++)
            foreach (stim[k].pool_page[i])
                for (int b = 0; b < 64; b++)
                    send_query(k * LANES + (i + b) % LANES, 0, 1'b0,
                               aim_query(flat_query(stim[k].pool_surface[i], stim[k].pool_page[i], 6'(b), 1'b0, 24'd0),
                                         stim[k].front.stored_word(stim[k].pool_surface[i], stim[k].pool_page[i], 6'(b)), 1'b1));
        wait_traffic_idle();
        for (int k = 0; k < SLICES; k++) begin
            for (int l = 0; l < LANES; l++)
                stim[k].lane_banks[l] = 8'hFF;
            stim[k].update_banks = 8'hFF;
        end
        query_style = 0;
    endtask

    // ------------------------------------------------------------------
    // Bank-conflict stress
    // ------------------------------------------------------------------

    // Two resident pages in every slice, and a bank of its own for each
    // slice. Each tile of an update holds low or high bounds at random,
    // so that a flat query at mid depth returns a mask that shows which
    // update it saw. At the top the latency bound is the slice's plus the
    // two port registers.
    localparam int STRESS_BANK   = 5;
    localparam int STRESS_CYCLES = 1000;
    localparam int TOP_LATENCY   = 7 + 2;

    bit [1:0]  stress_surface[2] = '{2'd1, 2'd2};
    bit [10:0] stress_page[2]    = '{11'd19, 11'd44};

    function int stress_bank(int k);
        return (STRESS_BANK + k) % 8;
    endfunction

    function update_t stress_update(int index, bit [5:0] block);
        update_t u;
        u.surface = stress_surface[index];
        u.page    = stress_page[index];
        u.block   = block;
        for (int t = 0; t < 4; t++) begin
            bit [23:0] low;
            low = $urandom_range(1, 0) ? 24'($urandom_range(24'h2F0000, 24'h100000))
                                       : 24'($urandom_range(24'hEF0000, 24'hD00000));
            u.min[24*t +: 24] = low;
            u.max[24*t +: 24] = low + 24'($urandom_range(24'h00FFFF, 0));
        end
        return u;
    endfunction

    function query_t stress_query(int k, int bank);
        int       index;
        bit       func;
        bit [5:0] block;
        index = $urandom_range(1, 0);
        func  = 1'($urandom_range(1, 0));
        block = stim[k].block_in(1 << bank);
        if ($urandom_range(3, 0) == 0)
            return stim[k].make_query(stress_surface[index], stress_page[index], block, func);
        return flat_query(stress_surface[index], stress_page[index], block, func, 24'h800000);
    endfunction

    // One phase. Lane l of slice k queries bank stress_bank(k) + shift * l
    // back to back while updates to stress_bank(k) come as fast as ready
    // allows. The lanes and the updates then stop, and the unit drains.
    // The results, the results without a bank conflict and the fewest
    // updates accepted in a slice are given back.
    task automatic stress_phase(string what, int shift, output int results, output int clean, output int fewest);
        int start;
        int stop;
        int results_before [SLICES];
        int clean_before   [SLICES];
        int longest_before [SLICES];
        int clean_before_longest [SLICES];
        int sent     [SLICES];
        int accepted [SLICES];
        int low      [SLICES];
        int low_longest;
        int longest;
        int clean_longest;

        wait_traffic_idle();
        for (int k = 0; k < SLICES; k++) begin
            results_before[k]       = chk[k].results;
            clean_before[k]         = chk[k].latency_checked;
            longest_before[k]       = chk[k].max_latency;
            clean_before_longest[k] = chk[k].max_clean_latency;
            chk[k].max_latency       = 0;
            chk[k].max_clean_latency = 0;
            sent[k]                  = 0;
            low[k]                   = 0;
        end
        low_longest = 0;
        start       = now_cycle();
        while (now_cycle() < start + STRESS_CYCLES) begin
            for (int n = 0; n < query_items.size(); n++)
                while (query_items[n].size() < 2)
                    send_query(n, 0, 1'b0, stress_query(n / LANES, (stress_bank(n / LANES) + shift * (n % LANES)) % 8));
            for (int k = 0; k < update_items.size(); k++) begin
                while (update_items[k].size() < 2) begin
                    send_update(k, 0, 1'b0, stress_update($urandom_range(1, 0), stim[k].block_in(1 << stress_bank(k))));
                    sent[k]++;
                end
                low[k]      = (update_ready[k] === 1'b1) ? 0 : low[k] + 1;
                low_longest = (low[k] > low_longest) ? low[k] : low_longest;
            end
            @(negedge clk);
        end
        stop = now_cycle();
        for (int k = 0; k < SLICES; k++)
            accepted[k] = sent[k] - update_items[k].size();
        wait_traffic_idle();

        results       = 0;
        clean         = 0;
        fewest        = accepted[0];
        longest       = 0;
        clean_longest = 0;
        for (int k = 0; k < SLICES; k++) begin
            results      += chk[k].results - results_before[k];
            clean        += chk[k].latency_checked - clean_before[k];
            fewest        = (accepted[k] < fewest) ? accepted[k] : fewest;
            longest       = (chk[k].max_latency > longest) ? chk[k].max_latency : longest;
            clean_longest = (chk[k].max_clean_latency > clean_longest) ? chk[k].max_clean_latency : clean_longest;
            if (chk[k].max_latency < longest_before[k])
                chk[k].max_latency = longest_before[k];
            if (chk[k].max_clean_latency < clean_before_longest[k])
                chk[k].max_clean_latency = clean_before_longest[k];
        end
        $display("stress, %s: cycles %0d to %0d, %0d results, longest latency %0d, %0d results without a bank conflict, longest latency %0d against the bound of %0d, at least %0d updates accepted in each slice, update_ready low for up to %0d cycles in a row",
                 what, start, stop - 1, results, longest, clean, clean_longest, TOP_LATENCY, fewest, low_longest);
    endtask

    // Every lane of each slice on the bank of its slice's updates, then
    // lane 0 alone on it with the other lanes on banks of their own, then
    // every word once more.
    task automatic run_stress();
        int results;
        int clean;
        int fewest;

        for (int k = 0; k < SLICES; k++) begin
            stim[k].pool_clear();
            foreach (stress_page[i])
                stim[k].pool_add(stress_surface[i], stress_page[i], 1'b1);
            chk[k].latency_bound = TOP_LATENCY;
            chk[k].check_latency = 1'b1;
        end
        load_state(4'hF);

        // bounds taken from the queues, so that Verilator keeps loops instead of unrolling them
        for (int n = 0; n < update_items.size() * 2 * 64; n++)
            send_update(n / 128, 0, 1'b0, stress_update((n / 64) % 2, 6'(n % 64)));
        wait_traffic_idle();

        // one read of the bank in nearly every cycle shows that the lanes held it
        stress_phase("every lane of a slice on one bank", 0, results, clean, fewest);
        if (4 * results < 3 * SLICES * STRESS_CYCLES)
            fail($sformatf("stress: %0d results in %0d cycles of %0d slices, the lanes did not hold their banks", results, STRESS_CYCLES, SLICES));

        // the other lanes meet no conflict, so their latency is held to the bound
        stress_phase("lane 0 of a slice alone on the bank of the updates", 2, results, clean, fewest);
        if (10 * clean < 9 * SLICES * (LANES - 1) * STRESS_CYCLES)
            fail($sformatf("stress: %0d results without a bank conflict in %0d cycles, too few to hold the latency to its bound", clean, STRESS_CYCLES));

        for (int n = 0; n < update_items.size() * 2 * 64; n++)
            send_query((n / 128) * LANES + n % LANES, 0, 1'b0,
                       flat_query(stress_surface[(n / 64) % 2], stress_page[(n / 64) % 2], 6'(n % 64), 1'(n % 2), 24'h800000));
        wait_traffic_idle();
    endtask

    // ------------------------------------------------------------------
    // Ring kill against lookups and an allocation
    // ------------------------------------------------------------------

    // window of offsets, from the fall of update_ready that a command
    // causes to the acceptance of the lookups, that every command must meet
    localparam int KILL_FIRST   = -8;
    localparam int KILL_LAST    = 4;
    localparam int KILL_OFFSETS = KILL_LAST - KILL_FIRST + 1;

    // two pages of set 0 in one residency word of their surface
    localparam bit [10:0] KILL_OLD_PAGE = 11'd8;
    localparam bit [10:0] KILL_NEW_PAGE = 11'd16;

    // a packet to slice k, sent on an idle ring; first is the cycle in
    // which the ring port took it
    task automatic kill_send(int k, bit clear, bit [1:0] surface, bit [31:0] bits, output int first);
        wait_ring_idle();
        if (clear)
            ring_send(OP_CLEAR, 4'(k), 8'(surface), 32'd0);
        else
            ring_send(OP_RES_WRITE, 4'(k), {surface, 6'd0}, bits);
        while (flight.size() == 0)
            @(negedge clk);
        first = ring_accept_cyc;
    endtask

    // cycle in which slice k's update_ready fell for the command taken in
    // cycle first
    function int kill_fall(int k, int first, string what);
        if (ready_fall[k] <= first) begin
            fail($sformatf("slice %0d: update_ready did not fall for the %s taken in cycle %0d", k, what, first));
            return first;
        end
        return ready_fall[k];
    endfunction

    // One round. Both pages leave the tags and the old page is allocated
    // into way 0 with bounds in one block. The command then frees way 0
    // again while every lane of slice k queries that block of the old page
    // and an update to the same block of the new page is accepted in the
    // same cycle, aimed at offset aim from the fall of update_ready. A
    // residency write makes the new page resident, and a clear leaves it
    // resident, so after the command the update allocates the freed way.
    // The lookups may see the old page's bounds or a miss, and never the
    // new page's. The new page's place in the tags then depends on the
    // side of the command that the update fell on, so the next round's
    // first command removes it again before anything else meets the set.
    task automatic kill_round(int k, bit clear, int aim, output int offset);
        bit [1:0]  surface;
        bit [31:0] bits;
        bit [5:0]  block;
        int        first;
        int        delay;
        int        at;
        update_t   old_update;
        update_t   new_update;

        surface = clear ? 2'd1 : 2'd0;
        bits    = (32'd1 << KILL_OLD_PAGE[4:0]) | (32'd1 << KILL_NEW_PAGE[4:0]);
        block   = 6'($urandom_range(63, 0));

        kill_send(k, clear, surface, 32'd1 << KILL_OLD_PAGE[4:0], first);
        wait_ring_idle();
        delay = kill_fall(k, first, "first command") - first;

        // tiles 0 and 1 culled by the old page, every tile by the new one
        old_update = flat_update(surface, KILL_OLD_PAGE, block, 24'h100000, 24'hF00000);
        old_update.max[23:0]  = 24'h200000;
        old_update.max[47:24] = 24'h200000;
        new_update = flat_update(surface, KILL_NEW_PAGE, block, 24'h100000, 24'h300000);
        send_update(k, 0, 1'b0, old_update);
        wait_traffic_idle();

        kill_send(k, clear, surface, bits, first);
        at = first + delay + aim;
        if (at <= now_cycle())
            fail($sformatf("kill sweep: cycle %0d for offset %0d has passed", at, aim));
        for (int l = 0; l < LANES; l++)
            send_query(k * LANES + l, at, 1'b1, flat_query(surface, KILL_OLD_PAGE, block, 1'b0, 24'h800000));
        send_update(k, at, 1'b1, new_update, 1'b1);
        wait_traffic_idle();
        wait_ring_idle();
        offset = at - kill_fall(k, first, "second command");
        if (trace)
            $display("trace %0d kill round slice %0d %s block %0d: command taken in %0d, lookups in %0d, offset %0d aimed at %0d",
                     now_cycle(), k, clear ? string'("clear") : string'("residency write"), block, first, at, offset, aim);
    endtask

    // In every slice, each command in turn, until every offset of the
    // window is met on every lane of that slice.
    task automatic run_kill();
        ring_send(OP_CFG_WRITE, 4'b1000, 8'd0, 32'hF);
        for (int k = 0; k < SLICES; k++)
            ring_send(OP_RES_WRITE, 4'(k), 8'h40, (32'd1 << KILL_OLD_PAGE[4:0]) | (32'd1 << KILL_NEW_PAGE[4:0]));
        wait_ring_idle();
        for (int k = 0; k < SLICES; k++)
        for (int clear = 0; clear < 2; clear++) begin
            bit    met [KILL_OFFSETS];
            int    rounds;
            int    bias;
            int    missing;
            string what;
            what   = clear ? "clear" : "residency write";
            rounds = 0;
            bias   = 0;
            foreach (met[i])
                met[i] = 1'b0;
            for (int target = KILL_FIRST; target <= KILL_LAST; target++)
                while (!met[target - KILL_FIRST] && rounds < 3 * KILL_OFFSETS) begin
                    int offset;
                    kill_round(k, 1'(clear), target - bias, offset);
                    rounds++;
                    bias = offset - (target - bias);
                    if (offset >= KILL_FIRST && offset <= KILL_LAST)
                        met[offset - KILL_FIRST] = 1'b1;
                end
            missing = 0;
            foreach (met[i])
                if (!met[i])
                    missing++;
            $display("kill sweep, slice %0d, %s: %0d of %0d offsets from %0d to %0d met in %0d rounds",
                     k, what, KILL_OFFSETS - missing, KILL_OFFSETS, KILL_FIRST, KILL_LAST, rounds);
            if (missing > 0)
                fail($sformatf("kill sweep, slice %0d, %s: %0d offsets of the window never met", k, what, missing));
        end
    endtask

    function void sweep_packet(int index, bit [3:0] slice);
        case (index % 5)
            0: ring_send(OP_CFG_WRITE, slice, 8'd0, 32'($urandom_range(15, 0)));
            1: ring_send(OP_RES_WRITE, slice, 8'({2'($urandom_range(3, 0)), 6'($urandom_range(1, 0))}), $urandom);
            2: ring_send(OP_CLEAR, slice, 8'($urandom_range(3, 0)), 32'd0);
            3: ring_send(OP_CFG_READ, slice, 8'd0, 32'd0);
            default: ring_send(OP_RES_READ, slice, 8'({2'($urandom_range(3, 0)), 6'($urandom_range(1, 0))}), 32'd0);
        endcase
    endfunction

    // after a reset: the handshake passes fresh commands and applies each
    // once, and a core reset has left the enables and residency cleared
    task automatic after_reset_checks(bit core);
        bit [31:0] value;
        bit [3:0]  slice;
        if (core)
            wait_ports_ready();
        wait_ring_idle();
        value = $urandom;
        slice = 4'(value[6:4]);
        if (core) begin
            ring_send(OP_CFG_READ, slice, 8'd0, 32'd0);
            ring_send(OP_RES_READ, slice, 8'd0, 32'd0);
            load_state(4'hF);
            allocate_pool();
        end else begin
            ring_send(OP_CFG_WRITE, slice, 8'd0, {28'd0, value[3:0]});
            ring_send(OP_CFG_READ, slice, 8'd0, 32'd0);
            ring_send(OP_RES_WRITE, slice, 8'h3F, value);
            ring_send(OP_RES_READ, slice, 8'h3F, 32'd0);
            ring_send(OP_CFG_WRITE, slice, 8'd0, 32'hF);
            wait_ring_idle();
        end
    endtask

    // kind: 1 core, 2 ring, 3 both. Each sweep packet goes to slice 0, and
    // the resets fall in every ring cycle of its transfer, at a random core
    // phase within that ring cycle.
    task automatic reset_sweep(int kind);
        int transit;
        int step;
        int offsets;

        pool_all(2, 100, 1);
        load_state(4'hF);
        allocate_pool();

        traffic(1'b1, 1'b1, 40, 40);
        sweep_packet(0, 4'd0);
        wait_ring_idle();
        transit = ring_last_transit;
        step    = 11;
        offsets = transit / step + 2;
        $display("reset sweep: transfer of %0d cycles, %0d offsets %0d cycles apart", transit, offsets, step);

        for (int i = 0; i < offsets; i++) begin
            int first;
            int core_count;
            int ring_count;
            traffic(1'b1, 1'b1, 40, 40);
            wait_cycles($urandom_range(40, 5));
            sweep_packet(i, 4'd0);
            while (flight.size() == 0)
                @(negedge clk);
            first = ring_accept_cyc;
            while (now_cycle() < first + i * step + $urandom_range(step - 1, 0) - 1)
                @(negedge clk);
            core_count = core_resets;
            ring_count = ring_resets;
            if (kind != 2)
                core_reset_at = now_cycle() + 1;
            if (kind != 1)
                ring_reset_at = now_cycle() + (kind == 3 ? $urandom_range(3, 0) : 1);

            // accesses presented through the resets and in the first cycle after them
            sweep_packet(i + 1, 4'($urandom_range(7, 0)));
            if (kind != 2) begin
                while (core_resets == core_count || now_cycle() < core_reset_start + CORE_RESET_ENTRY)
                    @(negedge clk);
                traffic(1'b0, 1'b0, 0, 0);
                first_access = 0;
                for (int n = 0; n < PL; n++)
                    send_query(n, 0, 1'b0, stim[n / LANES].gen_query(n % LANES));
                for (int k = 0; k < SLICES; k++)
                    send_update(k, 0, 1'b0, stim[k].gen_update());
            end
            if (kind != 1) begin
                while (ring_resets == ring_count || ring_in_reset)
                    @(negedge clk);
            end
            if (kind != 2) begin
                while (core_in_reset)
                    @(negedge clk);
                wait_ports_ready();
                if (first_access != 0 && first_access <= fill_end)
                    fail($sformatf("first transfer after the reset taken in cycle %0d, before the zero fill can end", first_access));
            end
            after_reset_checks(kind != 2);
        end

        // a core reset inside the zero fill of the one before, so that the
        // fill starts again from its first word and lasts its full length
        if (kind != 2)
            for (int i = 0; i < 2; i++) begin
                int count;
                traffic(1'b1, 1'b1, 40, 40);
                wait_cycles($urandom_range(40, 5));
                count = core_resets;
                core_reset_at = now_cycle() + 1;
                while (core_resets == count || core_in_reset)
                    @(negedge clk);
                traffic(1'b0, 1'b0, 0, 0);
                wait_cycles($urandom_range(240, 8));
                count = core_resets;
                core_reset_at = now_cycle() + 1;
                if (kind == 3)
                    ring_reset_at = now_cycle() + $urandom_range(3, 0);
                while (core_resets == count || core_in_reset)
                    @(negedge clk);
                wait_ports_ready();
                after_reset_checks(1'b1);
            end
        traffic(1'b0, 1'b0, 0, 0);
        wait_traffic_idle();
    endtask

    // ==================================================================
    // Main
    // ==================================================================

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("kind=%s", reset_kind))
            reset_kind = "both";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        trace = $test$plusargs("trace");
        void'($urandom(seed));
        query_items  = new[PL];
        update_items = new[SLICES];
        for (int k = 0; k < SLICES; k++) begin
            chk[k]               = new($sformatf("slice %0d", k), LANES, 7);
            chk[k].check_latency = 1'b0;
            stim[k]              = new(LANES);
        end
        ready_to_run = 1'b1;
        $display("run %s %s seed %0d, %0d slices of %0d lanes, clock %0.3f ns", test_name, test_name == "reset" ? reset_kind : "", seed, SLICES, LANES, period_ns);

        // power-up reset of both domains, each released a little after the
        // edge that completes its minimum
        fork
            begin
                wait (core_low_edges >= CORE_RESET_CYCLES && ring_low_edges >= POWER_UP_RING_LOW);
                #($urandom_range(400, 10) / 1000.0);
                if (trace)
                    $display("trace %0d core reset released after %0d edges, ring reset low for %0d", now_cycle(), core_low_edges, ring_low_edges);
                rst_n = 1'b1;
            end
            begin
                wait (ring_low_edges >= RING_RESET_CYCLES && (core_low_edges >= POWER_UP_CORE_LOW || rst_n === 1'b1));
                #($urandom_range(4900, 10) / 1000.0);
                if (trace)
                    $display("trace %0d ring reset released after %0d edges", now_cycle(), ring_low_edges);
                ring_rst_n = 1'b1;
            end
        join
        wait_ports_ready();
        wait_ring_idle();

        case (test_name)
            "workload":   run_workload();
            "order":      run_order();
            "mapping":    run_mapping();
            "mixed":      run_mixed();
            "ring":       run_ring();
            "sets":       run_sets();
            "edges":      run_edges();
            "kill":       run_kill();
            "stress":     run_stress();
            "reset":      reset_sweep(reset_kind == "core" ? 1 : reset_kind == "ring" ? 2 : 3);
            default:      fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

    initial begin
        wait (abort == 1'b1);
        report_and_finish();
    end

    initial begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: the run did not finish in %0d us of simulated time", int'(WATCHDOG_NS / 1000.0)));
        $display("BENCH FAIL watchdog");
        $error("bench watchdog");
        $finish;
    end

endmodule
