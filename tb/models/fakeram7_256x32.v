// ------------------------------------------------------------------
// fakeram7_256x32.v  behavioural model of the residency SRAM
// ------------------------------------------------------------------
// Read data is unknown after a write or an idle cycle, so the design
// must take it only in the cycle after a read. A two-state simulation
// reads unknown as zero, so +resid_unknown=HEX drives that value instead.
module fakeram7_256x32 (
    output reg [31:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [31:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [31:0] mem [0:255];
    reg [31:0] unknown_word;

    initial begin
        if (!$value$plusargs("resid_unknown=%h", unknown_word))
            unknown_word = {32{1'bx}};
    end

    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
            rd_out       <= unknown_word;
        end else if (ce_in) begin
            rd_out       <= mem[addr_in];
        end else begin
            rd_out       <= unknown_word;
        end
    end

endmodule
