// ------------------------------------------------------------------
// hiz_bank_xbar.v  bank arbiters, address issue, read select
// ------------------------------------------------------------------

module hiz_bank_xbar #(
  parameter LANE_COUNT = 2
) (
  // clock and reset serve the lane pointers, which one lane lacks
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                     clk,
  input  wire                     rst_n,
  /* verilator lint_on UNUSEDSIGNAL */

  // requests and grants
  input  wire [LANE_COUNT*8-1:0]  lane_req,
  input  wire [LANE_COUNT*8-1:0]  lane_word,
  output wire [LANE_COUNT*8-1:0]  lane_grant,
  input  wire [7:0]               update_req,
  input  wire [7:0]               update_word,
  output wire [7:0]               update_grant,

  // bank pins
  output wire [63:0]              bank_addr,
  output wire [7:0]               bank_ce,
  output wire [7:0]               bank_we,
  input  wire [1023:0]            bank_rd,

  // read select
  input  wire [LANE_COUNT*8-1:0]  read_select,
  input  wire [LANE_COUNT-1:0]    read_func,
  output wire [LANE_COUNT*64-1:0] read_bound
);

`include "hiz_params.vh"

  localparam POINTER_W = (LANE_COUNT > 2) ? 2 : 1;

  genvar b;
  genvar l;

  // ------------------------------------------------------------------
  // one arbiter per bank
  // ------------------------------------------------------------------

  // The grant of a bank depends on that bank's requests alone. Queries
  // win over the update, and lanes take turns.
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : bank
      wire [LANE_COUNT-1:0] request;
      wire [LANE_COUNT-1:0] grant;
      wire                  lane_any;
      wire                  update_win;
      reg  [7:0]            address;
      integer               k;

      for (l = 0; l < LANE_COUNT; l = l + 1) begin : gather
        assign request[l]           = lane_req[l*8 + b];
        assign lane_grant[l*8 + b]  = grant[l];
      end

      assign lane_any   = |request;
      assign update_win = update_req[b] & ~lane_any;

      if (LANE_COUNT == 1) begin : single
        assign grant = request;
      end else begin : turns
        reg  [POINTER_W-1:0]  pointer;
        reg  [POINTER_W-1:0]  pointer_next;
        wire [LANE_COUNT-1:0] leader;
        wire [LANE_COUNT-1:0] in_turn;
        wire [LANE_COUNT-1:0] masked;
        wire [LANE_COUNT-1:0] pool;
        integer               winner;

        // lanes at or after the pointer go first, lowest number first
        for (l = 0; l < LANE_COUNT; l = l + 1) begin : order
          localparam [POINTER_W-1:0] INDEX = l;
          assign leader[l]  = (pointer == INDEX);
          assign in_turn[l] = |leader[l:0];
        end

        assign masked = request & in_turn;
        assign pool   = (|masked) ? masked : request;
        assign grant  = pool & (~pool + {{(LANE_COUNT-1){1'b0}}, 1'b1});

        // the lane after the winner leads next
        always @(*) begin
          pointer_next = pointer;
          for (winner = 0; winner < LANE_COUNT; winner = winner + 1) begin
            if (grant[winner]) begin
              pointer_next = (winner == LANE_COUNT - 1) ? {POINTER_W{1'b0}} : winner[POINTER_W-1:0] + 1'b1;
            end
          end
        end

        always @(posedge clk) begin
          if (!rst_n) begin
            pointer <= {POINTER_W{1'b0}};
          end else begin
            pointer <= pointer_next;
          end
        end
      end

      // address issue
      always @(*) begin
        address = {8{update_win}} & update_word;
        for (k = 0; k < LANE_COUNT; k = k + 1) begin
          address = address | ({8{grant[k]}} & lane_word[k*8 +: 8]);
        end
      end

      assign update_grant[b]       = update_win;
      assign bank_ce[b]            = lane_any | update_req[b];
      assign bank_we[b]            = update_win;
      assign bank_addr[b*8 +: 8]   = address;
    end
  endgenerate

  // ------------------------------------------------------------------
  // read select
  // ------------------------------------------------------------------

  // The less test reads the stored maximum, the greater test the stored
  // minimum, so the bank data passes one AND-OR level to the Q3 register.
  generate
    for (l = 0; l < LANE_COUNT; l = l + 1) begin : lane
      wire [7:0]  select_max;
      wire [7:0]  select_min;
      reg  [63:0] bound;
      integer     k;
      integer     t;

      assign select_max = read_select[l*8 +: 8] & {8{~read_func[l]}};
      assign select_min = read_select[l*8 +: 8] & {8{read_func[l]}};

      always @(*) begin
        bound = 64'd0;
        for (k = 0; k < BANKS; k = k + 1) begin
          for (t = 0; t < TILES; t = t + 1) begin
            bound[t*16 +: 16] = bound[t*16 +: 16]
                              | ({16{select_max[k]}} & bank_rd[k*128 + t*32 + 16 +: 16])
                              | ({16{select_min[k]}} & bank_rd[k*128 + t*32 +: 16]);
          end
        end
      end

      assign read_bound[l*64 +: 64] = bound;
    end
  endgenerate

endmodule
