// ------------------------------------------------------------------
// scan_shift_tb.sv  shift patterns through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    // chain lengths, polarities and clocks traced in the netlist
    `include "scan_chains.svh"

    // The two clocks run at different periods, so a chain that mixes
    // them gains or loses bits and fails.
    localparam real CLK_NS  = 10.0;
    localparam real RING_NS = 13.0;

    // pattern: alternating, then a walking one, then pseudo-random bits
    localparam int LONGEST = max_length();
    localparam int SEGMENT = LONGEST + 16;
    localparam int PATTERN = 3 * SEGMENT;
    localparam int CYCLES  = PATTERN + LONGEST;

    function automatic int max_length();
        int longest = 1;
        for (int c = 0; c < CHAINS; c++) begin
            if (LENGTH[c] > longest)
                longest = LENGTH[c];
        end
        return longest;
    endfunction

    function automatic bit pattern(int chain, int cycle);
        bit [31:0] mix;
        if (cycle < SEGMENT)
            return 1'((cycle + chain) % 2);
        if (cycle < 2 * SEGMENT)
            return cycle == SEGMENT + chain % 16;
        // pseudo-random: a hash of chain and cycle
        mix = 32'(chain + 1) * 32'h9e3779b9 ^ 32'(cycle) * 32'h85ebca6b;
        mix = mix ^ (mix >> 15);
        mix = mix * 32'h2c1b3c6d;
        mix = mix ^ (mix >> 12);
        return mix[7];
    endfunction

    // ==================================================================
    // Design under test
    // ==================================================================

    logic              clk        = 1'b0;
    logic              ring_clk   = 1'b0;
    logic              rst_n      = 1'b0;
    logic              ring_rst_n = 1'b0;
    logic              scan_en    = 1'b1;
    logic [CHAINS-1:0] scan_in    = '0;
    wire  [CHAINS-1:0] scan_out;

    // SCAN_DUT names the level
    `SCAN_DUT dut (
        .clk        (clk),
        .ring_clk   (ring_clk),
        .rst_n      (rst_n),
        .ring_rst_n (ring_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #(CLK_NS / 2)  clk      = ~clk;
    always #(RING_NS / 2) ring_clk = ~ring_clk;

    // ==================================================================
    // Shift and compare
    // ==================================================================

    bit out_seen [CHAINS][CYCLES];
    int errors   [CHAINS];
    int first    [CHAINS];
    int edges    [2];

    // After m edges of its clock, chain c shows the bit that went in
    // LENGTH[c] edges earlier. Outputs are read and inputs changed on
    // the falling edge.
    task automatic step(bit ring);
        int m = edges[ring];
        for (int c = 0; c < CHAINS; c++) begin
            if (RING[c] != ring || m >= CYCLES)
                continue;
            out_seen[c][m] = scan_out[c];
            if (LENGTH[c] > 0 && m >= LENGTH[c] && m < PATTERN + LENGTH[c]) begin
                if (scan_out[c] !== (pattern(c, m - LENGTH[c]) ^ INVERT[c])) begin
                    if (errors[c] == 0)
                        first[c] = m;
                    errors[c]++;
                end
            end
            scan_in[c] = m < PATTERN ? pattern(c, m) : 1'b0;
        end
        edges[ring] = m + 1;
    endtask

    always @(negedge clk)      step(1'b0);
    always @(negedge ring_clk) step(1'b1);

    // The length and polarity that the outputs fit, for a failed chain.
    function automatic string fitted(int c);
        for (int length = 1; length <= PATTERN - SEGMENT; length++) begin
            for (int invert = 0; invert < 2; invert++) begin
                bit fits = 1'b1;
                for (int m = length; m < PATTERN + length && m < CYCLES && fits; m++)
                    fits = out_seen[c][m] == (pattern(c, m - length) ^ 1'(invert));
                if (fits)
                    return $sformatf("its outputs fit %0d flops, %s", length, invert ? "inverting" : "non-inverting");
            end
        end
        return "its outputs fit no length";
    endfunction

    function automatic string clock_name(int c);
        return RING[c] ? "ring_clk" : "clk     ";
    endfunction

    initial begin
        int failed = 0;
        wait (edges[0] >= CYCLES && edges[1] >= CYCLES);
        for (int c = 0; c < CHAINS; c++) begin
            if (LENGTH[c] == 0) begin
                $display("chain %2d  not traced in the netlist, %s  FAIL", c, fitted(c));
                failed++;
            end else if (errors[c] > 0) begin
                $display("chain %2d  %4d flops on %s  %0d of %0d bits wrong from edge %0d, %s  FAIL",
                         c, LENGTH[c], clock_name(c), errors[c], PATTERN, first[c], fitted(c));
                failed++;
            end else begin
                $display("chain %2d  %4d flops on %s  %s  %0d bits back  pass",
                         c, LENGTH[c], clock_name(c), INVERT[c] ? "inverting    " : "non-inverting", PATTERN);
            end
        end
        if (failed > 0) begin
            $display("SCAN SHIFT FAIL  %0d of %0d chains", failed, CHAINS);
            $fatal(1, "scan shift failed");
        end
        $display("SCAN SHIFT PASS  %0d chains", CHAINS);
        $finish;
    end

endmodule
