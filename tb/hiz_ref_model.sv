// ------------------------------------------------------------------
// hiz_ref_model.sv  reference model and result checker of a slice
// ------------------------------------------------------------------
package hiz_ref_pkg;

    // ==================================================================
    // Transfers
    // ==================================================================

    typedef struct packed {
        bit [1:0]  surface;
        bit [10:0] page;
        bit [5:0]  block;
        bit        func;
        bit [23:0] z0;
        bit [23:0] dzdx;
        bit [23:0] dzdy;
        bit [23:0] zmin;
        bit [23:0] zmax;
    } query_t;

    typedef struct packed {
        bit [1:0]  surface;
        bit [10:0] page;
        bit [5:0]  block;
        bit [95:0] min;
        bit [95:0] max;
    } update_t;

    typedef struct packed {
        bit [2:0]  op;
        bit [3:0]  slice;
        bit [7:0]  addr;
        bit [31:0] data;
    } ring_t;

    // ring operations
    localparam bit [2:0] OP_NONE      = 3'd0;
    localparam bit [2:0] OP_CFG_WRITE = 3'd1;
    localparam bit [2:0] OP_CFG_READ  = 3'd2;
    localparam bit [2:0] OP_RES_WRITE = 3'd3;
    localparam bit [2:0] OP_RES_READ  = 3'd4;
    localparam bit [2:0] OP_CLEAR     = 3'd5;

    // stored word of a block never written since its allocation
    localparam bit [127:0] FULL_RANGE = {4{16'hFFFF, 16'h0000}};

    // ==================================================================
    // Arithmetic
    // ==================================================================

    function automatic int bank_of(bit [5:0] block);
        return int'(block[5:3] ^ block[2:0]);
    endfunction

    function automatic bit [127:0] update_word(update_t u);
        bit [127:0] word;
        for (int t = 0; t < 4; t++) begin
            word[32*t +: 16]      = u.min[24*t+8 +: 16];
            word[32*t+16 +: 16]   = u.max[24*t+8 +: 16];
        end
        return word;
    endfunction

    // depth of the plane at pixel centre (x, y), exact
    function automatic longint plane_depth(query_t q, int x, int y);
        longint z0;
        longint dx;
        longint dy;
        z0 = longint'(q.z0);
        dx = longint'($signed(q.dzdx));
        dy = longint'($signed(q.dzdy));
        return z0 + longint'(x) * dx + longint'(y) * dy;
    endfunction

    // query tile buckets after the range clamp
    function automatic void tile_buckets(query_t q, int t, output bit [15:0] qminb, output bit [15:0] qmaxb);
        longint corner;
        longint pmin;
        longint pmax;
        longint tmin;
        longint tmax;
        int     tx;
        int     ty;
        tx = t % 2;
        ty = t / 2;
        pmin = plane_depth(q, 8*tx, 8*ty);
        pmax = pmin;
        for (int c = 1; c < 4; c++) begin
            corner = plane_depth(q, 8*tx + 7*(c % 2), 8*ty + 7*(c / 2));
            if (corner < pmin) pmin = corner;
            if (corner > pmax) pmax = corner;
        end
        tmin = (pmin > longint'(q.zmin)) ? pmin : longint'(q.zmin);
        tmax = (pmax < longint'(q.zmax)) ? pmax : longint'(q.zmax);
        if (tmin < 0)        tmin = 0;
        if (tmin > 24'hFFFFFF) tmin = 24'hFFFFFF;
        if (tmax < 0)        tmax = 0;
        if (tmax > 24'hFFFFFF) tmax = 24'hFFFFFF;
        qminb = 16'(tmin >> 8);
        qmaxb = 16'(tmax >> 8);
    endfunction

    // cull mask of a query against one stored word
    function automatic bit [3:0] cull_mask(query_t q, bit [127:0] word);
        bit [3:0]  mask;
        bit [15:0] qminb;
        bit [15:0] qmaxb;
        bit [15:0] sminb;
        bit [15:0] smaxb;
        for (int t = 0; t < 4; t++) begin
            tile_buckets(q, t, qminb, qmaxb);
            sminb = word[32*t +: 16];
            smaxb = word[32*t+16 +: 16];
            mask[t] = q.func ? (qmaxb < sminb) : (qminb > smaxb);
        end
        return mask;
    endfunction

    function automatic string query_text(query_t q);
        return $sformatf("s%0d p%0d b%0d func%0d z0=%06h dzdx=%06h dzdy=%06h zmin=%06h zmax=%06h",
                         q.surface, q.page, q.block, q.func, q.z0, q.dzdx, q.dzdy, q.zmin, q.zmax);
    endfunction

    function automatic string update_text(update_t u);
        return $sformatf("s%0d p%0d b%0d min=%024h max=%024h", u.surface, u.page, u.block, u.min, u.max);
    endfunction

    function automatic string ring_text(ring_t r);
        return $sformatf("op%0d slice%0h addr%02h data%08h", r.op, r.slice, r.addr, r.data);
    endfunction

    // ring operations that change the state of the slice
    function automatic bit ring_changes_state(ring_t r);
        return (r.op == OP_CFG_WRITE && r.addr == 8'd0) || r.op == OP_RES_WRITE || r.op == OP_CLEAR;
    endfunction

    // ring operations that touch the tags (their windows restrict update traffic)
    function automatic bit ring_touches_tags(ring_t r);
        return r.op == OP_RES_WRITE || r.op == OP_CLEAR;
    endfunction

    // a ring command that invalidates the tag of this page
    function automatic bit ring_covers_page(ring_t r, bit [1:0] surface, bit [10:0] page);
        if (r.op == OP_RES_WRITE)
            return r.addr == {surface, page[10:5]};
        if (r.op == OP_CLEAR)
            return r.addr[1:0] == surface;
        return 1'b0;
    endfunction

    // ==================================================================
    // State of one slice
    // ==================================================================

    class hiz_ref_model;
        bit         tag_valid   [8][4];
        bit [1:0]   tag_surface [8][4];
        bit [10:0]  tag_page    [8][4];
        bit [1:0]   victim      [8];
        bit         block_valid [32][64];
        bit [127:0] bounds      [32][64];
        bit [31:0]  resid       [256];
        bit [3:0]   enables;

        function new();
            reset();
        endfunction

        // core reset and residency zero fill
        function void reset();
            foreach (tag_valid[s, w]) begin
                tag_valid[s][w]   = 1'b0;
                tag_surface[s][w] = 2'd0;
                tag_page[s][w]    = 11'd0;
            end
            foreach (victim[s])
                victim[s] = 2'd0;
            foreach (block_valid[f, b]) begin
                block_valid[f][b] = 1'b0;
                bounds[f][b]      = FULL_RANGE;
            end
            foreach (resid[a])
                resid[a] = 32'd0;
            enables = 4'd0;
        endfunction

        function void copy_from(hiz_ref_model other);
            tag_valid   = other.tag_valid;
            tag_surface = other.tag_surface;
            tag_page    = other.tag_page;
            victim      = other.victim;
            block_valid = other.block_valid;
            bounds      = other.bounds;
            resid       = other.resid;
            enables     = other.enables;
        endfunction

        function int lookup(bit [1:0] surface, bit [10:0] page);
            int set;
            set = int'(page[2:0]);
            for (int w = 0; w < 4; w++)
                if (tag_valid[set][w] && tag_surface[set][w] == surface && tag_page[set][w] == page)
                    return w;
            return -1;
        endfunction

        function bit resident(bit [1:0] surface, bit [10:0] page);
            return resid[{surface, page[10:5]}][page[4:0]];
        endfunction

        // way that the next allocation in this set takes
        function int next_victim(int set);
            for (int w = 0; w < 4; w++)
                if (!tag_valid[set][w])
                    return w;
            return int'(victim[set]);
        endfunction

        function bit set_full(int set);
            for (int w = 0; w < 4; w++)
                if (!tag_valid[set][w])
                    return 1'b0;
            return 1'b1;
        endfunction

        // update in acceptance order: 0 hit, 1 allocated, 2 dropped
        function int apply_update(update_t u);
            int set;
            int way;
            set = int'(u.page[2:0]);
            way = lookup(u.surface, u.page);
            if (way < 0) begin
                if (!resident(u.surface, u.page))
                    return 2;
                way = next_victim(set);
                if (set_full(set))
                    victim[set] = victim[set] + 2'd1;
                tag_valid[set][way]   = 1'b1;
                tag_surface[set][way] = u.surface;
                tag_page[set][way]    = u.page;
                for (int b = 0; b < 64; b++) begin
                    block_valid[4*set+way][b] = 1'b0;
                    bounds[4*set+way][b]      = FULL_RANGE;
                end
                block_valid[4*set+way][u.block] = 1'b1;
                bounds[4*set+way][u.block]      = update_word(u);
                return 1;
            end
            block_valid[4*set+way][u.block] = 1'b1;
            bounds[4*set+way][u.block]      = update_word(u);
            return 0;
        endfunction

        // ring command applied at this slice; returns the data it forwards
        function bit [31:0] apply_ring(ring_t r);
            case (r.op)
                OP_CFG_WRITE: begin
                    if (r.addr == 8'd0)
                        enables = r.data[3:0];
                    return r.data;
                end
                OP_CFG_READ: begin
                    if (r.addr == 8'd0)
                        return {28'd0, enables};
                    return 32'd0;
                end
                OP_RES_WRITE: begin
                    resid[r.addr] = r.data;
                    invalidate(r);
                    return r.data;
                end
                OP_RES_READ:
                    return resid[r.addr];
                OP_CLEAR: begin
                    invalidate(r);
                    return r.data;
                end
                default:
                    return r.data;
            endcase
        endfunction

        function void invalidate(ring_t r);
            foreach (tag_valid[s, w])
                if (tag_valid[s][w] && ring_covers_page(r, tag_surface[s][w], tag_page[s][w]))
                    tag_valid[s][w] = 1'b0;
        endfunction

        function bit [127:0] stored_word(bit [1:0] surface, bit [10:0] page, bit [5:0] block);
            int way;
            int frame;
            way = lookup(surface, page);
            if (way < 0)
                return FULL_RANGE;
            frame = 4*int'(page[2:0]) + way;
            return block_valid[frame][block] ? bounds[frame][block] : FULL_RANGE;
        endfunction

        function bit [3:0] query_mask(query_t q);
            if (!enables[q.surface])
                return 4'd0;
            if (lookup(q.surface, q.page) < 0)
                return 4'd0;
            return cull_mask(q, stored_word(q.surface, q.page, q.block));
        endfunction
    endclass

    // ==================================================================
    // Query record
    // ==================================================================

    class query_rec;
        int       id;
        int       lane;
        int       accepted;
        query_t   q;
        bit       has_result;
        int       result_cycle;
        bit [3:0] mask;
        bit       free_value;
        bit       clean;
        query_rec previous;
    endclass

    class ring_rec;
        ring_t r;
        int    first;
        int    last;
        bit    closed;
        bit    committed;
    endclass

    // the part of the state that one query can observe
    typedef struct packed {
        bit              enable;
        bit [3:0]        valid;
        bit [3:0][1:0]   surface;
        bit [3:0][10:0]  page;
        bit [3:0]        block_valid;
        bit [3:0][127:0] word;
        bit [1:0]        victim;
        bit [3:0]        applied;
    } view_t;

    // ==================================================================
    // Checker of one slice
    // ==================================================================

    // A query accepted in cycle t is checked against the state left by every
    // update accepted before t. The updates accepted from t up to its result
    // may each be seen or not, and a ring command whose application window
    // meets the query's window may be applied or not.
    class hiz_slice_check;
        string        name;
        int           lanes;
        int           latency_bound;
        bit           check_latency;
        hiz_ref_model state;
        int           commit_cycle;

        typedef struct {
            int      cycle;
            update_t u;
        } update_event_t;

        update_event_t updates[$];
        int            resets[$];
        ring_rec       rings[$];
        query_rec      order[$];
        query_rec      lane_queue[][$];
        query_rec      lane_last[];
        query_rec      history[$];

        int errors;
        int checked;
        int checked_free;
        int latency_checked;
        int max_latency;
        int max_clean_latency;
        int results;
        int next_id;
        int max_views;

        function new(string name, int lanes, int latency_bound);
            this.name          = name;
            this.lanes         = lanes;
            this.latency_bound = latency_bound;
            check_latency      = 1'b1;
            state              = new();
            commit_cycle       = 0;
            lane_queue         = new[lanes];
            lane_last          = new[lanes];
            errors             = 0;
            checked            = 0;
            checked_free       = 0;
            latency_checked    = 0;
            max_latency        = 0;
            max_clean_latency  = 0;
            results            = 0;
            next_id            = 0;
            max_views          = 0;
        endfunction

        function void fail(string text);
            errors++;
            $display("BENCH FAIL %s: %s", name, text);
        endfunction

        // ------------------------------------------------------------------
        // events
        // ------------------------------------------------------------------

        function query_rec accept_query(int lane, int cycle, query_t q);
            query_rec rec;
            rec            = new();
            rec.id         = next_id++;
            rec.lane       = lane;
            rec.accepted   = cycle;
            rec.q          = q;
            rec.has_result = 1'b0;
            rec.free_value = 1'b0;
            rec.clean      = 1'b0;
            rec.previous   = lane_last[lane];
            lane_last[lane] = rec;
            order.push_back(rec);
            lane_queue[lane].push_back(rec);
            return rec;
        endfunction

        function void accept_update(int cycle, update_t u);
            update_event_t event_entry;
            event_entry.cycle = cycle;
            event_entry.u     = u;
            updates.push_back(event_entry);
        endfunction

        function void result(int lane, int cycle, bit [3:0] mask);
            query_rec rec;
            if (lane_queue[lane].size() == 0) begin
                fail($sformatf("lane %0d result in cycle %0d with no query outstanding", lane, cycle));
                return;
            end
            rec              = lane_queue[lane].pop_front();
            rec.has_result   = 1'b1;
            rec.result_cycle = cycle;
            rec.mask         = mask;
            results++;
        endfunction

        function int outstanding();
            int count;
            count = 0;
            for (int l = 0; l < lanes; l++)
                count += lane_queue[l].size();
            return count;
        endfunction

        function int oldest_age(int cycle);
            int age;
            age = 0;
            for (int l = 0; l < lanes; l++)
                if (lane_queue[l].size() > 0 && cycle - lane_queue[l][0].accepted > age)
                    age = cycle - lane_queue[l][0].accepted;
            return age;
        endfunction

        function ring_rec ring_accept(int first, ring_t r);
            ring_rec rec;
            rec           = new();
            rec.r         = r;
            rec.first     = first;
            rec.last      = 0;
            rec.closed    = 1'b0;
            rec.committed = 1'b0;
            rings.push_back(rec);
            return rec;
        endfunction

        // the command was applied no later than cycle last
        function void ring_close(ring_rec rec, int last);
            rec.closed = 1'b1;
            rec.last   = last;
            if (last < commit_cycle && !rec.committed) begin
                void'(state.apply_ring(rec.r));
                rec.committed = 1'b1;
            end
        endfunction

        // core reset: queries without a result are lost, or at the top
        // (keep set) may still return any value until the reset takes hold
        function void core_reset(int cycle, bit keep);
            resets.push_back(cycle);
            if (keep) begin
                free_outstanding();
                return;
            end
            for (int l = 0; l < lanes; l++) begin
                while (lane_queue[l].size() > 0) begin
                    query_rec rec;
                    rec = lane_queue[l].pop_back();
                    for (int i = 0; i < order.size(); i++)
                        if (order[i] == rec) begin
                            order.delete(i);
                            break;
                        end
                end
                lane_last[l] = null;
            end
        endfunction

        // queries without a result may return any value or none (top level)
        function void free_outstanding();
            for (int l = 0; l < lanes; l++) begin
                for (int i = 0; i < lane_queue[l].size(); i++)
                    lane_queue[l][i].free_value = 1'b1;
                lane_last[l] = null;
            end
        endfunction

        // drop free queries that never returned
        function void drop_free();
            for (int l = 0; l < lanes; l++) begin
                for (int i = lane_queue[l].size() - 1; i >= 0; i--)
                    if (lane_queue[l][i].free_value) begin
                        query_rec rec;
                        rec = lane_queue[l][i];
                        lane_queue[l].delete(i);
                        for (int k = 0; k < order.size(); k++)
                            if (order[k] == rec) begin
                                order.delete(k);
                                break;
                            end
                    end
            end
        endfunction

        // ------------------------------------------------------------------
        // committed state
        // ------------------------------------------------------------------

        // apply every event before cycle t, in time order
        function void advance(int t);
            bit progress;
            progress = 1'b1;
            while (progress) begin
                int     best_kind;
                longint best_time;
                int     best_index;
                progress   = 1'b0;
                best_kind  = -1;
                best_time  = 64'h7FFF_FFFF_FFFF_FFFF;
                best_index = -1;
                foreach (rings[i])
                    if (rings[i].closed && !rings[i].committed && 2*longint'(rings[i].last) + 1 < best_time) begin
                        best_time  = 2*longint'(rings[i].last) + 1;
                        best_kind  = 1;
                        best_index = i;
                    end
                if (resets.size() > 0 && 2*longint'(resets[0]) - 1 < best_time) begin
                    best_time = 2*longint'(resets[0]) - 1;
                    best_kind = 2;
                end
                if (updates.size() > 0 && 2*longint'(updates[0].cycle) < best_time) begin
                    best_time = 2*longint'(updates[0].cycle);
                    best_kind = 0;
                end
                if (best_kind >= 0 && best_time < 2*longint'(t)) begin
                    progress = 1'b1;
                    case (best_kind)
                        0: begin
                            void'(state.apply_update(updates[0].u));
                            void'(updates.pop_front());
                        end
                        1: begin
                            void'(state.apply_ring(rings[best_index].r));
                            rings[best_index].committed = 1'b1;
                        end
                        default: begin
                            state.reset();
                            void'(resets.pop_front());
                        end
                    endcase
                end
            end
            if (t > commit_cycle)
                commit_cycle = t;
            while (rings.size() > 0 && rings[0].committed)
                void'(rings.pop_front());
        endfunction

        // ------------------------------------------------------------------
        // allowed results
        // ------------------------------------------------------------------

        function view_t base_view(query_t q);
            view_t view;
            int    set;
            set = int'(q.page[2:0]);
            view.enable = state.enables[q.surface];
            for (int w = 0; w < 4; w++) begin
                view.valid[w]       = state.tag_valid[set][w];
                view.surface[w]     = state.tag_surface[set][w];
                view.page[w]        = state.tag_page[set][w];
                view.block_valid[w] = state.block_valid[4*set+w][q.block];
                view.word[w]        = state.bounds[4*set+w][q.block];
            end
            view.victim  = state.victim[set];
            view.applied = 4'd0;
            return view;
        endfunction

        function bit view_resident(view_t view, ring_rec open[$], bit [1:0] surface, bit [10:0] page);
            bit value;
            value = state.resident(surface, page);
            foreach (open[i])
                if (view.applied[i] && open[i].r.op == OP_RES_WRITE && open[i].r.addr == {surface, page[10:5]})
                    value = open[i].r.data[page[4:0]];
            return value;
        endfunction

        function view_t view_update(view_t view, ring_rec open[$], query_t q, update_t u);
            int  way;
            bit  full;
            way = -1;
            for (int w = 0; w < 4; w++)
                if (view.valid[w] && view.surface[w] == u.surface && view.page[w] == u.page)
                    way = w;
            if (way < 0) begin
                if (!view_resident(view, open, u.surface, u.page))
                    return view;
                full = &view.valid;
                for (int w = 3; w >= 0; w--)
                    if (!view.valid[w])
                        way = w;
                if (full) begin
                    way         = int'(view.victim);
                    view.victim = view.victim + 2'd1;
                end
                view.valid[way]       = 1'b1;
                view.surface[way]     = u.surface;
                view.page[way]        = u.page;
                view.block_valid[way] = 1'b0;
                view.word[way]        = FULL_RANGE;
            end
            if (u.block == q.block) begin
                view.block_valid[way] = 1'b1;
                view.word[way]        = update_word(u);
            end
            return view;
        endfunction

        function view_t view_ring(view_t view, int index, ring_t r, query_t q);
            view.applied[index] = 1'b1;
            if (r.op == OP_CFG_WRITE && r.addr == 8'd0)
                view.enable = r.data[q.surface];
            for (int w = 0; w < 4; w++)
                if (view.valid[w] && ring_covers_page(r, view.surface[w], view.page[w]))
                    view.valid[w] = 1'b0;
            return view;
        endfunction

        function bit [3:0] view_mask(view_t view, query_t q);
            if (!view.enable)
                return 4'd0;
            for (int w = 0; w < 4; w++)
                if (view.valid[w] && view.surface[w] == q.surface && view.page[w] == q.page)
                    return cull_mask(q, view.block_valid[w] ? view.word[w] : FULL_RANGE);
            return 4'd0;
        endfunction

        function void add_view(ref view_t views[$], input view_t view);
            foreach (views[i])
                if (views[i] == view)
                    return;
            views.push_back(view);
        endfunction

        // set of masks (bit m set when mask m is allowed) for a query
        // accepted in cycle t whose result returned in cycle r
        function bit [15:0] allowed(query_t q, int t, int r, output bit [3:0] exact);
            view_t   views[$];
            view_t   grown[$];
            ring_rec open[$];
            int      near[$];
            bit [15:0] masks;
            int      set;
            int      next;

            set = int'(q.page[2:0]);
            views.push_back(base_view(q));
            exact = view_mask(views[0], q);

            // ring commands whose window meets the query's, and the updates
            // of its set from its own cycle to its result
            foreach (rings[i])
                if (!rings[i].committed && rings[i].first <= r && open.size() < 4)
                    open.push_back(rings[i]);
            foreach (updates[k])
                if (updates[k].cycle >= t && updates[k].cycle <= r && int'(updates[k].u.page[2:0]) == set)
                    near.push_back(k);
            if (open.size() == 0 && near.size() == 0)
                return 16'd1 << exact;

            next = 0;
            for (int x = t; x <= r; x++) begin
                foreach (open[i])
                    if (open[i].first <= x && !(open[i].closed && open[i].last < x)) begin
                        grown = views;
                        foreach (views[v])
                            add_view(grown, view_ring(views[v], i, open[i].r, q));
                        views = grown;
                    end
                while (next < near.size() && updates[near[next]].cycle == x) begin
                    grown = views;
                    foreach (views[v])
                        add_view(grown, view_update(views[v], open, q, updates[near[next]].u));
                    views = grown;
                    next++;
                end
                foreach (open[i])
                    if (open[i].closed && open[i].last == x)
                        foreach (views[v])
                            if (!views[v].applied[i])
                                views[v] = view_ring(views[v], i, open[i].r, q);
                if (views.size() > max_views)
                    max_views = views.size();
                if (views.size() > 2048) begin
                    fail($sformatf("model: %0d states for one query, stimulus too dense", views.size()));
                    break;
                end
            end

            masks = 16'd0;
            foreach (views[v])
                masks[view_mask(views[v], q)] = 1'b1;
            return masks;
        endfunction

        // ------------------------------------------------------------------
        // checking in acceptance order
        // ------------------------------------------------------------------

        // lifetime of another lane's query on the same bank meets this one's
        function bit conflicted(query_rec rec);
            foreach (history[i]) begin
                query_rec other;
                other = history[i];
                if (other == rec || other.lane == rec.lane)
                    continue;
                if (bank_of(other.q.block) != bank_of(rec.q.block))
                    continue;
                if (other.accepted >= rec.accepted && other.accepted <= rec.result_cycle)
                    return 1'b1;
                if (other.accepted < rec.accepted && (!other.has_result || other.result_cycle >= rec.accepted))
                    return 1'b1;
            end
            foreach (order[i]) begin
                query_rec other;
                other = order[i];
                if (other == rec || other.lane == rec.lane)
                    continue;
                if (bank_of(other.q.block) != bank_of(rec.q.block))
                    continue;
                if (other.accepted >= rec.accepted && other.accepted <= rec.result_cycle)
                    return 1'b1;
                if (other.accepted < rec.accepted && (!other.has_result || other.result_cycle >= rec.accepted))
                    return 1'b1;
            end
            return 1'b0;
        endfunction

        function void check_one(query_rec rec);
            bit [15:0] masks;
            bit [3:0]  exact;
            int        latency;

            advance(rec.accepted);
            latency = rec.result_cycle - rec.accepted;
            if (latency > max_latency)
                max_latency = latency;

            if (rec.free_value) begin
                checked_free++;
            end else begin
                masks = allowed(rec.q, rec.accepted, rec.result_cycle, exact);
                checked++;
                if (!masks[rec.mask]) begin
                    string list;
                    list = "";
                    for (int m = 0; m < 16; m++)
                        if (masks[m])
                            list = {list, $sformatf(" %0h", m)};
                    fail($sformatf("lane %0d query accepted in cycle %0d (%s) returned mask %h in cycle %0d, allowed {%s }, state before it gives %h",
                                   rec.lane, rec.accepted, query_text(rec.q), rec.mask, rec.result_cycle, list, exact));
                end
            end

            // latency bound where no other lane met the same bank
            if (check_latency && !rec.free_value) begin
                if (!conflicted(rec) && (rec.previous == null || rec.previous.clean ||
                                         (rec.previous.has_result && rec.previous.result_cycle <= rec.accepted + latency_bound - 1))) begin
                    rec.clean = 1'b1;
                    latency_checked++;
                    if (latency > max_clean_latency)
                        max_clean_latency = latency;
                    if (latency > latency_bound)
                        fail($sformatf("lane %0d query accepted in cycle %0d returned in cycle %0d, latency %0d over %0d without a bank conflict",
                                       rec.lane, rec.accepted, rec.result_cycle, latency, latency_bound));
                end
            end

            history.push_back(rec);
            while (history.size() > 128)
                void'(history.pop_front());
        endfunction

        // check every query whose result returned before cycle limit, then
        // commit the updates that no query still outstanding can precede
        function void process(int limit, int now);
            while (order.size() > 0 && order[0].has_result && order[0].result_cycle < limit) begin
                query_rec rec;
                rec = order.pop_front();
                check_one(rec);
                rec.previous = null;
            end
            if (order.size() > 0 && order[0].accepted < now)
                advance(order[0].accepted);
            else
                advance(now);
        endfunction

        function void report();
            $display("check %s: %0d results, %0d checked (%0d free), %0d under the latency bound, longest latency %0d (%0d without conflict), widest state set %0d",
                     name, results, checked, checked_free, latency_checked, max_latency, max_clean_latency, max_views);
        endfunction
    endclass

    // ==================================================================
    // Stimulus of one slice
    // ==================================================================

    function automatic bit [23:0] clamp24(longint value);
        if (value < 0)
            return 24'd0;
        if (value > 24'hFFFFFF)
            return 24'hFFFFFF;
        return 24'(value);
    endfunction

    function automatic longint signed_range(int span);
        return longint'($urandom_range(2*span, 0)) - longint'(span);
    endfunction

    // Pages, their depths and their residency. The front model holds the
    // state after every transfer accepted so far, for choosing pages.
    class hiz_stimulus;
        hiz_ref_model front;
        bit [1:0]     pool_surface[$];
        bit [10:0]    pool_page[$];
        bit [23:0]    center[int];
        bit [31:0]    resid_words[int];
        int           lanes;
        int           lane_banks[];
        int           update_banks;
        int           hit_percent;
        int           update_hit_percent;
        int           slope;

        function new(int lanes);
            this.lanes = lanes;
            front      = new();
            lane_banks = new[lanes];
            foreach (lane_banks[l])
                lane_banks[l] = 8'hFF;
            update_banks       = 8'hFF;
            hit_percent        = 85;
            update_hit_percent = 80;
            slope              = 16'h1000;
        endfunction

        function int key(bit [1:0] surface, bit [10:0] page);
            return int'({surface, page});
        endfunction

        function void pool_clear();
            pool_surface.delete();
            pool_page.delete();
            resid_words.delete();
        endfunction

        function void pool_add(bit [1:0] surface, bit [10:0] page, bit resident);
            bit [7:0] word;
            pool_surface.push_back(surface);
            pool_page.push_back(page);
            if (!center.exists(key(surface, page)))
                center[key(surface, page)] = 24'($urandom_range(24'hF00000, 24'h100000));
            word = {surface, page[10:5]};
            if (!resid_words.exists(int'(word)))
                resid_words[int'(word)] = 32'd0;
            resid_words[int'(word)][page[4:0]] = resident;
        endfunction

        // per_set pages in each set, in residency words 0 and 1 of each surface
        function void pool_random(int per_set, int percent_resident);
            pool_clear();
            for (int set = 0; set < 8; set++) begin
                int added;
                added = 0;
                while (added < per_set) begin
                    bit [1:0]  surface;
                    bit [10:0] page;
                    bit        taken;
                    surface = 2'($urandom_range(3, 0));
                    page    = {5'd0, 1'($urandom_range(1, 0)), 2'($urandom_range(3, 0)), 3'(set)};
                    taken   = 1'b0;
                    foreach (pool_page[i])
                        if (pool_page[i] == page && pool_surface[i] == surface)
                            taken = 1'b1;
                    if (!taken) begin
                        pool_add(surface, page, $urandom_range(99, 0) < percent_resident);
                        added++;
                    end
                end
            end
        endfunction

        function bit [5:0] block_in(int bank_mask);
            int bank;
            bit [2:0] by;
            do
                bank = $urandom_range(7, 0);
            while (!bank_mask[bank]);
            by = 3'($urandom_range(7, 0));
            return {by, by ^ 3'(bank)};
        endfunction

        function query_t make_query(bit [1:0] surface, bit [10:0] page, bit [5:0] block, bit func);
            query_t  q;
            longint  base;
            longint  z0;
            int      choice;
            base = center.exists(key(surface, page)) ? longint'(center[key(surface, page)])
                                                     : longint'($urandom_range(24'hFFFFFF, 0));
            z0        = base + signed_range(24'h30000);
            q.surface = surface;
            q.page    = page;
            q.block   = block;
            q.func    = func;
            q.z0      = clamp24(z0);
            q.dzdx    = 24'(signed_range(slope));
            q.dzdy    = 24'(signed_range(slope));
            choice    = $urandom_range(99, 0);
            if (choice < 50) begin
                q.zmin = 24'h000000;
                q.zmax = 24'hFFFFFF;
            end else if (choice < 85) begin
                q.zmin = clamp24(z0 - longint'($urandom_range(24'h20000, 0)));
                q.zmax = clamp24(z0 + longint'($urandom_range(24'h20000, 0)));
            end else begin
                q.zmin = 24'($urandom);
                q.zmax = 24'($urandom);
            end
            return q;
        endfunction

        function update_t make_update(bit [1:0] surface, bit [10:0] page, bit [5:0] block);
            update_t u;
            longint  base;
            int      span;
            base = center.exists(key(surface, page)) ? longint'(center[key(surface, page)])
                                                     : longint'($urandom_range(24'hFFFFFF, 0));
            u.surface = surface;
            u.page    = page;
            u.block   = block;
            for (int t = 0; t < 4; t++) begin
                case ($urandom_range(3, 0))
                    0: span = 24'h80;
                    1: span = 24'h800;
                    2: span = 24'h8000;
                    default: span = 24'h80000;
                endcase
                u.min[24*t +: 24] = clamp24(base - longint'($urandom_range(span, 0)));
                u.max[24*t +: 24] = clamp24(base + longint'($urandom_range(span, 0)));
            end
            return u;
        endfunction

        // a pool page, allocated in the front model when hit is set
        function bit pick_page(bit hit, output bit [1:0] surface, output bit [10:0] page);
            int tries;
            int i;
            for (tries = 0; tries < 16; tries++) begin
                i       = $urandom_range(pool_page.size() - 1, 0);
                surface = pool_surface[i];
                page    = pool_page[i];
                if (!hit || front.lookup(surface, page) >= 0)
                    return 1'b1;
            end
            return !hit;
        endfunction

        function query_t gen_query(int lane);
            bit [1:0]  surface;
            bit [10:0] page;
            if (pool_page.size() == 0 || $urandom_range(99, 0) >= 97) begin
                surface = 2'($urandom_range(3, 0));
                page    = 11'($urandom_range(2047, 0));
            end else begin
                void'(pick_page($urandom_range(99, 0) < hit_percent, surface, page));
            end
            return make_query(surface, page, block_in(lane_banks[lane]), 1'($urandom_range(1, 0)));
        endfunction

        function update_t gen_update();
            bit [1:0]  surface;
            bit [10:0] page;
            if (pool_page.size() == 0 || $urandom_range(99, 0) >= 98) begin
                surface = 2'($urandom_range(3, 0));
                page    = 11'($urandom_range(2047, 0));
            end else begin
                void'(pick_page($urandom_range(99, 0) < update_hit_percent, surface, page));
            end
            return make_update(surface, page, block_in(update_banks));
        endfunction
    endclass

endpackage
