// ------------------------------------------------------------------
// hiz_update_pipe.v  update lookup, write buffer and forwarding
// ------------------------------------------------------------------

module hiz_update_pipe #(
  parameter LANE_COUNT = 2
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 open,
  input  wire                 hold,

  // update port
  input  wire                 update_valid,
  output reg                  update_ready,
  input  wire [1:0]           update_surface,
  input  wire [10:0]          update_page,
  input  wire [5:0]           update_block,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [95:0]          update_min,
  input  wire [95:0]          update_max,
  /* verilator lint_on UNUSEDSIGNAL */

  // lookup stages
  output reg                  u1_valid,
  output reg  [1:0]           u1_surface,
  output reg  [10:0]          u1_page,
  output reg                  u2_valid,
  output reg  [1:0]           u2_surface,
  output reg  [10:0]          u2_page,
  input  wire                 u2_commit,
  input  wire [4:0]           u2_frame,

  // cancellation
  input  wire                 evict_valid,
  input  wire [4:0]           evict_frame,
  input  wire [31:0]          kill_mask,

  // bank write
  output reg  [7:0]           bank_req,
  output wire [7:0]           bank_word,
  output wire [127:0]         write_data,
  input  wire [7:0]           bank_grant,
  output wire                 write_valid,
  output wire [4:0]           write_frame,
  output wire [5:0]           write_block,

  // forwarding to the lanes
  input  wire [LANE_COUNT*5-1:0]  forward_frame,
  input  wire [LANE_COUNT*6-1:0]  forward_block,
  input  wire [LANE_COUNT-1:0]    forward_func,
  output wire [LANE_COUNT-1:0]    forward_hit,
  output wire [LANE_COUNT*64-1:0] forward_bound
);

