// ------------------------------------------------------------------
// hiz_slice_probe.sv  slice bench with probes of the review cases
// ------------------------------------------------------------------
// The slice bench itself sees only the ports. This wrapper adds the reads
// inside the design that show each review case reached its condition, and
// checks that a query takes its block-valid bit in its grant cycle.
`timescale 1ns/1ps

module hiz_slice_probe;

    `include "hiz_params.vh"

    hiz_slice_tb tb ();

    logic [LANES-1:0] p_pop;
    logic [LANES-1:0] p_look_hit;
    logic [LANES-1:0] p_same_page;
    logic [LANES-1:0] p_q2_valid;
    logic [LANES-1:0] p_q2_request;
    logic [LANES-1:0] p_q2_grant;
    logic [LANES-1:0] p_q3_live;
    logic [LANES-1:0] p_q3_valid_bit;
    logic [LANES-1:0] p_forward;
    logic [4:0]       p_look_frame[LANES];
    logic [5:0]       p_head_block[LANES];
    logic [4:0]       p_q3_frame[LANES];
    logic [5:0]       p_q3_block[LANES];
    logic [5:0]       p_match[LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : probe
        assign p_pop[lane]          = tb.dut.lane[lane].u_lane.pop;
        assign p_look_hit[lane]     = tb.dut.look_hit[lane];
        assign p_same_page[lane]    = tb.dut.u_tag.lane[lane].same_page;
        assign p_q2_valid[lane]     = tb.dut.lane[lane].u_lane.q2_valid;
        assign p_q2_request[lane]   = tb.dut.lane[lane].u_lane.q2_request;
        assign p_q2_grant[lane]     = tb.dut.lane[lane].u_lane.q2_grant;
        assign p_q3_live[lane]      = tb.dut.lane[lane].u_lane.q3_live;
        assign p_q3_valid_bit[lane] = tb.dut.lane[lane].u_lane.q3_block_valid;
        assign p_forward[lane]      = tb.dut.forward_hit[lane];
        assign p_look_frame[lane]   = tb.dut.look_frame[5*lane +: 5];
        assign p_head_block[lane]   = tb.dut.lane[lane].u_lane.head_block;
        assign p_q3_frame[lane]     = tb.dut.read_frame[5*lane +: 5];
        assign p_q3_block[lane]     = tb.dut.read_block[6*lane +: 6];
        assign p_match[lane]        = tb.dut.u_update.forward[lane].match;
    end

    wire [2047:0]      p_block_valid  = tb.dut.u_tag.block_valid;
    wire [31:0]        p_tag_valid    = tb.dut.u_tag.tag_valid;
    wire               p_u2_valid     = tb.dut.u2_valid;
    wire               p_u2_commit    = tb.dut.u2_commit;
    wire [10:0]        p_u2_page      = tb.dut.u2_page;
    wire               p_u2_hit       = tb.dut.u_tag.u2_hit;
    wire               p_resident     = tb.dut.u_tag.resident;
    wire               p_evict        = tb.dut.u_tag.evict_valid;
    wire               p_write        = tb.dut.write_valid;
    wire [4:0]         p_write_frame  = tb.dut.write_frame;
    wire [5:0]         p_write_block  = tb.dut.write_block;
    wire [7:0]         p_bank_we      = tb.dut.bank_we;
    wire [7:0]         p_update_req   = tb.dut.update_req;
    wire [7:0]         p_update_grant = tb.dut.update_grant;
    wire [LANES*8-1:0] p_lane_req     = tb.dut.lane_req;
    wire [5:0]         p_head_slot    = tb.dut.u_update.read_slot;
    wire [2:0]         p_slots_used   = tb.dut.u_update.count;

    // counters for each value of the bench's review_case
    int cnt_drop_full[64];       // U2 drops a miss in a full set
    int cnt_bypass_drop[64];     // lookup meets U2 dropping its page, set full
    int cnt_bypass_evict[64];    // lookup meets U2 allocating its page over a victim
    int cnt_bypass_hit[64];      // lookup meets U2 hitting its page
    int cnt_forward_clear[64];   // Q3 forwards over a clear block-valid bit
    int cnt_forward_behind[64];  // Q3 forwards from a slot behind a head waiting on another bank
    int cnt_landed_lookup[64];   // write to the block at the edge of its lookup
    int cnt_landed_stall[64];    // write to the block while its query waits in Q2
    int cnt_writes[64];          // bank writes
    int cnt_update_req[64];      // cycles with a head request
    int cnt_bank0_free[64];      // cycles in which no lane requests bank 0
    int cnt_burst[64];           // four U2 misses in a row, then a hit
    int cnt_full_buffer[64];     // cycles with every write-buffer slot in use
    int probe_errors = 0;
    int kind_last[5];

    bit          track_on[LANES];
    bit          track_lookup[LANES];
    bit          track_stall[LANES];
    bit          track_check[LANES];
    bit [4:0]    track_frame[LANES];
    bit [5:0]    track_block[LANES];
    bit [2047:0] valid_last;
    bit          valid_last_known = 1'b0;
    bit          probe_trace      = 1'b0;

    initial begin
        probe_trace = $test$plusargs("probe_trace");
        foreach (cnt_drop_full[i]) begin
            cnt_drop_full[i] = 0; cnt_bypass_drop[i] = 0; cnt_bypass_evict[i] = 0; cnt_bypass_hit[i] = 0;
            cnt_forward_clear[i] = 0; cnt_forward_behind[i] = 0; cnt_landed_lookup[i] = 0; cnt_landed_stall[i] = 0;
            cnt_writes[i] = 0; cnt_update_req[i] = 0; cnt_bank0_free[i] = 0; cnt_burst[i] = 0; cnt_full_buffer[i] = 0;
        end
        foreach (kind_last[i])
            kind_last[i] = 0;
    end

    function void probe_fail(string text);
        probe_errors++;
        $display("BENCH FAIL probe cycle %0d: %s", tb.cyc + 1, text);
        $error("probe");
    endfunction

    // once a cycle at the falling edge, when every register is settled
    always @(negedge tb.clk) begin
        int  c;
        bit  write_now;
        c         = tb.review_case;
        write_now = p_write === 1'b1;
        if (tb.rst_n !== 1'b1) begin
            valid_last_known = 1'b0;
            foreach (track_on[l]) begin
                track_on[l]    = 1'b0;
                track_check[l] = 1'b0;
            end
        end else begin
            for (int l = 0; l < LANES; l++) begin
                // block-valid bit carried at Q3 against its grant cycle
                if (p_q3_live[l] === 1'b1 && valid_last_known &&
                    p_q3_valid_bit[l] !== valid_last[64*p_q3_frame[l] + p_q3_block[l]])
                    probe_fail($sformatf("lane %0d Q3 carries block-valid %b for frame %0d block %0d, the bit was %b in its grant cycle",
                                         l, p_q3_valid_bit[l], p_q3_frame[l], p_q3_block[l], valid_last[64*p_q3_frame[l] + p_q3_block[l]]));
                if (track_check[l] && p_q3_live[l] === 1'b1 && p_q3_valid_bit[l] !== 1'b1 && p_forward[l] !== 1'b1)
                    probe_fail($sformatf("lane %0d query to frame %0d block %0d missed a write that landed between its lookup and its grant",
                                         l, p_q3_frame[l], p_q3_block[l]));
                track_check[l] = 1'b0;

                if (p_q3_live[l] === 1'b1 && p_forward[l] === 1'b1) begin
                    if (p_q3_valid_bit[l] === 1'b0)
                        cnt_forward_clear[c]++;
                    if ((p_match[l] & ~p_head_slot) != 6'd0 && p_update_req != 8'd0 && p_update_grant == 8'd0 &&
                        p_update_req[p_q3_block[l][5:3] ^ p_q3_block[l][2:0]] == 1'b0)
                        cnt_forward_behind[c == 14 ? 4 : c]++;
                end

                // Q2, granted or waiting
                if (track_on[l]) begin
                    if (p_q2_grant[l] === 1'b1) begin
                        if (track_lookup[l])
                            cnt_landed_lookup[c]++;
                        if (track_stall[l])
                            cnt_landed_stall[c]++;
                        track_check[l] = track_lookup[l] | track_stall[l];
                        track_on[l]    = 1'b0;
                    end else if (p_q2_valid[l] !== 1'b1 || p_q2_request[l] !== 1'b1) begin
                        track_on[l] = 1'b0;
                    end else if (write_now && p_write_frame == track_frame[l] && p_write_block == track_block[l]) begin
                        track_stall[l] = 1'b1;
                    end
                end

                // lookup, taken at the edge that ends this cycle
                if (p_pop[l] === 1'b1 && p_look_hit[l] === 1'b1) begin
                    track_on[l]     = 1'b1;
                    track_frame[l]  = p_look_frame[l];
                    track_block[l]  = p_head_block[l];
                    track_lookup[l] = write_now && p_write_frame == p_look_frame[l] && p_write_block == p_head_block[l];
                    track_stall[l]  = 1'b0;
                end

                // lookup against the decision now in U2
                if (p_pop[l] === 1'b1 && p_same_page[l] === 1'b1) begin
                    if (p_u2_hit === 1'b1)
                        cnt_bypass_hit[c]++;
                    else if (p_resident === 1'b1 && p_evict === 1'b1)
                        cnt_bypass_evict[c]++;
                    else if (p_resident === 1'b0 && p_tag_valid[4*p_u2_page[2:0] +: 4] == 4'hF)
                        cnt_bypass_drop[c]++;
                end
            end

            if (probe_trace) begin
                string text;
                text = $sformatf("probe %0d", tb.cyc + 1);
                for (int l = 0; l < LANES; l++)
                    text = {text, $sformatf(" | lane %0d lookup %b%b q2 %b%b q3 %b valid %b forward %b", l, p_pop[l], p_look_hit[l],
                                            p_q2_request[l] & p_q2_valid[l], p_q2_grant[l], p_q3_live[l], p_q3_valid_bit[l], p_forward[l])};
                text = {text, $sformatf(" | head request %h grant %h write %b frame %0d block %0d slots %0d", p_update_req, p_update_grant,
                                        write_now, p_write_frame, p_write_block, p_slots_used)};
                $display("%s", text);
            end

            // U2 decisions: 1 hit, 2 allocate, 3 drop, 0 none
            for (int i = 0; i < 4; i++)
                kind_last[i] = kind_last[i + 1];
            kind_last[4] = 0;
            if (p_u2_valid === 1'b1) begin
                kind_last[4] = (p_u2_hit === 1'b1) ? 1 : (p_u2_commit === 1'b1) ? 2 : 3;
                if (p_u2_commit === 1'b0 && p_tag_valid[4*p_u2_page[2:0] +: 4] == 4'hF)
                    cnt_drop_full[c]++;
            end
            if (kind_last[4] == 1 && kind_last[0] > 1 && kind_last[1] > 1 && kind_last[2] > 1 && kind_last[3] > 1)
                cnt_burst[c]++;

            cnt_writes[c] += $countones(p_bank_we);
            if (p_update_req != 8'd0)
                cnt_update_req[c]++;
            if (p_slots_used == 3'd6)
                cnt_full_buffer[c == 14 ? 4 : c]++;
            begin
                bit any;
                any = 1'b0;
                for (int l = 0; l < LANES; l++)
                    if (p_lane_req[8*l] === 1'b1)
                        any = 1'b1;
                if (!any)
                    cnt_bank0_free[c]++;
            end
            valid_last       = p_block_valid;
            valid_last_known = 1'b1;
        end
    end

    function void need(string what, int count, int least);
        $display("probe %s: %0d", what, count);
        if (count < least)
            probe_fail($sformatf("condition not reached: %s %0d, at least %0d", what, count, least));
    endfunction

    final begin
        if (tb.test_name == "review") begin
            int only;
            if (!$value$plusargs("review_only=%d", only))
                only = 0;
            if (only == 0 || only == 1) begin
                need("case 1 lookups in the cycle U2 drops their page in a full set", cnt_bypass_drop[1], 1);
                need("case 1 lookups in the cycle U2 allocates their page over a victim", cnt_bypass_evict[1], 3);
                need("case 1 reads forwarded over a clear block-valid bit", cnt_forward_clear[1], 1);
            end
            if (only == 0 || only == 2) begin
                need("case 2 drops of a miss in a full set, buffer empty", cnt_drop_full[12], 3);
                $display("probe case 2 bank writes %0d, cycles of a head request %0d, after the first dropped update",
                         cnt_writes[12], cnt_update_req[12]);
                if (cnt_writes[12] != 0 || cnt_update_req[12] != 0)
                    probe_fail("case 2: a dropped update requested or wrote a bank");
            end
            if (only == 0 || only == 3) begin
                need("case 3 four U2 misses in a row then the hit E", cnt_burst[3], 5);
                need("case 3 lookups in the cycle U2 decides E", cnt_bypass_hit[3], 4);
            end
            if (only == 0 || only == 4) begin
                need("case 4 reads of X forwarded from a slot behind the head waiting on bank 0", cnt_forward_behind[4], 7);
                need("case 4 cycles with all six slots in use", cnt_full_buffer[4], 40);
                $display("probe case 4 cycles of its window in which no lane requested bank 0: %0d", cnt_bank0_free[14]);
                if (cnt_bank0_free[14] != 0)
                    probe_fail("case 4: bank 0 was free of lanes in its window");
            end
            if (only == 0 || only == 5)
                need("case 5 writes to a clear block at the edge that ends a query's lookup", cnt_landed_lookup[5], 6);
            if (only == 0 || only == 6)
                $display("probe case 5 stalled form: writes to the block while a query to it waited in Q2: %0d", cnt_landed_stall[6]);
        end
        $display("probe errors %0d", probe_errors);
    end

endmodule
