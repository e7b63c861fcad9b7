// ------------------------------------------------------------------
// hiz_slice_tb.sv  self-checking testbench of the culling slice
// ------------------------------------------------------------------
`timescale 1ns/1ps

module hiz_slice_tb;

    import hiz_ref_pkg::*;

    `include "hiz_params.vh"

    // ==================================================================
    // Bench settings
    // ==================================================================

    // Minimum reset lengths, from the specification. At power-up each reset
    // is also held until the other has been low for its own count.
    localparam int CORE_RESET_CYCLES = 32;
    localparam int RING_RESET_CYCLES = 6;
    localparam int POWER_UP_RING_LOW = 5;
    localparam int POWER_UP_CORE_LOW = 8;

    localparam int FILL_CYCLES       = 256;
    localparam int LATENCY_BOUND     = 7;
    localparam int QUERY_WATCHDOG    = 1000;
    localparam int RING_WATCHDOG     = 3000;
    localparam int MAX_ERRORS        = 20;
    localparam int RING_PHASE_PS     = 3137;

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
    bit power_up       = 1'b1;
    bit ring_power_up  = 1'b1;

    always @(posedge clk)
        core_low_edges = (rst_n !== 1'b1) ? core_low_edges + 1 : 0;

    always @(posedge ring_clk)
        ring_low_edges = (ring_rst_n !== 1'b1) ? ring_low_edges + 1 : 0;

    // ==================================================================
    // Design under test
    // ==================================================================

    logic                   rst_n      = 1'b0;
    logic                   ring_rst_n = 1'b0;
    logic                   scan_en    = 1'b0;
    logic [SCAN_CHAINS-1:0] scan_in    = '0;
    wire  [SCAN_CHAINS-1:0] scan_out;

    logic [LANES-1:0]    query_valid   = '0;
    wire  [LANES-1:0]    query_ready;
    logic [2*LANES-1:0]  query_surface = '0;
    logic [11*LANES-1:0] query_page    = '0;
    logic [6*LANES-1:0]  query_block   = '0;
    logic [LANES-1:0]    query_func    = '0;
    logic [24*LANES-1:0] query_z0      = '0;
    logic [24*LANES-1:0] query_dzdx    = '0;
    logic [24*LANES-1:0] query_dzdy    = '0;
    logic [24*LANES-1:0] query_zmin    = '0;
    logic [24*LANES-1:0] query_zmax    = '0;
    wire  [LANES-1:0]    result_valid;
    wire  [4*LANES-1:0]  result_mask;

    logic        update_valid   = 1'b0;
    wire         update_ready;
    logic [1:0]  update_surface = '0;
    logic [10:0] update_page    = '0;
    logic [5:0]  update_block   = '0;
    logic [95:0] update_min     = '0;
    logic [95:0] update_max     = '0;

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

    hiz_slice dut (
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
    // Credit rule at the slice ports
    // ==================================================================

    // A transfer is presented only within two cycles of ready, and never in reset.
    for (genvar lane = 0; lane < LANES; lane++) begin : credit_rule
        assert property (@(posedge clk) query_valid[lane] |->
                         rst_n && (query_ready[lane] || $past(query_ready[lane]) || $past(query_ready[lane], 2)))
            else $error("lane %0d query presented without credit", lane);
    end

    assert property (@(posedge clk) update_valid |->
                     rst_n && (update_ready || $past(update_ready) || $past(update_ready, 2)))
        else $error("update presented without credit");

    // ==================================================================
    // Bench state
    // ==================================================================

    typedef struct {
        int     at;
        bit     exact;
        int     tag;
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

    hiz_slice_check chk;
    hiz_stimulus    stim;

    string test_name;
    string reset_kind;
    int    seed;
    int    errors = 0;
    bit    finished = 1'b0;
    bit    abort    = 1'b0;
    bit    trace    = 1'b0;

    // A fixed-size array of queues has its entries mixed up in Verilator 5.046,
    // so the lane queues are a dynamic array sized at the start.
    query_item_t  query_items[][$];
    query_rec     directed[int];
    int           update_outcome[int];
    int           ready_low_cycles = 0;
    int           ready_fall       = 0;
    bit           ready_before     = 1'b0;
    int           forced_accepted  = 0;
    update_item_t update_items[$];
    ring_item_t   ring_items[$];

    // traffic
    bit query_traffic  = 1'b0;
    bit update_traffic = 1'b0;
    int query_rate     = 0;
    int update_rate    = 0;
    int sender_mode    = 0;
    int shifted        = 0;

    // credit history, bit 0 is the current cycle
    bit [2:0] query_credit[LANES];
    bit [2:0] update_credit = 3'd0;

    // core reset
    int core_reset_at    = 1;
    int core_reset_left  = 0;
    int core_reset_start = 1;
    int core_reset_end   = 0;
    int fill_end         = 32'h7FFF_FFFF;
    int core_resets      = 0;
    int first_access     = 0;
    int first_credit     = 0;

    // sustained window
    int window_start   = 32'h7FFF_FFFF;
    int window_end     = 32'h7FFF_FFFF;
    int window_results = 0;
    int lane_results[LANES];

    // ring port
    bit         s_in_ready       = 1'b0;
    bit         s_out_valid      = 1'b0;
    ring_t      s_out;
    bit         out_seen         = 1'b0;
    ring_t      out_first;
    int         out_last         = 0;
    bit         ring_busy        = 1'b0;
    int         ring_busy_since  = 0;
    ring_t      ring_sent;
    ring_t      ring_expect;
    bit         ring_free_data   = 1'b0;
    bit         ring_interrupted = 1'b0;
    bit         ring_is_resend   = 1'b0;
    ring_rec    ring_window;
    ring_rec    uncertain[$];
    int         ring_accept_cyc  = 0;
    int         ring_done        = 0;
    int         ring_out_percent = 100;
    int         ring_reset_at    = 0;
    int         ring_reset_left  = RING_RESET_CYCLES;
    int         ring_reset_edges = 0;
    int         ring_resets      = 0;
    int         ring_lost        = 0;
    int         ring_last_transit = 0;

    function void fail(string text);
        errors++;
        $display("BENCH FAIL %0t cycle %0d: %s", $realtime, cyc + 1, text);
    endfunction

    function int total_errors();
        return errors + chk.errors;
    endfunction

    // ==================================================================
    // Core side, once a cycle at the falling edge
    // ==================================================================

    function bit guaranteed(bit [2:0] credit);
        case (sender_mode)
            1:       return credit[1] | credit[2];
            2:       return credit[0];
            default: return |credit;
        endcase
    endfunction

    function bit update_allowed(update_t u);
        bit allocates;
        allocates = stim.front.lookup(u.surface, u.page) < 0 && stim.front.resident(u.surface, u.page);
        foreach (chk.rings[i])
            if (!chk.rings[i].closed && ring_touches_tags(chk.rings[i].r))
                if (allocates || ring_covers_page(chk.rings[i].r, u.surface, u.page))
                    return 1'b0;
        if (ring_in_valid && ring_items.size() > 0 && ring_applies(ring_items[0].r) && ring_touches_tags(ring_items[0].r))
            if (allocates || ring_covers_page(ring_items[0].r, u.surface, u.page))
                return 1'b0;
        return 1'b1;
    endfunction

    function bit ring_applies(ring_t r);
        return r.slice[3] || r.slice[2:0] == 3'd0;
    endfunction

    // the payload of an idle port is free, so it is driven at random
    function void scramble_query(int l);
        query_surface[2*l +: 2] = 2'($urandom);
        query_page[11*l +: 11]  = 11'($urandom);
        query_block[6*l +: 6]   = 6'($urandom);
        query_func[l]           = 1'($urandom);
        query_z0[24*l +: 24]    = 24'($urandom);
        query_dzdx[24*l +: 24]  = 24'($urandom);
        query_dzdy[24*l +: 24]  = 24'($urandom);
        query_zmin[24*l +: 24]  = 24'($urandom);
        query_zmax[24*l +: 24]  = 24'($urandom);
    endfunction

    function void scramble_update();
        update_surface = 2'($urandom);
        update_page    = 11'($urandom);
        update_block   = 6'($urandom);
        update_min     = {$urandom, $urandom, $urandom};
        update_max     = {$urandom, $urandom, $urandom};
    endfunction

    task automatic core_step();
        int now;
        now = cyc + 1;

        // results
        for (int l = 0; l < LANES; l++) begin
            if (result_valid[l] === 1'b1) begin
                if ($isunknown(result_mask[4*l +: 4]))
                    fail($sformatf("lane %0d result mask unknown", l));
                chk.result(l, now, result_mask[4*l +: 4]);
                if (trace)
                    $display("trace %0d result lane %0d mask %h", now, l, result_mask[4*l +: 4]);
                if (now >= window_start && now < window_end) begin
                    window_results++;
                    lane_results[l]++;
                end
            end else if (result_valid[l] !== 1'b0 && now > core_reset_start + 1) begin
                fail($sformatf("lane %0d result_valid unknown", l));
            end
        end

        // core reset
        if (core_reset_at > 0 && core_reset_at <= now) begin
            core_reset_at    = 0;
            core_reset_start = now;
            core_reset_left  = power_up ? 0 : CORE_RESET_CYCLES;
            fill_end         = 32'h7FFF_FFFF;
            core_resets++;
            if (trace)
                $display("trace %0d core reset for %0d cycles", now, CORE_RESET_CYCLES);
            chk.core_reset(now, 1'b0);
            stim.front.reset();
            foreach (query_items[l])
                query_items[l].delete();
            update_items.delete();
            if (ring_busy) begin
                ring_interrupted = 1'b1;
                ring_free_data   = 1'b1;
            end
        end
        if (core_reset_left > 0) begin
            rst_n = 1'b0;
            core_reset_left--;
        end else if (rst_n !== 1'b1 && power_up &&
                     (core_low_edges < CORE_RESET_CYCLES || ring_low_edges < POWER_UP_RING_LOW)) begin
            rst_n = 1'b0;
        end else if (rst_n !== 1'b1) begin
            if (trace)
                $display("trace %0d core reset released after %0d edges, ring reset low for %0d", now, core_low_edges, ring_low_edges);
            power_up       = 1'b0;
            rst_n          = 1'b1;
            core_reset_end = now;
            fill_end       = now + FILL_CYCLES - 2;
        end

        // credit
        if (now > core_reset_start && now <= fill_end) begin
            if (query_ready !== '0)
                fail($sformatf("query_ready %b during reset or zero fill (reset from cycle %0d, released in %0d)",
                               query_ready, core_reset_start, core_reset_end));
            if (update_ready !== 1'b0)
                fail($sformatf("update_ready %b during reset or zero fill (reset from cycle %0d, released in %0d)",
                               update_ready, core_reset_start, core_reset_end));
        end
        for (int l = 0; l < LANES; l++)
            query_credit[l] = {query_credit[l][1:0], rst_n === 1'b1 && query_ready[l] === 1'b1};
        update_credit = {update_credit[1:0], rst_n === 1'b1 && update_ready === 1'b1};
        if (rst_n === 1'b1 && now > fill_end + 2 && update_ready !== 1'b1)
            ready_low_cycles++;
        if (ready_before && update_ready === 1'b0)
            ready_fall = now;
        ready_before = rst_n === 1'b1 && update_ready === 1'b1;
        if (first_credit == 0 && rst_n === 1'b1 && (query_ready !== '0 || update_ready !== 1'b0))
            first_credit = now;

        // queries
        for (int l = 0; l < LANES; l++) begin
            query_valid[l] = 1'b0;
            if (rst_n === 1'b1 && query_traffic && query_items[l].size() == 0 && $urandom_range(99, 0) < query_rate) begin
                query_item_t item;
                item.at    = 0;
                item.exact = 1'b0;
                item.tag   = 0;
                item.q     = stim.gen_query(l);
                query_items[l].push_back(item);
            end
            if (rst_n === 1'b1 && query_items[l].size() > 0 && query_items[l][0].at <= now) begin
                if (guaranteed(query_credit[l])) begin
                    query_item_t item;
                    query_rec    rec;
                    item = query_items[l].pop_front();
                    query_valid[l]           = 1'b1;
                    query_surface[2*l +: 2]  = item.q.surface;
                    query_page[11*l +: 11]   = item.q.page;
                    query_block[6*l +: 6]    = item.q.block;
                    query_func[l]            = item.q.func;
                    query_z0[24*l +: 24]     = item.q.z0;
                    query_dzdx[24*l +: 24]   = item.q.dzdx;
                    query_dzdy[24*l +: 24]   = item.q.dzdy;
                    query_zmin[24*l +: 24]   = item.q.zmin;
                    query_zmax[24*l +: 24]   = item.q.zmax;
                    rec = chk.accept_query(l, now, item.q);
                    if (item.tag > 0)
                        directed[item.tag] = rec;
                    if (trace)
                        $display("trace %0d query lane %0d %s", now, l, query_text(item.q));
                    if (first_access == 0)
                        first_access = now;
                end else if (query_items[l][0].exact) begin
                    shifted++;
                    query_items[l][0].exact = 1'b0;
                end
            end
            if (!query_valid[l])
                scramble_query(l);
        end

        // updates
        update_valid = 1'b0;
        if (rst_n === 1'b1 && update_traffic && update_items.size() == 0 && $urandom_range(99, 0) < update_rate) begin
            update_item_t item;
            item.at       = 0;
            item.exact    = 1'b0;
            item.directed = 1'b0;
            item.forced   = 1'b0;
            item.u        = stim.gen_update();
            update_items.push_back(item);
        end
        if (rst_n === 1'b1 && update_items.size() > 0 && update_items[0].at <= now) begin
            if (!update_items[0].forced && !update_allowed(update_items[0].u)) begin
                if (!update_items[0].directed)
                    void'(update_items.pop_front());
            end else if (guaranteed(update_credit)) begin
                update_item_t item;
                item = update_items.pop_front();
                update_valid   = 1'b1;
                update_surface = item.u.surface;
                update_page    = item.u.page;
                update_block   = item.u.block;
                update_min     = item.u.min;
                update_max     = item.u.max;
                chk.accept_update(now, item.u);
                if (trace)
                    $display("trace %0d update %s", now, update_text(item.u));
                update_outcome[now] = stim.front.apply_update(item.u);
                if (item.forced)
                    forced_accepted = now;
                if (first_access == 0)
                    first_access = now;
            end else if (update_items[0].exact) begin
                shifted++;
                update_items[0].exact = 1'b0;
            end
        end
        if (!update_valid)
            scramble_update();

        // checks in acceptance order, late enough for every ring event
        chk.process(now - 8, now - 8);

        if (chk.oldest_age(now) > QUERY_WATCHDOG)
            fail($sformatf("a query has waited %0d cycles for its result", chk.oldest_age(now)));
        if (ring_busy && now - ring_busy_since > RING_WATCHDOG)
            fail($sformatf("ring packet %s accepted in cycle %0d never came out", ring_text(ring_sent), ring_busy_since));
        if (total_errors() >= MAX_ERRORS)
            abort = 1'b1;
    endtask

    always @(negedge clk)
        if (chk != null)
            core_step();

    // ==================================================================
    // Ring side, once a ring cycle at the falling edge
    // ==================================================================

    function void ring_in_taken(int first);
        ring_item_t item;
        ring_t      r;
        bit [31:0]  data;
        item             = ring_items.pop_front();
        r                = item.r;
        ring_busy        = 1'b1;
        ring_busy_since  = first;
        ring_sent        = r;
        ring_accept_cyc  = first;
        ring_interrupted = 1'b0;
        ring_free_data   = 1'b0;
        ring_is_resend   = item.resend;
        data             = r.data;
        ring_window      = null;
        if (ring_applies(r)) begin
            if (r.op >= OP_CFG_WRITE && r.op <= OP_CLEAR)
                data = stim.front.apply_ring(r);
            if (ring_changes_state(r))
                ring_window = chk.ring_accept(first, r);
        end
        if (trace)
            $display("trace %0d ring in %s", first, ring_text(r));
        ring_expect.op    = r.op;
        ring_expect.slice = {r.slice[3], r.slice[2:0] - 3'd1};
        ring_expect.addr  = r.addr;
        ring_expect.data  = data;
    endfunction

    function void ring_out_taken(ring_t r);
        if (!ring_busy) begin
            fail($sformatf("ring_out %s with no packet in flight", ring_text(r)));
            return;
        end
        if (r.op !== ring_expect.op || r.slice !== ring_expect.slice || r.addr !== ring_expect.addr ||
            (!ring_free_data && r.data !== ring_expect.data))
            fail($sformatf("ring_out %s for packet %s accepted in cycle %0d, expected %s%s", ring_text(r),
                           ring_text(ring_sent), ring_accept_cyc, ring_text(ring_expect),
                           ring_free_data ? " (data free)" : ""));
        if (trace)
            $display("trace %0d ring out %s", out_last, ring_text(r));
        ring_busy         = 1'b0;
        ring_done++;
        ring_last_transit = out_last - ring_accept_cyc;
        if (ring_interrupted) begin
            // a reset met the packet: its effect is settled by sending it again
            if (ring_window != null) begin
                uncertain.push_back(ring_window);
                resend(ring_sent);
            end
        end else begin
            if (ring_window != null)
                chk.ring_close(ring_window, out_last);
            if (ring_is_resend)
                for (int i = uncertain.size() - 1; i >= 0; i--)
                    if (uncertain[i].r == ring_sent) begin
                        chk.ring_close(uncertain[i], out_last);
                        uncertain.delete(i);
                    end
        end
    endfunction

    function void resend(ring_t r);
        ring_item_t item;
        item.r       = r;
        item.resend = 1'b1;
        ring_items.push_front(item);
    endfunction

    task automatic ring_step();
        int    edge_cyc;
        bit    was_reset;
        ring_t sample;

        edge_cyc  = ring_posedge_cyc;
        was_reset = ring_rst_n !== 1'b1;

        // transfers at the rising edge just passed
        if (ring_in_valid && s_in_ready) begin
            if (was_reset)
                fail("ring_in accepted a packet during the ring reset");
            else
                ring_in_taken(edge_cyc + 1);
        end
        if (s_out_valid && ring_out_ready) begin
            ring_out_taken(s_out);
            out_seen = 1'b0;
        end
        if (was_reset)
            ring_reset_edges++;
        else
            ring_reset_edges = 0;

        // outputs of the new cycle
        s_in_ready        = ring_in_ready === 1'b1;
        s_out_valid       = ring_out_valid === 1'b1;
        sample.op         = ring_out_op;
        sample.slice      = ring_out_slice;
        sample.addr       = ring_out_addr;
        sample.data       = ring_out_data;
        s_out             = sample;
        if (ring_reset_edges > 0 && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0))
            fail($sformatf("ring_in_ready %b ring_out_valid %b during the ring reset", ring_in_ready, ring_out_valid));
        if (ring_reset_edges == 0 && ring_resets > 0 && $isunknown({ring_in_ready, ring_out_valid}))
            fail("ring handshake unknown");
        if (s_out_valid && !out_seen) begin
            out_seen  = 1'b1;
            out_first = sample;
            out_last  = edge_cyc;
        end else if (s_out_valid && sample != out_first) begin
            fail($sformatf("ring_out changed from %s to %s while held", ring_text(out_first), ring_text(sample)));
        end

        // ring reset
        if (ring_reset_at > 0 && cyc + 1 >= ring_reset_at && ring_reset_left == RING_RESET_CYCLES) begin
            ring_reset_at   = 0;
            ring_reset_left = RING_RESET_CYCLES - 1;
            ring_rst_n      = 1'b0;
            ring_resets++;
            if (trace)
                $display("trace %0d ring reset from the ring edge after core edge %0d%s", cyc + 1, cyc, ring_busy ? ", packet in flight lost" : "");
            out_seen        = 1'b0;
            if (ring_busy) begin
                ring_busy = 1'b0;
                ring_lost++;
                if (ring_window != null) begin
                    uncertain.push_back(ring_window);
                    resend(ring_sent);
                end
            end
        end else if (ring_rst_n !== 1'b1 && ring_power_up) begin
            if (ring_low_edges >= RING_RESET_CYCLES && (core_low_edges >= POWER_UP_CORE_LOW || rst_n === 1'b1)) begin
                ring_power_up   = 1'b0;
                ring_rst_n      = 1'b1;
                ring_reset_left = RING_RESET_CYCLES;
                if (trace)
                    $display("trace %0d ring reset released after %0d edges, core reset low for %0d", cyc + 1, ring_low_edges, core_low_edges);
            end
        end else if (ring_rst_n !== 1'b1 && ring_reset_left > 0) begin
            ring_reset_left--;
        end else if (ring_rst_n !== 1'b1) begin
            ring_rst_n      = 1'b1;
            ring_reset_left = RING_RESET_CYCLES;
            if (trace)
                $display("trace %0d ring reset released after %0d edges", cyc + 1, ring_low_edges);
        end

        // packet in, or a probe during the reset after its first edge
        if (ring_rst_n !== 1'b1) begin
            ring_in_valid = ring_reset_left < RING_RESET_CYCLES - 1;
            ring_in_op    = OP_NONE;
            ring_in_slice = 4'd0;
            ring_in_addr  = 8'd0;
            ring_in_data  = 32'd0;
        end else if (!ring_busy && ring_items.size() > 0) begin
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
        ring_out_ready = ring_rst_n === 1'b1 && $urandom_range(99, 0) < ring_out_percent;
    endtask

    always @(negedge ring_clk)
        if (chk != null)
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
        limit = now_cycle() + 4 * FILL_CYCLES;
        while (!(query_ready === '1 && update_ready === 1'b1 && rst_n === 1'b1)) begin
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
        while (ring_busy || ring_items.size() > 0 || ring_rst_n !== 1'b1)
            @(negedge clk);
    endtask

    task automatic wait_traffic_idle();
        bit pending;
        pending = 1'b1;
        while (pending) begin
            @(negedge clk);
            pending = chk.outstanding() > 0 || update_items.size() > 0;
            foreach (query_items[l])
                if (query_items[l].size() > 0)
                    pending = 1'b1;
        end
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
        item.tag   = 0;
        item.q     = q;
        query_items[lane].push_back(item);
    endfunction

    // a query whose result a directed case checks by its tag
    function void send_tagged(int lane, int at, bit exact, int tag, query_t q);
        query_item_t item;
        item.at    = at;
        item.exact = exact;
        item.tag   = tag;
        item.q     = q;
        query_items[lane].push_back(item);
    endfunction

    // a forced update is presented even inside the window of a ring
    // command that it does not commute with
    function void send_update(int at, bit exact, update_t u, bit forced = 1'b0);
        update_item_t item;
        item.at       = at;
        item.exact    = exact;
        item.directed = 1'b1;
        item.forced   = forced;
        item.u        = u;
        update_items.push_back(item);
    endfunction

    // enables and the residency words of the page pool
    task automatic load_state(bit [3:0] enables);
        ring_send(OP_CFG_WRITE, 4'd0, 8'd0, {28'd0, enables});
        foreach (stim.resid_words[word])
            ring_send(OP_RES_WRITE, 4'd0, 8'(word), stim.resid_words[word]);
        wait_ring_idle();
    endtask

    // one update to every resident page of the pool
    task automatic allocate_pool();
        foreach (stim.pool_page[i])
            if (stim.front.resident(stim.pool_surface[i], stim.pool_page[i]))
                send_update(0, 1'b0, stim.make_update(stim.pool_surface[i], stim.pool_page[i],
                                                      stim.block_in(stim.update_banks)));
        wait_traffic_idle();
    endtask

    task automatic traffic(bit queries, bit updates, int rate_q, int rate_u);
        query_traffic  = queries;
        update_traffic = updates;
        query_rate     = rate_q;
        update_rate    = rate_u;
    endtask

    task automatic finish_run();
        traffic(1'b0, 1'b0, 0, 0);
        wait_traffic_idle();
        wait_ring_idle();
        wait_cycles(16);
        chk.process(now_cycle(), now_cycle());
        if (chk.outstanding() != 0)
            fail($sformatf("%0d queries never returned", chk.outstanding()));
        report_and_finish();
    endtask

    task automatic report_and_finish();
        if (finished)
            return;
        finished = 1'b1;
        chk.report();
        $display("run %s: %0d cycles, %0d core resets, %0d ring resets, %0d ring packets (%0d lost to resets), %0d exact sequences shifted by credit, last ring transit %0d cycles",
                 test_name, now_cycle(), core_resets, ring_resets, ring_done, ring_lost, shifted, ring_last_transit);
        if (total_errors() == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", total_errors());
            $error("bench failed");
        end
        $finish;
    endtask

    // ring reset starts at the first ring cycle from the given core cycle
    task automatic ring_reset_from(int core_cycle);
        ring_reset_at = core_cycle;
    endtask

    // ==================================================================
    // Runs
    // ==================================================================

    // every lane and the update pipe on banks of their own
    task automatic run_workload();
        int groups;
        stim.pool_random(4, 100);
        load_state(4'hF);
        groups = LANES + 1;
        for (int l = 0; l < LANES; l++) begin
            stim.lane_banks[l] = 0;
            for (int b = 0; b < 8; b++)
                if (b % groups == l)
                    stim.lane_banks[l] |= 1 << b;
        end
        stim.update_banks = 0;
        for (int b = 0; b < 8; b++)
            if (b % groups == LANES)
                stim.update_banks |= 1 << b;
        stim.hit_percent        = 100;
        stim.update_hit_percent = 100;
        allocate_pool();

        // bounds in every block, so that the lanes read real words
        foreach (stim.pool_page[i])
            for (int b = 0; b < 64; b++)
                send_update(0, 1'b0, stim.make_update(stim.pool_surface[i], stim.pool_page[i], 6'(b)));
        wait_traffic_idle();

        traffic(1'b1, 1'b1, 100, 100);
        wait_cycles(200);
        window_start = now_cycle();
        window_end   = window_start + 3000;
        wait_cycles(3000 + 2);
        traffic(1'b0, 1'b0, 0, 0);
        wait_traffic_idle();
        $display("FIGURE cull_pixels_per_cycle %0d", 256 * window_results / (window_end - window_start));
        $display("FIGURE query_lanes %0d", LANES);
        $display("FIGURE latency_cycles %0d", chk.max_latency);
    endtask

    // constant plane at one depth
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

    function bit [5:0] other_block_in_bank(bit [5:0] block);
        bit [2:0] by;
        by = block[5:3] + 3'($urandom_range(7, 1));
        return {by, by ^ 3'(bank_of(block))};
    endfunction

    // DR-1: update at n, query to the block at n+gap, the other lane on the
    // same bank around it; gap 0 is the same-cycle form, checked as free
    task automatic dr1_sequences(bit allocate);
        bit [1:0]  surface;
        bit [10:0] page;
        bit [10:0] other;
        bit [5:0]  block;
        bit [5:0]  block2;
        bit [23:0] depth;
        bit        culls;
        int        n;
        int        lane_a;
        int        lane_b;
        int        set;
        int        way;
        bit [10:0] victim_page;
        bit [1:0]  victim_surface;
        culls = 1'b0;
        for (int gap = 0; gap <= 2; gap++)
            for (int offset = -2; offset <= 3; offset++)
                for (int burst = 1; burst <= 3; burst += 2)
                    for (int swap = 0; swap < 2; swap++) begin
                        lane_a = (LANES > 1 && swap == 1) ? 1 : 0;
                        lane_b = (LANES > 1) ? 1 - lane_a : -1;
                        block  = 6'($urandom_range(63, 0));
                        block2 = other_block_in_bank(block);
                        depth  = 24'($urandom_range(24'hE00000, 24'h200000));
                        culls  = !culls;

                        if (allocate) begin
                            // fill the set, dirty the victim's blocks, then allocate a new page in its frame
                            set = $urandom_range(7, 0);
                            for (int k = 0; k < 4; k++)
                                send_update(0, 1'b0, flat_update(2'd1, 11'({k[1:0], 3'(set)}), 6'd0, 24'h000000, 24'hFFFFFF));
                            wait_traffic_idle();
                            way            = stim.front.next_victim(set);
                            victim_page    = stim.front.tag_page[set][way];
                            victim_surface = stim.front.tag_surface[set][way];
                            send_update(0, 1'b0, flat_update(victim_surface, victim_page, block, depth - 24'h2000, depth - 24'h1000));
                            send_update(0, 1'b0, flat_update(victim_surface, victim_page, block2, depth - 24'h2000, depth - 24'h1000));
                            wait_traffic_idle();
                            surface = 2'd1;
                            page    = 11'({2'($urandom_range(3, 0)), 1'b1, 3'(set)});
                            while (stim.front.lookup(surface, page) >= 0)
                                page = 11'({2'($urandom_range(3, 0)), 1'b1, 3'(set)});
                            other   = victim_page;
                        end else begin
                            surface = 2'd0;
                            page    = 11'd8;
                            other   = 11'd9;
                        end

                        wait_ports_ready();
                        n = now_cycle() + 3;
                        send_update(n, 1'b1, culls ? flat_update(surface, page, block, depth - 24'h30000, depth - 24'h20000)
                                                   : flat_update(surface, page, block, depth - 24'h100, depth + 24'h100));
                        send_query(lane_a, n + gap, 1'b1, flat_query(surface, page, block, 1'b0, depth));
                        if (gap == 0)
                            send_query(lane_a, n + 1, 1'b1, flat_query(surface, page, block, 1'b0, depth));
                        if (lane_b >= 0) begin
                            for (int k = 0; k < burst; k++)
                                send_query(lane_b, n + gap + offset + k, 1'b1,
                                           flat_query(surface, allocate ? page : other, block2, 1'b0, depth));
                        end
                        wait_traffic_idle();
                        if (allocate) begin
                            // the rest of the new page reads as full range
                            send_query(0, 0, 1'b0, flat_query(surface, page, block2, 1'b0, depth));
                            send_query(0, 0, 1'b0, flat_query(victim_surface, other, block, 1'b1, depth));
                            wait_traffic_idle();
                        end
                    end
    endtask

    task automatic run_conflict();
        stim.pool_clear();
        stim.pool_add(2'd0, 11'd8, 1'b1);
        stim.pool_add(2'd0, 11'd9, 1'b1);
        for (int set = 0; set < 8; set++)
            for (int k = 0; k < 8; k++)
                stim.pool_add(2'd1, 11'({k[2:0], 3'(set)}), 1'b1);
        load_state(4'hF);
        send_update(0, 1'b0, flat_update(2'd0, 11'd8, 6'd0, 24'h000000, 24'hFFFFFF));
        send_update(0, 1'b0, flat_update(2'd0, 11'd9, 6'd0, 24'h000000, 24'hFFFFFF));
        wait_traffic_idle();

        // ordering sequences on one page, then in a frame just allocated
        dr1_sequences(1'b0);
        dr1_sequences(1'b1);

        // random stress on two banks with a handful of pages
        stim.pool_clear();
        stim.pool_add(2'd0, 11'd8, 1'b1);
        stim.pool_add(2'd0, 11'd9, 1'b1);
        stim.pool_add(2'd2, 11'd10, 1'b1);
        stim.pool_add(2'd3, 11'd16, 1'b1);
        stim.pool_add(2'd3, 11'd24, 1'b1);
        load_state(4'hF);
        allocate_pool();
        for (int phase = 0; phase < 6; phase++) begin
            int banks;
            banks = (1 << $urandom_range(7, 0)) | (1 << $urandom_range(7, 0));
            for (int l = 0; l < LANES; l++)
                stim.lane_banks[l] = banks;
            stim.update_banks       = banks;
            stim.hit_percent        = 95;
            stim.update_hit_percent = 95;
            sender_mode             = phase % 3;
            traffic(1'b1, 1'b1, 100 - 10 * phase, 100 - 15 * phase);
            wait_cycles(800);
        end
        traffic(1'b0, 1'b0, 0, 0);
        sender_mode = 0;
        wait_traffic_idle();

        // lanes take turns on a bank, so under full contention on one bank
        // each lane gets an equal share of the results
        for (int bank = 0; bank < 8; bank++) begin
            bit [1:0]  surface;
            bit [10:0] page;
            void'(stim.pick_page(1'b1, surface, page));
            for (int l = 0; l < LANES; l++) begin
                lane_results[l] = 0;
                for (int i = 0; i < 80; i++)
                    send_query(l, 0, 1'b0, stim.make_query(surface, page, stim.block_in(1 << bank), 1'($urandom_range(1, 0))));
            end
            window_results = 0;
            window_start   = now_cycle() + 40;
            window_end     = window_start + 150;
            wait_traffic_idle();
            for (int l = 0; l < LANES; l++)
                if (lane_results[l] * LANES < window_results - 2 * LANES || lane_results[l] * LANES > window_results + 2 * LANES)
                    fail($sformatf("bank %0d under full contention: lane %0d returned %0d of %0d results", bank, l, lane_results[l], window_results));
        end
        window_start = 32'h7FFF_FFFF;
        window_end   = 32'h7FFF_FFFF;
    endtask

    // bank starvation by queries of every lane on one bank
    task automatic starve(int bank, int cycles);
        for (int l = 0; l < LANES; l++)
            stim.lane_banks[l] = 1 << bank;
        stim.hit_percent = 100;
        traffic(1'b1, 1'b0, 100, 0);
        wait_cycles(cycles);
    endtask

    task automatic fill_set(int set, bit [1:0] surface, int count);
        for (int k = 0; k < count; k++)
            send_update(0, 1'b0, flat_update(surface, 11'({k[1:0], 3'(set)}), 6'($urandom_range(63, 0)), 24'h100000, 24'h200000));
        wait_traffic_idle();
    endtask

    task automatic run_alloc();
        bit [10:0] page;
        bit [5:0]  block;
        int        set;
        int        way;

        // pages k*8+set of surface 0 for k < 8: even k resident
        stim.pool_clear();
        for (int s = 0; s < 8; s++)
            for (int k = 0; k < 8; k++)
                stim.pool_add(2'd0, 11'({k[2:0], 3'(s)}), k % 2 == 0 || k < 5);
        load_state(4'hF);

        // DR-13: a query miss on a resident page leaves the set as it was
        for (int s = 0; s < 8; s++) begin
            fill_set(s, 2'd0, 4);
            for (int k = 0; k < 8; k++)
                for (int f = 0; f < 2; f++)
                    send_query(k % LANES, 0, 1'b0, flat_query(2'd0, 11'({k[2:0], 3'(s)}), 6'($urandom_range(63, 0)), 1'(f), 24'h300000));
            wait_traffic_idle();
            send_update(0, 1'b0, flat_update(2'd0, 11'({3'd4, 3'(s)}), 6'd5, 24'h400000, 24'h500000));
            wait_traffic_idle();
            for (int k = 0; k < 5; k++)
                send_query(k % LANES, 0, 1'b0, flat_query(2'd0, 11'({k[2:0], 3'(s)}), 6'd5, 1'b0, 24'h600000));
            wait_traffic_idle();
        end

        // DR-3: non-resident updates into a full set evict nothing
        for (int s = 0; s < 8; s++) begin
            for (int k = 0; k < 12; k++)
                send_update(0, 1'b0, flat_update(2'd0, 11'({(k % 2 == 0) ? 3'd5 : 3'd7, 3'(s)}), 6'($urandom_range(63, 0)), 24'h0, 24'h10));
            for (int k = 0; k < 8; k++)
                send_query(k % LANES, 0, 1'b0, flat_query(2'd0, 11'({k[2:0], 3'(s)}), 6'($urandom_range(63, 0)), 1'b1, 24'h080000));
            wait_traffic_idle();
        end

        // DR-2: eviction while writes to the victim wait under bank starvation
        for (int round = 0; round < 16; round++) begin
            int        bank;
            int        buffered;
            bit [10:0] newcomer;
            bit [5:0]  block2;
            set      = $urandom_range(7, 0);
            fill_set(set, 2'd0, 4);
            way      = stim.front.next_victim(set);
            page     = stim.front.tag_page[set][way];
            block    = 6'($urandom_range(63, 0));
            bank     = bank_of(block);
            buffered = 1 + round % 3;
            newcomer = 11'({3'd4, 3'(set)});
            if (stim.front.lookup(2'd0, newcomer) >= 0)
                newcomer = 11'({3'd6, 3'(set)});
            block2 = (round % 2 == 0) ? other_block_in_bank(block) : 6'($urandom_range(63, 0));
            starve(bank, 12);
            for (int k = 0; k < buffered; k++)
                send_update(0, 1'b0, flat_update(2'd0, page, k == 0 ? block : other_block_in_bank(block), 24'h700000, 24'h700100));
            send_update(0, 1'b0, flat_update(2'd0, newcomer, block2, 24'h100000, 24'h100100));
            wait_cycles(40);
            traffic(1'b0, 1'b0, 0, 0);
            wait_traffic_idle();
            for (int f = 0; f < 2; f++) begin
                send_query(0, 0, 1'b0, flat_query(2'd0, newcomer, block, 1'(f), 24'h7FFFFF));
                send_query(LANES - 1, 0, 1'b0, flat_query(2'd0, newcomer, block2, 1'(f), 24'h7FFFFF));
                send_query(0, 0, 1'b0, flat_query(2'd0, page, block, 1'(f), 24'h000000));
            end
            wait_traffic_idle();
        end
        for (int l = 0; l < LANES; l++)
            stim.lane_banks[l] = 8'hFF;

        // random misses, allocations and evictions with six pages a set
        stim.pool_random(6, 60);
        load_state(4'hF);
        stim.hit_percent        = 60;
        stim.update_hit_percent = 50;
        for (int phase = 0; phase < 4; phase++) begin
            sender_mode = phase % 3;
            traffic(1'b1, 1'b1, 90, 90 - 20 * phase);
            wait_cycles(1000);
        end
        traffic(1'b0, 1'b0, 0, 0);
        sender_mode = 0;
        wait_traffic_idle();
    endtask

    // every ring operation with traffic running
    task automatic ring_ops(int count);
        for (int i = 0; i < count; i++) begin
            bit [7:0]  word;
            bit [3:0]  slice;
            int        choice;
            choice = $urandom_range(11, 0);
            word   = 8'({2'($urandom_range(3, 0)), 6'($urandom_range(1, 0))});
            slice  = ($urandom_range(3, 0) == 0) ? 4'({1'b1, 3'($urandom_range(7, 0))}) : 4'd0;
            case (choice)
                0: ring_send(OP_CFG_WRITE, slice, 8'd0, {$urandom_range(15, 0) == 0 ? 28'd0 : 28'($urandom), 4'($urandom_range(15, 0) | 4'h3)});
                1: ring_send(OP_CFG_READ,  slice, 8'd0, $urandom);
                2: ring_send(OP_CFG_WRITE, slice, 8'($urandom_range(255, 1)), $urandom);
                3: ring_send(OP_CFG_READ,  slice, 8'($urandom_range(255, 1)), $urandom);
                4: ring_send(OP_RES_WRITE, slice, word, $urandom);
                5: ring_send(OP_RES_READ,  slice, word, $urandom);
                6: ring_send(OP_CLEAR,     slice, 8'($urandom_range(3, 0)), $urandom);
                7: ring_send(OP_NONE,      slice, 8'($urandom), $urandom);
                8: ring_send(3'd6,         slice, 8'($urandom), $urandom);
                9: ring_send(3'd7,         slice, 8'($urandom), $urandom);
                10: ring_send(3'($urandom_range(5, 1)), 4'($urandom_range(7, 1)), 8'($urandom_range(3, 0)), $urandom);
                default: ring_send(OP_CFG_WRITE, slice, 8'd0, 32'hF);
            endcase
            ring_out_percent = $urandom_range(3, 0) == 0 ? 30 : 100;
            wait_ring_idle();
        end
        ring_out_percent = 100;
    endtask

    task automatic run_ring();
        bit [10:0] page;
        bit [5:0]  block;
        int        set;
        int        way;

        stim.pool_random(4, 80);
        load_state(4'hF);
        allocate_pool();

        // every operation under traffic, with allocations between the commands
        stim.hit_percent        = 80;
        stim.update_hit_percent = 70;
        traffic(1'b1, 1'b1, 80, 80);
        ring_ops(40);
        traffic(1'b0, 1'b0, 0, 0);
        wait_traffic_idle();
        load_state(4'hF);
        allocate_pool();

        // DR-2: residency write and clear while writes to the page wait
        for (int round = 0; round < 8; round++) begin
            int        bank;
            bit [1:0]  surface;
            set     = $urandom_range(7, 0);
            page    = 11'({3'd0, 3'(set)});
            surface = 2'd3;
            send_update(0, 1'b0, flat_update(surface, page, 6'd0, 24'h100000, 24'h100100));
            ring_send(OP_RES_WRITE, 4'd0, {surface, 6'd0}, 32'hFFFF_FFFF);
            wait_ring_idle();
            send_update(0, 1'b0, flat_update(surface, page, 6'd1, 24'h100000, 24'h100100));
            wait_traffic_idle();
            block = 6'($urandom_range(63, 0));
            bank  = bank_of(block);
            starve(bank, 12);
            send_update(0, 1'b0, flat_update(surface, page, block, 24'h700000, 24'h700100));
            wait_cycles(4);
            if (round % 2 == 0)
                ring_send(OP_CLEAR, 4'd0, {6'd0, surface}, 32'd0);
            else
                ring_send(OP_RES_WRITE, 4'd0, {surface, 6'd0}, 32'hFFFF_FFFF);
            wait_ring_idle();
            wait_cycles(20);
            traffic(1'b0, 1'b0, 0, 0);
            wait_traffic_idle();
            send_update(0, 1'b0, flat_update(surface, page, other_block_in_bank(block), 24'h100000, 24'h100100));
            wait_traffic_idle();
            for (int f = 0; f < 2; f++)
                send_query(0, 0, 1'b0, flat_query(surface, page, block, 1'(f), 24'h000000));
            wait_traffic_idle();
        end
        for (int l = 0; l < LANES; l++)
            stim.lane_banks[l] = 8'hFF;

        // residency writes under update misses every cycle
        stim.pool_random(6, 30);
        load_state(4'hF);
        stim.update_hit_percent = 0;
        stim.hit_percent        = 50;
        traffic(1'b1, 1'b1, 60, 100);
        for (int i = 0; i < 10; i++) begin
            bit [7:0] word;
            word = 8'({2'($urandom_range(3, 0)), 6'($urandom_range(1, 0))});
            ring_send(OP_RES_WRITE, 4'd0, word, $urandom);
            ring_send(OP_RES_READ, 4'd0, word, 32'd0);
            wait_ring_idle();
            wait_cycles($urandom_range(30, 0));
        end
        traffic(1'b0, 1'b0, 0, 0);
        wait_traffic_idle();

        // DR-14: commands in the first ring cycle after a core reset, met by the zero fill
        for (int round = 0; round < 3; round++) begin
            core_reset_at = now_cycle() + 2;
            wait_cycles(2 + CORE_RESET_CYCLES);
            ring_send(OP_RES_WRITE, 4'd0, 8'h00, 32'hA5A5_0F0F);
            ring_send(OP_CFG_WRITE, 4'd0, 8'd0, 32'h0000_0007);
            ring_send(OP_RES_READ, 4'd0, 8'h00, 32'd0);
            ring_send(OP_CFG_READ, 4'd0, 8'd0, 32'd0);
            ring_send(OP_RES_WRITE, 4'd0, 8'h40, 32'hFFFF_0000);
            ring_send(OP_RES_READ, 4'd0, 8'h40, 32'd0);
            ring_send(OP_CLEAR, 4'd1, 8'h01, 32'd0);
            ring_send(OP_CLEAR, 4'd0, 8'h01, 32'd0);
            wait_ports_ready();
            wait_ring_idle();
            stim.pool_random(4, 50);
            load_state(4'hF);
            stim.update_hit_percent = 30;
            traffic(1'b1, 1'b1, 50, 80);
            ring_ops(6);
            traffic(1'b0, 1'b0, 0, 0);
            wait_traffic_idle();
        end

        // A read waits in the node through the zero fill and is lost to a
        // ring reset alone. The packets after it arrive before the fill
        // ends, and each must be applied once with its own read data.
        for (int round = 0; round < 3; round++) begin
            bit [3:0] enables;
            int       count;
            enables       = 4'($urandom_range(14, 1));
            core_reset_at = now_cycle() + 2;
            wait_cycles(2 + CORE_RESET_CYCLES - 16);
            ring_send((round % 2 == 0) ? OP_CFG_READ : OP_RES_READ, 4'd0, 8'h00, 32'd0);
            while (!ring_busy)
                @(negedge clk);
            wait_cycles(30 + 11 * round);
            count = ring_resets;
            ring_reset_from(now_cycle() + 1);
            while (ring_resets == count || ring_rst_n !== 1'b1)
                @(negedge clk);
            ring_send(OP_CFG_WRITE, 4'd0, 8'd0, {28'd0, enables});
            ring_send(OP_CFG_READ, 4'd0, 8'd0, 32'd0);
            ring_send(OP_RES_READ, 4'd0, 8'h01, 32'd0);
            wait_ports_ready();
            wait_ring_idle();
        end
        load_state(4'hF);
    endtask

    // ------------------------------------------------------------------
    // Ring command on the page of a sure hit in U1
    // ------------------------------------------------------------------

    // window of offsets, from the fall of update_ready that a command
    // causes to the acceptance of the covered update, that every command
    // must meet
    localparam int COVER_FIRST   = -6;
    localparam int COVER_LAST    = 3;
    localparam int COVER_OFFSETS = COVER_LAST - COVER_FIRST + 1;

    // page 8 of surface 0 (covered) and of surface 1 (new) share set 0,
    // and page 1 of surface 2 holds the lanes on the bank of the block
    localparam bit [10:0] COVER_PAGE  = 11'd8;
    localparam bit [10:0] COVER_OTHER = 11'd1;

    // A packet sent on an idle ring; first is the cycle in which it is
    // first presented at ring_in. The slice lowers update_ready only a few
    // cycles after it takes the packet, sooner than the bench learns of
    // the transfer, so the sweep counts from the presentation.
    task automatic cover_send(bit [2:0] op, bit [7:0] addr, bit [31:0] data, output int first);
        wait_ring_idle();
        ring_send(op, 4'd0, addr, data);
        while (!ring_in_valid)
            @(negedge clk);
        first = now_cycle();
    endtask

    function int cover_fall(int first, string what);
        if (ready_fall <= first) begin
            fail($sformatf("update_ready did not fall for the %s presented in cycle %0d", what, first));
            return first;
        end
        return ready_fall;
    endfunction

    // One round. The covered page is allocated with bounds in one block,
    // and the command is sent to it: a clear of its surface, or a
    // residency write that makes it non-resident. An update to that block
    // of the page, a sure hit until the command is applied, is accepted at
    // offset aim from the fall of update_ready, and the new page of the
    // other surface is allocated in the next cycle with bounds in another
    // block. The lanes meanwhile keep the block's bank busy and query the
    // new page at the swept block, which must read full range whichever
    // side of the command each update fell on. After the residency write
    // the covered page has left the tags on either side, and so it must
    // miss; after a clear it may come back. The next round starts by
    // removing both pages.
    task automatic cover_round(bit clear, int aim, output int offset);
        bit [5:0]  block;
        bit [5:0]  block2;
        int        first;
        int        delay;
        int        at;

        block  = 6'($urandom_range(63, 0));
        block2 = 6'($urandom_range(63, 0));
        while (bank_of(block2) == bank_of(block))
            block2 = 6'($urandom_range(63, 0));

        cover_send(OP_CLEAR, 8'd1, 32'd0, first);
        cover_send(OP_RES_WRITE, 8'h00, 32'd1 << COVER_PAGE[4:0], first);
        wait_ring_idle();
        delay = cover_fall(first, "residency write") - first;
        send_update(0, 1'b0, split_update(2'd0, COVER_PAGE, block));
        send_update(0, 1'b0, high_update(2'd2, COVER_OTHER, block));
        wait_traffic_idle();

        if (clear)
            cover_send(OP_CLEAR, 8'd0, 32'd0, first);
        else
            cover_send(OP_RES_WRITE, 8'h00, 32'd0, first);
        at = first + delay + aim;
        if (at <= now_cycle())
            fail($sformatf("cover sweep: cycle %0d for offset %0d has passed", at, aim));
        forced_accepted = 0;
        send_update(at, 1'b1, low_update(2'd0, COVER_PAGE, block), 1'b1);
        send_update(at + 1, 1'b1, split_update(2'd1, COVER_PAGE, block2), 1'b1);
        for (int d = 1; d <= 3; d++)
            for (int l = 1; l < LANES; l++)
                send_query(l, at + d, 1'b1, mid_query(2'd2, COVER_OTHER, block));
        for (int d = 2; d <= 4; d++)
            send_query(0, at + d, 1'b1, mid_query(2'd1, COVER_PAGE, block));
        send_query(0, at + 6, 1'b1, mid_query(2'd0, COVER_PAGE, block));
        wait_traffic_idle();
        wait_ring_idle();
        offset = (forced_accepted > 0 ? forced_accepted : at) - cover_fall(first, clear ? "clear" : "residency write");
        if (trace)
            $display("trace %0d cover round %s block %0d: command presented in %0d, offset %0d aimed at %0d",
                     now_cycle(), clear ? string'("clear") : string'("residency write"), block, first, offset, aim);

        // what the command left in the set
        send_query(0, 0, 1'b0, mid_query(2'd1, COVER_PAGE, block));
        send_query(1, 0, 1'b0, mid_query(2'd1, COVER_PAGE, block2));
        if (!clear)
            send_query(2, 0, 1'b0, mid_query(2'd0, COVER_PAGE, block));
        wait_traffic_idle();
    endtask

    // Each command in turn, until every offset of the window is met.
    task automatic run_covered();
        ring_send(OP_CFG_WRITE, 4'd0, 8'd0, 32'hF);
        ring_send(OP_RES_WRITE, 4'd0, 8'h40, 32'd1 << COVER_PAGE[4:0]);
        ring_send(OP_RES_WRITE, 4'd0, 8'h80, 32'd1 << COVER_OTHER[4:0]);
        wait_ring_idle();
        send_update(0, 1'b0, high_update(2'd2, COVER_OTHER, 6'd0));
        wait_traffic_idle();
        for (int clear = 0; clear < 2; clear++) begin
            bit    met [COVER_OFFSETS];
            int    rounds;
            int    bias;
            int    missing;
            string what;
            what   = clear ? "clear" : "residency write";
            rounds = 0;
            bias   = 0;
            foreach (met[i])
                met[i] = 1'b0;
            for (int target = COVER_FIRST; target <= COVER_LAST; target++)
                while (!met[target - COVER_FIRST] && rounds < 3 * COVER_OFFSETS) begin
                    int offset;
                    cover_round(1'(clear), target - bias, offset);
                    rounds++;
                    bias = offset - (target - bias);
                    if (offset >= COVER_FIRST && offset <= COVER_LAST)
                        met[offset - COVER_FIRST] = 1'b1;
                end
            missing = 0;
            foreach (met[i])
                if (!met[i])
                    missing++;
            $display("cover sweep, %s: %0d of %0d offsets from %0d to %0d met in %0d rounds",
                     what, COVER_OFFSETS - missing, COVER_OFFSETS, COVER_FIRST, COVER_LAST, rounds);
            if (missing > 0)
                fail($sformatf("cover sweep, %s: %0d offsets of the window never met", what, missing));
        end
    endtask

    // ------------------------------------------------------------------
    // Update in U1 while a residency write removes its page
    // ------------------------------------------------------------------

    // page 8 of surface 0 (word 0x00) is removed, page 1 of surface 2
    // (word 0x80) stays in the tags
    localparam bit [10:0] STALE_PAGE   = 11'd8;
    localparam bit [10:0] STALE_OTHER  = 11'd1;
    localparam int        STALE_ROUNDS = 4;

    // mid-way through the high phase, after update_ready has settled and
    // before the falling edge at which the port is driven
    task automatic stale_edge();
        @(posedge clk);
        #(clk_high_ns / 2.0);
    endtask

    // an update for the current cycle, driven at its falling edge
    function void stale_present(update_t u);
        send_update(now_cycle(), 1'b1, u, 1'b1);
    endfunction

    function string stale_lead_text(int lead);
        case (lead)
            0:       return "idle before";
            1:       return "sure hits before";
            2:       return "covered updates before, idle at the fall";
            default: return "covered updates before, a sure hit at the fall";
        endcase
    endfunction

    // One round. The page is made resident and allocated, then a residency
    // write makes it non-resident. An update U to the page is presented in
    // the cycle in which the command uses the residency port, so U sits in
    // U1 while the command removes the page's tag. That cycle is the fall
    // of update_ready when the port was idle or carried sure hits on the
    // other page, and the cycle after it when the port carried updates to
    // the page, on which the command waits. Ready rises two cycles after
    // it, which confirms the aim. Whichever side of the command U falls
    // on, the page misses afterwards: before it, U writes the page and
    // loses it to the command; after it, U reads the new word and is
    // dropped. A U that skips that read and takes the RAM's unknown read
    // data, all ones under +resid_unknown, allocates the page instead.
    task automatic stale_round(int lead, int tag, output bit met);
        bit [5:0] block;
        int       sent;
        int       fall;
        int       rise;
        int       aimed;
        int       accepted;
        update_t  u;

        block = 6'($urandom_range(63, 0));
        u     = low_update(2'd0, STALE_PAGE, block);

        wait_ring_idle();
        ring_send(OP_RES_WRITE, 4'd0, 8'h00, 32'd1 << STALE_PAGE[4:0]);
        wait_ring_idle();
        send_update(0, 1'b0, high_update(2'd0, STALE_PAGE, other_block_in_bank(block)));
        wait_traffic_idle();

        ring_send(OP_RES_WRITE, 4'd0, 8'h00, 32'd0);
        sent = now_cycle();
        fall = 0;
        while (fall == 0) begin
            stale_edge();
            if (update_ready !== 1'b1)
                fall = now_cycle();
            else if (now_cycle() > sent + RING_WATCHDOG)
                break;
            else if (lead == 1)
                stale_present(high_update(2'd2, STALE_OTHER, 6'($urandom_range(63, 0))));
            else if (lead >= 2)
                stale_present(high_update(2'd0, STALE_PAGE, 6'($urandom_range(63, 0))));
        end
        if (fall == 0) begin
            fail($sformatf("stale reads, %s: update_ready did not fall for the residency write sent in cycle %0d",
                           stale_lead_text(lead), sent));
            met = 1'b0;
            return;
        end

        if (lead >= 2) begin
            if (lead == 3)
                stale_present(high_update(2'd2, STALE_OTHER, 6'($urandom_range(63, 0))));
            stale_edge();
        end
        stale_present(u);
        aimed    = now_cycle();
        accepted = 0;
        rise     = 0;
        while (rise == 0 && now_cycle() < aimed + 16) begin
            stale_edge();
            if (accepted == 0 && update_valid && update_surface == u.surface && update_page == u.page &&
                update_block == u.block && update_max == u.max)
                accepted = now_cycle() - 1;
            if (update_ready === 1'b1)
                rise = now_cycle();
        end
        met = accepted == aimed && rise == accepted + 2;
        if (trace || !met)
            $display("stale reads, %s: command sent in cycle %0d, update_ready low from %0d to %0d, update presented in %0d, accepted in %0d",
                     stale_lead_text(lead), sent, fall, rise - 1, aimed, accepted);
        wait_ring_idle();
        wait_traffic_idle();

        send_tagged(0, 0, 1'b0, tag, mid_query(2'd0, STALE_PAGE, block));
        send_query(LANES - 1, 0, 1'b0, mid_query(2'd2, STALE_OTHER, block));
        wait_traffic_idle();
        if (!directed.exists(tag) || !directed[tag].has_result)
            fail($sformatf("stale reads, %s: the query to the removed page has no result", stale_lead_text(lead)));
        else if (directed[tag].mask !== 4'd0)
            fail($sformatf("stale reads, %s: the removed page s0 p%0d block %0d returned mask %h in cycle %0d, expected 0; the update accepted in cycle %0d allocated it",
                           stale_lead_text(lead), STALE_PAGE, block, directed[tag].mask, directed[tag].result_cycle, accepted));
    endtask

    // Each lead-in in turn. The run needs read data that is not zero in
    // the cycles without a read, or an update that uses it goes unseen.
    task automatic run_stale();
        bit [31:0] unknown_word;
        if (!$value$plusargs("resid_unknown=%h", unknown_word) || !unknown_word[STALE_PAGE[4:0]]) begin
            fail($sformatf("test=stale needs +resid_unknown=HEX with bit %0d set", STALE_PAGE[4:0]));
            return;
        end
        ring_send(OP_CFG_WRITE, 4'd0, 8'd0, 32'hF);
        ring_send(OP_RES_WRITE, 4'd0, 8'h80, 32'd1 << STALE_OTHER[4:0]);
        wait_ring_idle();
        send_update(0, 1'b0, high_update(2'd2, STALE_OTHER, 6'd0));
        wait_traffic_idle();
        for (int lead = 0; lead < 4; lead++) begin
            int count;
            count = 0;
            for (int round = 0; round < STALE_ROUNDS; round++) begin
                bit met;
                stale_round(lead, 1 + lead * STALE_ROUNDS + round, met);
                if (met)
                    count++;
            end
            $display("stale reads, %s: %0d of %0d rounds took the update in the cycle of the command's residency access",
                     stale_lead_text(lead), count, STALE_ROUNDS);
            if (count != STALE_ROUNDS)
                fail($sformatf("stale reads, %s: %0d rounds missed the cycle of the residency access",
                               stale_lead_text(lead), STALE_ROUNDS - count));
        end
    endtask

    // DR-11: buckets at 0, 0xFFFFFF and equal buckets, both tests
    task automatic run_bucket();
        bit [23:0] values[12];
        bit [10:0] page;
        values = '{24'h000000, 24'h0000FF, 24'h000100, 24'h0001FF, 24'h123400, 24'h1234FF,
                   24'h123500, 24'hFFFE00, 24'hFFFEFF, 24'hFFFF00, 24'hFFFF7F, 24'hFFFFFF};
        stim.pool_clear();
        stim.pool_add(2'd2, 11'd100, 1'b1);
        load_state(4'hF);
        page = 11'd100;

        // stored bounds from the table, queries at every table value
        for (int low = 0; low < 12; low++)
            for (int high = low; high < 12; high += 2) begin
                bit [5:0] block;
                block = 6'($urandom_range(63, 0));
                send_update(0, 1'b0, flat_update(2'd2, page, block, values[low], values[high]));
                for (int v = 0; v < 12; v++)
                    for (int f = 0; f < 2; f++)
                        for (int l = 0; l < LANES; l++)
                            send_query(l, 0, 1'b0, flat_query(2'd2, page, block, 1'(f), values[v]));
                wait_traffic_idle();
            end

        // Planes whose deciding corner lies on a bucket edge, against stored
        // bounds one bucket away, so that an error of any size in the plane
        // arithmetic moves the corner across the edge and changes the mask.
        for (int batch = 0; batch < 16; batch++) begin
            query_t cases[16];
            for (int i = 0; i < 16; i++) begin
                query_t  q;
                update_t u;
                longint  dx;
                longint  dy;
                longint  z;
                longint  depth;
                int      t;
                int      cx;
                int      cy;
                int      span;
                bit      high_edge;
                bit [15:0] bucket;
                do begin
                    span      = (i % 3 == 0) ? 24'h0000FF : (i % 3 == 1) ? 24'h00FFFF : 24'h0FFFFF;
                    dx        = signed_range(span);
                    dy        = signed_range(span);
                    q.func    = 1'($urandom_range(1, 0));
                    t         = $urandom_range(3, 0);
                    cx        = ((dx >= 0) == (q.func == 1'b0)) ? 8 * (t % 2) : 8 * (t % 2) + 7;
                    cy        = ((dy >= 0) == (q.func == 1'b0)) ? 8 * (t / 2) : 8 * (t / 2) + 7;
                    bucket    = 16'($urandom_range(16'hFEFF, 16'h0100));
                    high_edge = 1'($urandom_range(1, 0));
                    depth     = longint'({bucket, high_edge ? 8'hFF : 8'h00});
                    z         = depth - cx * dx - cy * dy;
                end while (z < 0 || z > 24'hFFFFFF);
                q.surface = 2'd2;
                q.page    = page;
                q.block   = 6'(batch * 4 + i / 4) ^ 6'(i % 4 << 4);
                q.z0      = 24'(z);
                q.dzdx    = 24'(dx);
                q.dzdy    = 24'(dy);
                q.zmin    = 24'h000000;
                q.zmax    = 24'hFFFFFF;
                cases[i]  = q;
                u.surface = q.surface;
                u.page    = q.page;
                u.block   = q.block;
                for (int k = 0; k < 4; k++) begin
                    u.min[24*k +: 24] = 24'($urandom_range(24'h7FFFFF, 0));
                    u.max[24*k +: 24] = 24'($urandom_range(24'hFFFFFF, 24'h800000));
                end
                if (q.func == 1'b0) begin
                    u.min[24*t +: 24] = 24'h000000;
                    u.max[24*t +: 24] = {high_edge ? bucket : bucket - 16'd1, 8'($urandom)};
                end else begin
                    u.min[24*t +: 24] = {high_edge ? bucket + 16'd1 : bucket, 8'($urandom)};
                    u.max[24*t +: 24] = 24'hFFFFFF;
                end
                send_update(0, 1'b0, u);
            end
            wait_traffic_idle();
            for (int i = 0; i < 16; i++)
                for (int l = 0; l < LANES; l++)
                    send_query(l, 0, 1'b0, cases[i]);
            wait_traffic_idle();
        end

        // tiles with different bounds, planes crossing both ends, range clamps
        for (int i = 0; i < 400; i++) begin
            update_t  u;
            query_t   q;
            bit [5:0] block;
            block = 6'($urandom_range(63, 0));
            u.surface = 2'd2;
            u.page    = page;
            u.block   = block;
            for (int t = 0; t < 4; t++) begin
                bit [23:0] a;
                bit [23:0] b;
                a = values[$urandom_range(11, 0)];
                b = values[$urandom_range(11, 0)];
                u.min[24*t +: 24] = (a < b) ? a : b;
                u.max[24*t +: 24] = (a < b) ? b : a;
            end
            if (i % 4 == 0)
                send_update(0, 1'b0, u);
            q.surface = 2'd2;
            q.page    = page;
            q.block   = block;
            q.func    = 1'($urandom_range(1, 0));
            q.z0      = values[$urandom_range(11, 0)] ^ 24'($urandom_range(3, 0));
            case ($urandom_range(3, 0))
                0: begin q.dzdx = 24'h7FFFFF; q.dzdy = 24'h800000; end
                1: begin q.dzdx = 24'h800000; q.dzdy = 24'h800000; end
                2: begin q.dzdx = 24'(signed_range(16'h100)); q.dzdy = 24'(signed_range(16'h100)); end
                default: begin q.dzdx = 24'($urandom); q.dzdy = 24'($urandom); end
            endcase
            q.zmin = ($urandom_range(1, 0) == 0) ? 24'h000000 : values[$urandom_range(11, 0)];
            q.zmax = ($urandom_range(1, 0) == 0) ? 24'hFFFFFF : values[$urandom_range(11, 0)];
            send_query(i % LANES, 0, 1'b0, q);
            if (i % 16 == 15)
                wait_traffic_idle();
        end
        wait_traffic_idle();
        bucket_bits(page);
    endtask

    // Every bit of the stored bounds on every lane, read from every bank
    // and forwarded from every write-buffer slot. A less test on bucket q
    // meets maxima q (no cull) and q-1 (cull) in alternate tiles, and q has
    // bit i set and the bits below it clear, so that bit i of either
    // maximum stuck at either value changes the mask. A greater test on
    // bucket q meets minima q+1 (cull) and q (no cull), with bit i of q
    // clear and the bits below it set. Six updates in a row take the six
    // slots, each met by a query in the next cycle, so that the query
    // finds it still buffered. Each lane meets each slot in one of three
    // rounds, and reads back every bank over the rounds.
    task automatic bucket_bits(bit [10:0] page);
        int steps;
        int slots;

        // variable bounds, so that Verilator keeps loops instead of unrolling them
        steps = 16 * 2 * 2 * 3;
        slots = 6;
        for (int step = 0; step < steps; step++) begin
            int        i;
            bit        func;
            int        swap;
            int        round;
            int        n;
            bit [15:0] above;
            bit [15:0] q;
            bit [5:0]  block[6];
            update_t   u;
            i     = step / 12;
            func  = 1'(step / 6 % 2);
            swap  = step / 3 % 2;
            round = step % 3;
            above = 16'($urandom) & ~((16'd2 << i) - 16'd1);
            q     = func ? (above | ((16'd1 << i) - 16'd1)) : (above | (16'd1 << i));
            u.surface = 2'd2;
            u.page    = page;
            for (int t = 0; t < 4; t++) begin
                if (func == 1'b0) begin
                    u.min[24*t +: 24] = 24'h000000;
                    u.max[24*t +: 24] = {((t + swap) % 2 == 0) ? q : q - 16'd1, 8'($urandom)};
                end else begin
                    u.min[24*t +: 24] = {((t + swap) % 2 == 0) ? q + 16'd1 : q, 8'($urandom)};
                    u.max[24*t +: 24] = 24'hFFFFFF;
                end
            end
            for (int k = 0; k < slots; k++) begin
                bit [2:0] by;
                by       = 3'($urandom_range(7, 0));
                block[k] = {by, by ^ 3'(k + 2 * round)};
            end

            wait_ports_ready();
            n = now_cycle() + 3;
            for (int k = 0; k < slots; k++) begin
                u.block = block[k];
                send_update(n + k, 1'b1, u);
                send_query((k + round) % LANES, n + k + 1, 1'b1, flat_query(2'd2, page, block[k], func, {q, 8'($urandom)}));
            end
            wait_traffic_idle();
            for (int k = 0; k < slots; k++)
                for (int l = 0; l < query_items.size(); l++)
                    send_query(l, 0, 1'b0, flat_query(2'd2, page, block[k], func, {q, 8'($urandom)}));
            wait_traffic_idle();
        end
    endtask

    // a packet that changes state, for the reset sweeps
    function void sweep_packet(int index);
        case (index % 5)
            0: ring_send(OP_CFG_WRITE, 4'd0, 8'd0, 32'($urandom_range(15, 0)));
            1: ring_send(OP_RES_WRITE, 4'd0, 8'({2'($urandom_range(3, 0)), 6'($urandom_range(1, 0))}), $urandom);
            2: ring_send(OP_CLEAR, 4'd0, 8'($urandom_range(3, 0)), 32'd0);
            3: ring_send(OP_CFG_READ, 4'd0, 8'd0, 32'd0);
            default: ring_send(OP_RES_READ, 4'd0, 8'({2'($urandom_range(3, 0)), 6'($urandom_range(1, 0))}), 32'd0);
        endcase
    endfunction

    // after a reset: the handshake passes fresh commands and applies each once
    task automatic after_reset_checks(bit core);
        bit [31:0] value;
        if (core)
            wait_ports_ready();
        wait_ring_idle();
        value = $urandom;
        ring_send(OP_CFG_WRITE, 4'd0, 8'd0, {28'd0, value[3:0]});
        ring_send(OP_CFG_READ, 4'd0, 8'd0, 32'd0);
        ring_send(OP_RES_WRITE, 4'd0, 8'h3F, value);
        ring_send(OP_RES_READ, 4'd0, 8'h3F, 32'd0);
        wait_ring_idle();
        if (core) begin
            load_state(4'hF);
            allocate_pool();
        end else begin
            ring_send(OP_CFG_WRITE, 4'd0, 8'd0, 32'hF);
            wait_ring_idle();
        end
    endtask

    // kind: 1 core, 2 ring, 3 both
    task automatic reset_sweep(int kind);
        int transit;
        int step;
        int offsets;

        stim.pool_random(4, 70);
        load_state(4'hF);
        allocate_pool();
        stim.hit_percent        = 80;
        stim.update_hit_percent = 80;

        // length of one transfer without a reset
        traffic(1'b1, 1'b1, 70, 70);
        sweep_packet(0);
        wait_ring_idle();
        transit = ring_last_transit;
        // every core cycle of the transfer, or every ring cycle twice at random phases
        step    = (kind == 2) ? 11 : 1;
        offsets = (kind == 2) ? 2 * (transit / step + 3) : transit / step + 3;
        $display("reset sweep: transfer of %0d cycles, %0d offsets", transit, offsets);

        for (int i = 0; i < offsets; i++) begin
            int first;
            int core_count;
            int ring_count;
            // mid-traffic, from the state that the traffic left
            traffic(1'b1, 1'b1, 70, 70);
            wait_cycles($urandom_range(40, 5));
            sweep_packet(i);
            while (!ring_busy)
                @(negedge clk);
            first = ring_accept_cyc;
            while (now_cycle() < first + (i % (transit / step + 3)) * step + (kind == 2 ? $urandom_range(10, 0) : 0) - 1)
                @(negedge clk);
            core_count = core_resets;
            ring_count = ring_resets;
            if (kind != 2)
                core_reset_at = now_cycle() + 1;
            if (kind != 1)
                ring_reset_from(now_cycle() + (kind == 3 ? $urandom_range(3, 0) : 1));

            // accesses queued during the resets go in the first cycle that allows them
            if (kind != 1)
                sweep_packet(i + 1);
            if (kind != 2) begin
                while (core_resets == core_count)
                    @(negedge clk);
                traffic(1'b0, 1'b0, 0, 0);
                wait_cycles(1);
                sweep_packet(i + 2);
                for (int l = 0; l < LANES; l++)
                    send_query(l, 0, 1'b0, stim.gen_query(l));
                send_update(0, 1'b0, stim.gen_update());
                first_access = 0;
                first_credit = 0;
            end
            if (kind != 1) begin
                while (ring_resets == ring_count || ring_rst_n !== 1'b1)
                    @(negedge clk);
            end
            if (kind != 2) begin
                wait_ports_ready();
                if (sender_mode == 0 && first_access != first_credit)
                    fail($sformatf("first access after the core reset in cycle %0d, credit from cycle %0d", first_access, first_credit));
            end
            after_reset_checks(kind != 2);
        end
        traffic(1'b0, 1'b0, 0, 0);
        wait_traffic_idle();
    endtask

    // everything at random
    task automatic run_mixed();
        stim.pool_random(5, 70);
        load_state(4'hF);
        allocate_pool();
        for (int phase = 0; phase < 8; phase++) begin
            int banks;
            banks = (phase % 2 == 0) ? 8'hFF : ((1 << $urandom_range(7, 0)) | (1 << $urandom_range(7, 0)) | (1 << $urandom_range(7, 0)));
            for (int l = 0; l < LANES; l++)
                stim.lane_banks[l] = banks;
            stim.update_banks       = banks;
            stim.hit_percent        = $urandom_range(100, 50);
            stim.update_hit_percent = $urandom_range(100, 30);
            sender_mode             = $urandom_range(2, 0);
            traffic(1'b1, 1'b1, $urandom_range(100, 30), $urandom_range(100, 30));
            ring_ops(4);
            wait_cycles(300);
        end
        traffic(1'b0, 1'b0, 0, 0);
        sender_mode = 0;
        wait_traffic_idle();
    endtask

    // ==================================================================
    // Bank-conflict stress
    // ==================================================================

    // Two resident pages. Each tile of an update holds low or high bounds
    // at random, so that a flat query at mid depth returns a mask that
    // shows which update it saw.
    localparam int STRESS_BANK   = 5;
    localparam int STRESS_CYCLES = 1500;

    bit [1:0]  stress_surface[2] = '{2'd1, 2'd2};
    bit [10:0] stress_page[2]    = '{11'd19, 11'd44};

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

    function query_t stress_query(int bank);
        int       index;
        bit       func;
        bit [5:0] block;
        index = $urandom_range(1, 0);
        func  = 1'($urandom_range(1, 0));
        block = stim.block_in(1 << bank);
        if ($urandom_range(3, 0) == 0)
            return stim.make_query(stress_surface[index], stress_page[index], block, func);
        return flat_query(stress_surface[index], stress_page[index], block, func, 24'h800000);
    endfunction

    // One phase. Lane l queries bank lane_bank[l] back to back while
    // updates to STRESS_BANK come as fast as credit allows. The lanes and
    // the updates then stop, and the slice drains. The results, the
    // results without a bank conflict and the updates accepted in the
    // phase are given back.
    task automatic stress_phase(string what, int lane_bank[LANES], output int results, output int clean, output int accepted);
        int start;
        int stop;
        int results_before;
        int clean_before;
        int longest_before;
        int clean_longest_before;
        int low;
        int low_longest;

        wait_traffic_idle();
        results_before        = chk.results;
        clean_before          = chk.latency_checked;
        longest_before        = chk.max_latency;
        clean_longest_before  = chk.max_clean_latency;
        chk.max_latency       = 0;
        chk.max_clean_latency = 0;
        low                   = 0;
        low_longest           = 0;
        start                 = now_cycle();
        while (now_cycle() < start + STRESS_CYCLES) begin
            for (int l = 0; l < query_items.size(); l++)
                while (query_items[l].size() < 2)
                    send_query(l, 0, 1'b0, stress_query(lane_bank[l]));
            while (update_items.size() < 2)
                send_update(0, 1'b0, stress_update($urandom_range(1, 0), stim.block_in(1 << STRESS_BANK)));
            low         = (update_ready === 1'b1) ? 0 : low + 1;
            low_longest = (low > low_longest) ? low : low_longest;
            @(negedge clk);
        end
        stop = now_cycle();
        wait_traffic_idle();

        results  = chk.results - results_before;
        clean    = chk.latency_checked - clean_before;
        accepted = 0;
        foreach (update_outcome[c])
            if (c >= start && c < stop)
                accepted++;
        $display("stress, %s: cycles %0d to %0d, %0d results, longest latency %0d, %0d results without a bank conflict, longest latency %0d against the bound of %0d, %0d updates to bank %0d accepted, update_ready low for up to %0d cycles in a row",
                 what, start, stop - 1, results, chk.max_latency, clean, chk.max_clean_latency, LATENCY_BOUND,
                 accepted, STRESS_BANK, low_longest);
        if (chk.max_latency < longest_before)
            chk.max_latency = longest_before;
        if (chk.max_clean_latency < clean_longest_before)
            chk.max_clean_latency = clean_longest_before;
    endtask

    // Every lane on the bank of the updates, then lane 0 alone on it with
    // the other lanes on banks of their own, then every word once more.
    task automatic run_stress();
        int shared_bank[LANES];
        int own_bank[LANES];
        int results;
        int clean;
        int accepted;

        stim.pool_clear();
        foreach (stress_page[i])
            stim.pool_add(stress_surface[i], stress_page[i], 1'b1);
        load_state(4'hF);

        // bounds taken from the pool, so that Verilator keeps loops instead of unrolling them
        for (int n = 0; n < stim.pool_page.size() * 64; n++)
            send_update(0, 1'b0, stress_update(n / 64, 6'(n % 64)));
        wait_traffic_idle();

        // one read of the bank in nearly every cycle shows that the lanes held it
        foreach (shared_bank[l])
            shared_bank[l] = STRESS_BANK;
        sender_mode = 0;
        stress_phase("every lane on one bank", shared_bank, results, clean, accepted);
        if (4 * results < 3 * STRESS_CYCLES)
            fail($sformatf("stress: %0d results in %0d cycles, the lanes did not hold bank %0d", results, STRESS_CYCLES, STRESS_BANK));

        // the other lanes meet no conflict, so their latency is held to the bound
        foreach (own_bank[l])
            own_bank[l] = (STRESS_BANK + 2 * l) % 8;
        stress_phase("lane 0 alone on the bank of the updates", own_bank, results, clean, accepted);
        if (10 * clean < 9 * (LANES - 1) * STRESS_CYCLES)
            fail($sformatf("stress: %0d results without a bank conflict in %0d cycles, too few to hold the latency to its bound", clean, STRESS_CYCLES));

        for (int n = 0; n < stim.pool_page.size() * 128; n++)
            send_query(n % LANES, 0, 1'b0, flat_query(stress_surface[n / 128], stress_page[n / 128], 6'(n / 2 % 64), 1'(n % 2), 24'h800000));
        wait_traffic_idle();
    endtask

    // ==================================================================
    // Review cases
    // ==================================================================

    // Directed cases of the later reading of the plan in the design review
    // record, one task a case. Each drives the slice ports at planned
    // cycles and checks the results it names against
    // expected masks as well as through the reference model. It shows at
    // the ports that its condition was met: every transfer in its planned
    // cycle, the reference outcome of each update, ready and result rates.
    // +review_wrong=N inverts the expected masks of case N, to show that
    // those checks fail. review_case names the case that is running, 12
    // the cycles of case 2 from its first dropped update and 14 the window
    // of case 4.
    int review_wrong = 0;
    int review_case  = 0;

    function bit [10:0] page_of(int k, int set);
        return 11'(8 * k + set);
    endfunction

    // A less test at 0x800000 culls a tile of these bounds
    function update_t low_update(bit [1:0] surface, bit [10:0] page, bit [5:0] block);
        return flat_update(surface, page, block, 24'h100000, 24'h100100);
    endfunction

    // and culls no tile of these
    function update_t high_update(bit [1:0] surface, bit [10:0] page, bit [5:0] block);
        return flat_update(surface, page, block, 24'hF00000, 24'hF00100);
    endfunction

    // tiles 0 and 3 low, tiles 1 and 2 high, culled as mask 9
    function update_t split_update(bit [1:0] surface, bit [10:0] page, bit [5:0] block);
        update_t u;
        u = low_update(surface, page, block);
        u.min[24 +: 48] = {2{24'hF00000}};
        u.max[24 +: 48] = {2{24'hF00100}};
        return u;
    endfunction

    // less test of a flat plane at 0x800000
    function query_t mid_query(bit [1:0] surface, bit [10:0] page, bit [5:0] block);
        return flat_query(surface, page, block, 1'b0, 24'h800000);
    endfunction

    function void expect_tag(int number, int tag, bit [3:0] mask, int at, string what);
        bit [3:0] wanted;
        wanted = (review_wrong == number) ? ~mask : mask;
        if (!directed.exists(tag) || !directed[tag].has_result) begin
            fail($sformatf("case %0d, %s: query %0d has no result", number, what, tag));
            return;
        end
        if (at > 0 && directed[tag].accepted != at)
            fail($sformatf("case %0d, %s: query %0d accepted in cycle %0d, planned for %0d",
                           number, what, tag, directed[tag].accepted, at));
        if (directed[tag].mask !== wanted)
            fail($sformatf("case %0d, %s: query %0d accepted in cycle %0d returned %h in cycle %0d, expected %h",
                           number, what, tag, directed[tag].accepted, directed[tag].mask, directed[tag].result_cycle, wanted));
    endfunction

    // reference outcomes of the updates accepted from cycle first to last
    function string outcomes(int number, int first, int last, string planned);
        string text;
        text = "";
        for (int c = first; c <= last; c++)
            text = {text, !update_outcome.exists(c) ? "-" : update_outcome[c] == 0 ? "h" : update_outcome[c] == 1 ? "a" : "d"};
        $display("review case %0d: updates of cycles %0d to %0d, hit allocate drop: %s", number, first, last, text);
        if (planned != "" && text != planned)
            fail($sformatf("case %0d did not reach its condition: updates %s, planned %s", number, text, planned));
        return text;
    endfunction

    function void expect_exact(int number, int start);
        if (shifted != start)
            fail($sformatf("case %0d: %0d directed transfers missed their cycle for lack of credit", number, shifted - start));
    endfunction

    task automatic wait_until(int cycle);
        while (now_cycle() < cycle)
            @(negedge clk);
    endtask

    // Case 1. A query to a page whose allocation U2 decides in the cycle of
    // its lookup, in a full set whose victim holds valid low bounds.
    task automatic review_victim_bounds();
        bit [10:0] victim;
        int        set;
        int        n;
        int        shift_before;
        review_case = 1;
        set         = 3;
        for (int k = 0; k < 4; k++) begin
            send_update(0, 1'b0, low_update(2'd1, page_of(k, set), 6'd5));
            send_update(0, 1'b0, low_update(2'd1, page_of(k, set), 6'd6));
        end
        wait_traffic_idle();
        if (!stim.front.set_full(set))
            fail("case 1: the set is not full");
        victim       = stim.front.tag_page[set][stim.front.next_victim(set)];
        shift_before = shifted;

        // non-resident page, dropped in cycle n+2
        wait_ports_ready();
        n = now_cycle() + 3;
        send_update(n, 1'b1, low_update(2'd1, page_of(4, set), 6'd5));
        send_tagged(0, n + 1, 1'b1, 101, mid_query(2'd1, page_of(4, set), 6'd5));
        send_tagged(1, n + 2, 1'b1, 102, mid_query(2'd1, page_of(4, set), 6'd5));
        send_tagged(2, n + 1, 1'b1, 103, mid_query(2'd1, victim, 6'd5));
        send_tagged(0, n + 4, 1'b1, 104, mid_query(2'd1, victim, 6'd5));
        wait_traffic_idle();
        expect_tag(1, 101, 4'h0, n + 1, "non-resident page looked up in the cycle of its drop");
        expect_tag(1, 102, 4'h0, n + 2, "non-resident page after its drop");
        expect_tag(1, 103, 4'hF, n + 1, "victim kept");
        expect_tag(1, 104, 4'hF, n + 4, "victim kept");
        void'(outcomes(1, n, n, "d"));

        // resident page takes the victim's frame with a write to block 6
        wait_ports_ready();
        n = now_cycle() + 3;
        send_update(n, 1'b1, split_update(2'd1, page_of(5, set), 6'd6));
        send_tagged(0, n + 1, 1'b1, 111, mid_query(2'd1, page_of(5, set), 6'd5));
        send_tagged(1, n + 1, 1'b1, 112, mid_query(2'd1, page_of(5, set), 6'd6));
        send_tagged(2, n + 2, 1'b1, 113, mid_query(2'd1, victim, 6'd5));
        send_tagged(0, n + 2, 1'b1, 114, mid_query(2'd1, page_of(5, set), 6'd5));
        send_tagged(1, n + 3, 1'b1, 115, mid_query(2'd1, page_of(5, set), 6'd6));
        wait_traffic_idle();
        expect_tag(1, 111, 4'h0, n + 1, "new page, block the victim held");
        expect_tag(1, 112, 4'h9, n + 1, "new page, block of the allocating update");
        expect_tag(1, 113, 4'h0, n + 2, "victim after its eviction");
        expect_tag(1, 114, 4'h0, n + 2, "new page, block the victim held");
        expect_tag(1, 115, 4'h9, n + 3, "new page, block of the allocating update");
        void'(outcomes(1, n, n, "a"));
        if (stim.front.lookup(2'd1, victim) >= 0)
            fail("case 1: the allocation took no victim");

        // resident page allocated by a write to the block the victim held
        wait_ports_ready();
        n = now_cycle() + 3;
        send_update(n, 1'b1, split_update(2'd1, page_of(6, set), 6'd5));
        send_tagged(0, n + 1, 1'b1, 121, mid_query(2'd1, page_of(6, set), 6'd5));
        send_tagged(1, n + 2, 1'b1, 122, mid_query(2'd1, page_of(6, set), 6'd5));
        send_tagged(2, n + 3, 1'b1, 123, mid_query(2'd1, page_of(6, set), 6'd5));
        send_tagged(0, n + 3, 1'b1, 124, mid_query(2'd1, page_of(6, set), 6'd6));
        wait_traffic_idle();
        expect_tag(1, 121, 4'h9, n + 1, "new page forwarded over the victim's word");
        expect_tag(1, 122, 4'h9, n + 2, "new page forwarded over the victim's word");
        expect_tag(1, 123, 4'h9, n + 3, "new page, written block");
        expect_tag(1, 124, 4'h0, n + 3, "new page, block the victim held");
        void'(outcomes(1, n, n, "a"));
        expect_exact(1, shift_before);
    endtask

    // Case 2. Updates to a non-resident page with the buffer empty and every
    // bank idle, in a full set whose victim holds valid low bounds.
    task automatic review_early_write();
        bit [10:0] victim;
        int        set;
        int        n;
        int        shift_before;
        review_case = 2;
        set         = 4;
        for (int k = 0; k < 4; k++) begin
            send_update(0, 1'b0, low_update(2'd1, page_of(k, set), 6'd5));
            send_update(0, 1'b0, low_update(2'd1, page_of(k, set), 6'd13));
        end
        // the buffer drains, since no query holds a bank
        wait_traffic_idle();
        victim       = stim.front.tag_page[set][stim.front.next_victim(set)];
        shift_before = shifted;

        wait_ports_ready();
        n           = now_cycle() + 3;
        review_case = 12;
        send_update(n,     1'b1, high_update(2'd1, page_of(4, set), 6'd5));
        send_update(n + 1, 1'b1, high_update(2'd1, page_of(4, set), 6'd13));
        send_update(n + 2, 1'b1, high_update(2'd1, page_of(5, set), 6'd5));
        send_tagged(1, n + 6, 1'b1, 210, mid_query(2'd1, victim, 6'd13));
        for (int k = 0; k < 4; k++)
            send_tagged(k % LANES, n + 6 + k, 1'b1, 200 + k, mid_query(2'd1, page_of(k, set), 6'd5));
        wait_traffic_idle();
        review_case = 2;
        for (int k = 0; k < 4; k++)
            expect_tag(2, 200 + k, 4'hF, n + 6 + k, "resident page of the full set keeps its bounds");
        expect_tag(2, 210, 4'hF, n + 6, "victim keeps its bounds");

        expect_exact(2, shift_before);
        void'(outcomes(2, n, n + 2, "ddd"));
        if (!stim.front.set_full(set))
            fail("case 2: the set is not full");
    endtask

    // Case 3. Four tag misses in cycles n to n+3, then a hit E to block X in
    // n+4 and a query to X in n+5. Variant 4 keeps updates coming instead.
    task automatic review_miss_burst();
        bit [5:0] x;
        review_case = 3;
        x           = 6'd21;
        for (int k = 0; k < 4; k++) begin
            send_update(0, 1'b0, high_update(2'd2, page_of(k, 6), 6'd0));
            send_update(0, 1'b0, high_update(2'd2, page_of(k, 1), 6'd0));
        end
        wait_traffic_idle();

        for (int variant = 0; variant < 5; variant++) begin
            update_t      burst[4];
            bit [10:0]    e_page;
            bit           found;
            int           n;
            int           tag;
            int           low_before;
            int           shift_before;
            hiz_ref_model after;
            string        kinds;

            for (int i = 0; i < 4; i++) begin
                bit [10:0] page;
                case (variant)
                    0:       page = page_of(0, (i == 3) ? 5 : (i == 0) ? 0 : i + 1);
                    1:       page = page_of(4 + i, 1);
                    2:       page = page_of(6 + i, 6);
                    3:       page = page_of((i % 2 == 0) ? 4 + i / 2 : 6 + i / 2, 6);
                    default: page = page_of(i, 1);
                endcase
                burst[i] = high_update(2'd2, page, stim.block_in(1 << i));
            end

            // E goes to a page of set 6 that the burst leaves in the tags
            after = new();
            after.copy_from(stim.front);
            foreach (burst[i])
                void'(after.apply_update(burst[i]));
            found = 1'b0;
            for (int w = 0; w < 4; w++)
                if (!found && stim.front.tag_valid[6][w] && stim.front.tag_surface[6][w] == 2'd2 &&
                    after.lookup(2'd2, stim.front.tag_page[6][w]) >= 0) begin
                    e_page = stim.front.tag_page[6][w];
                    found  = 1'b1;
                end
            if (!found) begin
                fail($sformatf("case 3 variant %0d: no page of set 6 survives the burst", variant));
                continue;
            end
            send_update(0, 1'b0, high_update(2'd2, e_page, x));
            wait_traffic_idle();

            tag          = 300 + 10 * variant;
            low_before   = ready_low_cycles;
            shift_before = shifted;
            wait_ports_ready();
            n = now_cycle() + 3;
            foreach (burst[i])
                send_update(n + i, 1'b1, burst[i]);
            send_update(n + 4, 1'b1, low_update(2'd2, e_page, x));
            if (variant < 4) begin
                send_tagged(0, n + 5, 1'b1, tag, mid_query(2'd2, e_page, x));
                send_query(1, n + 5, 1'b1, mid_query(2'd2, burst[0].page, burst[0].block));
                send_query(2, n + 6, 1'b1, mid_query(2'd2, burst[3].page, burst[3].block));
            end else begin
                for (int i = 0; i < 24; i++)
                    send_update(n + 5 + i, 1'b1, low_update(2'd2, e_page, stim.block_in(1 << (i % 8))));
            end
            wait_traffic_idle();

            // four misses, then the hit E
            kinds = outcomes(3, n, n + 4, "");
            for (int i = 0; i < 4; i++)
                if (kinds[i] == "h")
                    fail($sformatf("case 3 variant %0d: the update of cycle %0d hit", variant, n + i));
            if (kinds[4] != "h")
                fail($sformatf("case 3 variant %0d: E missed", variant));
            expect_exact(3, shift_before);
            if (variant < 4) begin
                expect_tag(3, tag, 4'hF, n + 5, "query to X after E");
                if (directed.exists(tag) && directed[tag].result_cycle - directed[tag].accepted != 5)
                    fail($sformatf("case 3 variant %0d: latency %0d, planned 5", variant, directed[tag].result_cycle - directed[tag].accepted));
                else
                    $display("review case 3 variant %0d: the query to X returned after 5 cycles", variant);
            end else begin
                $display("review case 3 variant 4: 29 updates accepted in cycles %0d to %0d, update_ready low in %0d cycles",
                         n, n + 28, ready_low_cycles - low_before);
                if (ready_low_cycles != low_before)
                    fail("case 3: update_ready fell under one update a cycle without bank conflicts");
            end
        end
    endtask

    // Case 4. Lanes 1 and 2 hold bank 0, updates to bank 0 fill the write
    // buffer, and update X to bank 5 waits behind them.
    task automatic review_buffer_behind();
        bit [10:0] page;
        bit [5:0]  x;
        bit [5:0]  bank0_block[8];
        int        gaps[7];
        int        m;
        int        low_before;
        int        shift_before;
        int        bank0_reads;
        int        held_back;
        review_case = 4;
        page        = 11'd8;
        x           = 6'd5;
        gaps        = '{1, 2, 3, 5, 8, 12, 20};
        for (int by = 0; by < 8; by++)
            bank0_block[by] = {3'(by), 3'(by)};
        send_update(0, 1'b0, high_update(2'd3, page, x));
        for (int by = 0; by < 8; by++)
            send_update(0, 1'b0, high_update(2'd3, page, bank0_block[by]));
        wait_traffic_idle();

        for (int l = 1; l < LANES; l++)
            for (int i = 0; i < 90; i++)
                send_query(l, 0, 1'b0, mid_query(2'd3, page, bank0_block[(i + l) % 8]));
        wait_cycles(10);
        m              = now_cycle() + 2;
        shift_before   = shifted;
        window_results = 0;
        foreach (lane_results[l])
            lane_results[l] = 0;
        window_start   = m;
        window_end     = m + 40;
        review_case    = 14;
        for (int i = 0; i < 4; i++)
            send_update(m + i, 1'b1, low_update(2'd3, page, bank0_block[i]));
        send_update(m + 4, 1'b1, low_update(2'd3, page, x));
        send_update(m + 5, 1'b0, low_update(2'd3, page, bank0_block[4]));
        send_update(m + 5, 1'b0, low_update(2'd3, page, bank0_block[5]));
        foreach (gaps[i])
            send_tagged(0, m + 4 + gaps[i], 1'b1, 400 + i, mid_query(2'd3, page, x));
        send_tagged(0, m + 45, 1'b1, 410, mid_query(2'd3, page, bank0_block[0]));
        wait_until(m + 5);
        low_before = ready_low_cycles;
        wait_until(m + 40);
        held_back   = update_items.size();
        bank0_reads = 0;
        for (int l = 1; l < LANES; l++)
            bank0_reads += lane_results[l];
        low_before   = ready_low_cycles - low_before;
        review_case  = 4;
        window_start = 32'h7FFF_FFFF;
        window_end   = 32'h7FFF_FFFF;
        wait_traffic_idle();

        foreach (gaps[i])
            expect_tag(4, 400 + i, 4'hF, m + 4 + gaps[i], "query to X while X waits behind the head");
        expect_tag(4, 410, 4'hF, m + 45, "query to the head's block while it waits");
        expect_exact(4, shift_before);
        void'(outcomes(4, m, m + 5, "hhhhhh"));

        // Ready low means more than 3 slots in use, so with 6 accepted and
        // the seventh held back the buffer is full. One result a cycle on
        // lanes 1 and 2 means a bank 0 read in every cycle.
        $display("review case 4: X accepted in cycle %0d behind 4 updates to bank 0, update_ready low in %0d of cycles %0d to %0d, %0d update held back, %0d bank 0 results of lanes 1 and 2 in 40 cycles",
                 m + 4, low_before, m + 5, m + 39, held_back, bank0_reads);
        if (low_before != 35 || held_back != 1 || bank0_reads != 40)
            fail("case 4 did not reach its condition: the lanes did not hold bank 0, or the write buffer did not fill");
    endtask

    // Case 5. A write to a block whose block-valid bit is clear lands between
    // a query's lookup and its grant.
    task automatic review_valid_at_grant();
        bit [10:0] page;
        bit [5:0]  x;
        int        bank;
        int        n;
        int        shift_before;
        review_case  = 5;
        shift_before = shifted;

        // the write lands at the edge that ends the query's lookup cycle
        for (int r = 0; r < 6; r++) begin
            page = page_of(r, 2);
            bank = 1 + r % 7;
            x    = {3'(r), 3'(r) ^ 3'(bank)};
            send_update(0, 1'b0, high_update(2'd3, page, 6'd0));
            wait_traffic_idle();
            wait_ports_ready();
            n = now_cycle() + 3;
            send_update(n, 1'b1, low_update(2'd3, page, x));
            if (r % 2 == 0) begin
                send_tagged(r % LANES, n + 2, 1'b1, 500 + 10 * r, mid_query(2'd3, page, x));
            end else begin
                send_tagged(r % LANES, n + 1, 1'b1, 500 + 10 * r, mid_query(2'd3, page, x));
                send_tagged((r + 1) % LANES, n + 3, 1'b1, 501 + 10 * r, mid_query(2'd3, page, x));
            end
            wait_traffic_idle();
            expect_tag(5, 500 + 10 * r, 4'hF, (r % 2 == 0) ? n + 2 : n + 1, "query to a block written after its acceptance");
            if (r % 2 == 1)
                expect_tag(5, 501 + 10 * r, 4'hF, n + 3, "query to a block written in its lookup cycle");
        end
        expect_exact(5, shift_before);
    endtask

    // Case 5, stalled form. Lanes 1 and 2 hold the bank while lane 0 asks
    // for block X after its update. Under the second revision's grant rule
    // the update wins while queries to X wait in Q2. The base rule keeps it
    // off the bank until the lanes let go.
    task automatic review_valid_stalled();
        bit [10:0] page;
        bit [5:0]  x;
        int        bank;
        int        m;
        review_case = 6;
        page        = page_of(6, 2);
        bank        = 4;
        x           = {3'd2, 3'd2 ^ 3'(bank)};
        send_update(0, 1'b0, high_update(2'd3, page, 6'd0));
        wait_traffic_idle();
        for (int l = 1; l < LANES; l++)
            for (int i = 0; i < 40; i++) begin
                bit [2:0] by;
                by = 3'((i + 3 * l) % 7 + 3);
                send_query(l, 0, 1'b0, mid_query(2'd3, page, {by, by ^ 3'(bank)}));
            end
        wait_cycles(8);
        m = now_cycle() + 2;
        send_update(m, 1'b1, low_update(2'd3, page, x));
        for (int i = 0; i < 12; i++)
            send_tagged(0, m + 1 + i, 1'b0, 560 + i, mid_query(2'd3, page, x));
        wait_traffic_idle();
        for (int i = 0; i < 12; i++)
            expect_tag(5, 560 + i, 4'hF, 0, "query to a block written while queries wait on its bank");
    endtask

    // +review_only=N runs case N alone, and 6 the stalled form of case 5
    task automatic run_review();
        int only;
        if (!$value$plusargs("review_wrong=%d", review_wrong))
            review_wrong = 0;
        if (!$value$plusargs("review_only=%d", only))
            only = 0;
        stim.pool_clear();
        for (int k = 0; k < 8; k++) begin
            stim.pool_add(2'd1, page_of(k, 3), k != 4);
            stim.pool_add(2'd1, page_of(k, 4), k < 4);
            stim.pool_add(2'd2, page_of(k, 1), 1'b1);
            stim.pool_add(2'd3, page_of(k, 2), 1'b1);
        end
        for (int k = 0; k < 10; k++)
            stim.pool_add(2'd2, page_of(k, 6), k < 6);
        stim.pool_add(2'd2, page_of(0, 0), 1'b1);
        stim.pool_add(2'd2, page_of(0, 2), 1'b1);
        stim.pool_add(2'd2, page_of(0, 3), 1'b1);
        stim.pool_add(2'd2, page_of(0, 5), 1'b1);
        stim.pool_add(2'd3, 11'd8, 1'b1);
        load_state(4'hF);

        if (only == 0 || only == 1)
            review_victim_bounds();
        if (only == 0 || only == 2)
            review_early_write();
        if (only == 0 || only == 3)
            review_miss_burst();
        if (only == 0 || only == 4)
            review_buffer_behind();
        if (only == 0 || only == 5)
            review_valid_at_grant();
        if (only == 0 || only == 6)
            review_valid_stalled();
        review_case = 0;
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
        query_items = new[LANES];
        for (int l = 0; l < LANES; l++)
            query_credit[l] = 3'd0;
        chk  = new("slice", LANES, LATENCY_BOUND);
        stim = new(LANES);
        $display("run %s %s seed %0d, %0d lanes, clock %0.3f ns", test_name, test_name == "reset" ? reset_kind : "", seed, LANES, period_ns);

        // power-up reset of both domains at minimum length
        ring_reset_at = 1;
        wait_ports_ready();
        wait_ring_idle();

        case (test_name)
            "workload":   run_workload();
            "conflict":   run_conflict();
            "stress":     run_stress();
            "conflict+stress": begin
                run_conflict();
                run_stress();
            end
            "alloc":      run_alloc();
            "ring":       run_ring();
            "bucket":     run_bucket();
            "reset":      reset_sweep(reset_kind == "core" ? 1 : reset_kind == "ring" ? 2 : 3);
            "mixed":      run_mixed();
            "review":     run_review();
            "covered":    run_covered();
            "stale":      run_stale();
            "covered+stale": begin
                run_covered();
                run_stale();
            end
            default:      fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

    // stop at the error limit without draining
    initial begin
        wait (abort == 1'b1);
        report_and_finish();
    end

    // hard stop of the run
    initial begin
        #(2_000_000.0);
        fail("watchdog: the run did not finish in 2 ms of simulated time");
        $display("BENCH FAIL watchdog");
        $error("bench watchdog");
        $finish;
    end

endmodule
