// ------------------------------------------------------------------
// hiz_sync.v  two-flop synchronizer
// ------------------------------------------------------------------

module hiz_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // The stages have no reset. They follow the source while the destination
    // is in reset, so an open request is seen as soon as that reset ends.
    reg [WIDTH-1:0] meta_q;
    reg [WIDTH-1:0] sync_q;

    always @(posedge clk) begin
        meta_q <= d;
        sync_q <= meta_q;
    end

    assign q = sync_q;

endmodule