`include "hiz_params.vh"

  localparam SLOTS     = BUFFER_SLOTS;

  genvar i;
  genvar t;

  // ------------------------------------------------------------------
  // slot pointers and credit
  // ------------------------------------------------------------------

  // Slots are taken and freed in turn, with one-hot pointers.
  reg  [SLOTS-1:0]   write_slot;
  reg  [SLOTS-1:0]   read_slot;
  reg  [SLOT_W-1:0]  count;
  wire [SLOT_W-1:0]  count_next;
  wire [SLOTS-1:0]   read_slot_next;
  wire               accept;
  wire               pop;

  assign accept         = update_valid & open;
  assign count_next     = count + {2'b00, accept} - {2'b00, pop};
  assign read_slot_next = {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot   <= {{(SLOTS-1){1'b0}}, 1'b1};
      read_slot    <= {{(SLOTS-1){1'b0}}, 1'b1};
      count        <= {SLOT_W{1'b0}};
      update_ready <= 1'b0;
    end else begin
      if (accept) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (pop) begin
        read_slot <= read_slot_next;
      end
      count        <= count_next;
      update_ready <= open & ~hold & (count_next <= SLOTS - CREDIT);
    end
  end

  // ------------------------------------------------------------------
  // U1 residency read, U2 decision
  // ------------------------------------------------------------------

  reg  [5:0]         u1_block;
  reg  [SLOTS-1:0]   u1_slot;
  reg  [5:0]         u2_block;
  reg  [SLOTS-1:0]   u2_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      u1_valid <= 1'b0;
      u2_valid <= 1'b0;
    end else begin
      u1_valid <= accept;
      u2_valid <= u1_valid;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      u1_surface <= update_surface;
      u1_page    <= update_page;
      u1_block   <= update_block;
      u1_slot    <= write_slot;
    end
    u2_surface <= u1_surface;
    u2_page    <= u1_page;
    u2_block   <= u1_block;
    u2_slot    <= u1_slot;
  end

  // ------------------------------------------------------------------
  // write buffer
  // ------------------------------------------------------------------

  // A slot is taken when its update is accepted, so the data goes from
  // the port straight into the buffer. Frame and state follow at U2.
  wire [LINE_W-1:0]        line_in;
  wire [SLOTS*LINE_W-1:0]  slot_data;
  wire [SLOTS*6-1:0]       slot_block;
  wire [SLOTS*5-1:0]       slot_frame;
  wire [SLOTS*5-1:0]       slot_frame_next;
  reg  [SLOTS-1:0]         slot_busy;
  reg  [SLOTS-1:0]         slot_decided;
  reg  [SLOTS-1:0]         slot_live;
  wire [SLOTS-1:0]         busy_next;
  wire [SLOTS-1:0]         decided_next;
  wire [SLOTS-1:0]         live_next;

  generate
    for (t = 0; t < TILES; t = t + 1) begin : line
      assign line_in[t*32 +: 32] = {update_max[t*24+8 +: 16], update_min[t*24+8 +: 16]};
    end
  endgenerate

  generate
    for (i = 0; i < SLOTS; i = i + 1) begin : slot
      wire              data_clk;
      wire              reserve;
      wire              release_slot;
      wire              decide;
      wire              kill;
      reg  [LINE_W-1:0] data;
      reg  [5:0]        block;
      reg  [4:0]        frame;

      assign reserve      = accept & write_slot[i];
      assign release_slot = pop & read_slot[i];
      assign decide       = u2_valid & u2_slot[i];

      // A newer update to the same word replaces the older one, so at
      // most one live slot matches a forwarding address.
      assign kill = (evict_valid & (frame == evict_frame))
                  | kill_mask[frame]
                  | (u2_commit & (frame == u2_frame) & (block == u2_block));

      hiz_clock_gate u_gate (
        .clk       (clk),
        .enable    (reserve),
        .scan_en   (scan_en),
        .clk_gated (data_clk)
      );

      always @(posedge data_clk) begin
        data  <= line_in;
        block <= update_block;
      end

      always @(posedge clk) begin
        if (decide) begin
          frame <= u2_frame;
        end
      end

      assign busy_next[i]    = reserve | (slot_busy[i] & ~release_slot);
      assign decided_next[i] = ~reserve & (decide | slot_decided[i]);
      assign live_next[i]    = ~reserve & (decide ? u2_commit : (slot_live[i] & ~kill & ~release_slot));

      assign slot_data[i*LINE_W +: LINE_W] = data;
      assign slot_block[i*6 +: 6]          = block;
      assign slot_frame[i*5 +: 5]          = frame;
      assign slot_frame_next[i*5 +: 5]     = decide ? u2_frame : frame;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_busy    <= {SLOTS{1'b0}};
      slot_decided <= {SLOTS{1'b0}};
      slot_live    <= {SLOTS{1'b0}};
    end else begin
      slot_busy    <= busy_next;
      slot_decided <= decided_next;
      slot_live    <= live_next;
    end
  end

  // ------------------------------------------------------------------
  // head request
  // ------------------------------------------------------------------

  // The head's bank request, word and block are registered a cycle
  // ahead, so the grant path starts at flops.
  wire               grant;
  wire [SLOTS-1:0]   head_next;
  reg                head_live_next;
  reg  [4:0]         head_frame_next;
  reg  [5:0]         head_block_next;
  reg  [LINE_W-1:0]  head_data;
  wire [2:0]         head_bank_next;
  reg  [4:0]         head_frame;
  reg  [5:0]         head_block;
  integer            h;

  assign grant     = |bank_grant;
  assign pop       = |(read_slot & slot_busy & slot_decided & (~slot_live | {SLOTS{grant}}));
  assign head_next = pop ? read_slot_next : read_slot;

  // head of this cycle and of the next
  always @(*) begin
    head_live_next  = 1'b0;
    head_frame_next = 5'd0;
    head_block_next = 6'd0;
    head_data       = {LINE_W{1'b0}};
    for (h = 0; h < SLOTS; h = h + 1) begin
      head_live_next  = head_live_next | (head_next[h] & live_next[h]);
      head_frame_next = head_frame_next | ({5{head_next[h]}} & slot_frame_next[h*5 +: 5]);
      head_block_next = head_block_next | ({6{head_next[h]}} & slot_block[h*6 +: 6]);
      head_data       = head_data | ({LINE_W{read_slot[h]}} & slot_data[h*LINE_W +: LINE_W]);
    end
  end

  assign head_bank_next = head_block_next[2:0] ^ head_block_next[5:3];

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_req <= 8'd0;
    end else begin
      bank_req <= {8{head_live_next}} & (8'd1 << head_bank_next);
    end
  end

  always @(posedge clk) begin
    head_frame <= head_frame_next;
    head_block <= head_block_next;
  end

  assign bank_word   = {head_frame, head_block[5:3]};
  assign write_data  = head_data;
  assign write_valid = grant;
  assign write_frame = head_frame;
  assign write_block = head_block;

  // ------------------------------------------------------------------
  // forwarding
  // ------------------------------------------------------------------

  generate
    for (i = 0; i < LANE_COUNT; i = i + 1) begin : forward
      wire [4:0]        frame;
      wire [5:0]        block;
      wire [SLOTS-1:0]  match;
      reg  [63:0]       bound;
      integer           s;
      integer           k;

      assign frame = forward_frame[i*5 +: 5];
      assign block = forward_block[i*6 +: 6];

      for (t = 0; t < SLOTS; t = t + 1) begin : compare
        assign match[t] = slot_live[t] & (slot_frame[t*5 +: 5] == frame) & (slot_block[t*6 +: 6] == block);
      end

      // bound of the matching slot, minimum half for the greater test
      always @(*) begin
        bound = 64'd0;
        for (s = 0; s < SLOTS; s = s + 1) begin
          for (k = 0; k < TILES; k = k + 1) begin
            bound[k*16 +: 16] = bound[k*16 +: 16] | ({16{match[s]}} & (forward_func[i] ? slot_data[s*LINE_W + k*32 +: 16] : slot_data[s*LINE_W + k*32 + 16 +: 16]));
          end
        end
      end

      assign forward_hit[i]          = |match;
      assign forward_bound[i*64 +: 64] = bound;
    end
  endgenerate

`ifndef SYNTHESIS
  // credit check
  // The check is armed by a reset held for 16 cycles, so that the random
  // values of a start without reset, which can reach rst_n through the
  // top's reset pipeline for a few cycles, raise no false error.
  reg [4:0] reset_cycles = 5'd0;

  always @(posedge clk) begin
    if (!rst_n && reset_cycles != 5'd16) begin
      reset_cycles <= reset_cycles + 5'd1;
    end else if (rst_n && reset_cycles != 5'd16) begin
      reset_cycles <= 5'd0;
    end
  end

  always @(posedge clk) begin
    if (reset_cycles == 5'd16 && rst_n && accept && count == SLOTS) begin
      $error("hiz_update_pipe: update without credit");
    end
  end
`endif

endmodule
