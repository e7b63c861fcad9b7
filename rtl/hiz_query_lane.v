// ------------------------------------------------------------------
// hiz_query_lane.v  query lane from request to cull mask
// ------------------------------------------------------------------

module hiz_query_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         open,

  // request port
  input  wire         query_valid,
  output reg          query_ready,
  input  wire [1:0]   query_surface,
  input  wire [10:0]  query_page,
  input  wire [5:0]   query_block,
  input  wire         query_func,
  input  wire [23:0]  query_z0,
  input  wire [23:0]  query_dzdx,
  input  wire [23:0]  query_dzdy,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [23:0]  query_zmin,
  input  wire [23:0]  query_zmax,
  /* verilator lint_on UNUSEDSIGNAL */

  // result port
  output reg          result_valid,
  output reg  [3:0]   result_mask,

  // tag lookup
  output wire [1:0]   look_surface,
  output wire [10:0]  look_page,
  input  wire         look_hit,
  input  wire [4:0]   look_frame,

  // cancellation
  input  wire         evict_valid,
  input  wire [4:0]   evict_frame,
  input  wire [31:0]  kill_mask,

  // block-valid lookup
  output wire [5:0]   valid_block,
  input  wire [31:0]  valid_column,

  // bank request
  output reg  [7:0]   bank_req,
  output wire [7:0]   bank_word,
  input  wire [7:0]   bank_grant,

  // read data and forwarding
  output reg  [7:0]   read_select,
  output wire         read_func,
  output wire [4:0]   read_frame,
  output wire [5:0]   read_block,
  input  wire         forward_hit,
  input  wire [63:0]  forward_bound,
  input  wire [63:0]  read_bound
);

`include "hiz_params.vh"

  localparam ENTRY_W = SURFACE_W + PAGE_W + BLOCK_W + 1 + 3 * DEPTH_W + BOUND_W;
  localparam SUM_W   = 29;
  localparam PARTS_W = TILES * (SUM_W - 8) - 1;

  genvar i;

  // ------------------------------------------------------------------
  // input queue
  // ------------------------------------------------------------------

  // The queue head is a register of its own, so Q1 starts at flops. A
  // request goes straight to the head when the head is free and the
  // three entries behind it are empty.
  localparam BEHIND = QUEUE_DEPTH - 1;

  reg                        head_valid;
  reg  [ENTRY_W-1:0]         head;
  reg  [BEHIND-1:0]          write_slot;
  reg  [BEHIND-1:0]          read_slot;
  reg  [1:0]                 waiting;
  wire [2:0]                 count;
  wire [2:0]                 count_next;
  wire                       accept;
  wire                       pop;
  wire                       head_free;
  wire                       to_head;
  wire                       to_queue;
  wire                       from_queue;
  wire [BOUND_W-1:0]         range_bound;
  wire [ENTRY_W-1:0]         entry_in;
  wire [BEHIND*ENTRY_W-1:0]  entries;
  reg  [ENTRY_W-1:0]         queue_front;
  wire                       head_clk;
  integer                    front;

  assign accept      = query_valid & open;
  assign range_bound = query_func ? query_zmax[23:8] : query_zmin[23:8];
  assign entry_in    = {query_surface, query_page, query_block, query_func, query_z0, query_dzdx, query_dzdy, range_bound};

  assign head_free   = ~head_valid | pop;
  assign from_queue  = head_free & (waiting != 2'd0);
  assign to_head     = head_free & (waiting == 2'd0) & accept;
  assign to_queue    = accept & ~to_head;

  // front entry, pointers one-hot
  always @(*) begin
    queue_front = {ENTRY_W{1'b0}};
    for (front = 0; front < BEHIND; front = front + 1) begin
      queue_front = queue_front | ({ENTRY_W{read_slot[front]}} & entries[front*ENTRY_W +: ENTRY_W]);
    end
  end

  generate
    for (i = 0; i < BEHIND; i = i + 1) begin : queue
      wire               entry_clk;
      reg  [ENTRY_W-1:0] entry;

      hiz_clock_gate u_gate (
        .clk       (clk),
        .enable    (to_queue & write_slot[i]),
        .scan_en   (scan_en),
        .clk_gated (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= entry_in;
      end

      assign entries[i*ENTRY_W +: ENTRY_W] = entry;
    end
  endgenerate

  // head register
  hiz_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (from_queue | to_head),
    .scan_en   (scan_en),
    .clk_gated (head_clk)
  );

  always @(posedge head_clk) begin
    head <= from_queue ? queue_front : entry_in;
  end

  assign count      = {1'b0, waiting} + {2'b00, head_valid};
  assign count_next = count + {2'b00, accept} - {2'b00, pop};

  // pointers and credit
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      write_slot    <= {{(BEHIND-1){1'b0}}, 1'b1};
      read_slot     <= {{(BEHIND-1){1'b0}}, 1'b1};
      waiting       <= 2'd0;
      query_ready   <= 1'b0;
    end else begin
      head_valid  <= ~head_free | from_queue | to_head;
      waiting     <= waiting + {1'b0, to_queue} - {1'b0, from_queue};
      query_ready <= open & (count_next <= QUEUE_DEPTH - CREDIT);
      if (to_queue) begin
        write_slot <= {write_slot[BEHIND-2:0], write_slot[BEHIND-1]};
      end
      if (from_queue) begin
        read_slot <= {read_slot[BEHIND-2:0], read_slot[BEHIND-1]};
      end
    end
  end

  // ------------------------------------------------------------------
  // Q1 tag lookup and plane terms
  // ------------------------------------------------------------------

  wire               q1_valid;
  wire [1:0]         head_surface;
  wire [10:0]        head_page;
  wire [5:0]         head_block;
  wire               head_func;
  wire [23:0]        head_z0;
  wire [23:0]        head_dzdx;
  wire [23:0]        head_dzdy;
  wire [15:0]        head_bound;
  wire [2:0]         head_bank;
  wire [7:0]         head_bank_select;

  assign q1_valid = head_valid;
  assign {head_surface, head_page, head_block, head_func, head_z0, head_dzdx, head_dzdy, head_bound} = head;

  assign look_surface     = head_surface;
  assign look_page        = head_page;
  assign head_bank        = head_block[2:0] ^ head_block[5:3];
  assign head_bank_select = 8'd1 << head_bank;

  // A tile's minimum (less test) or maximum (greater test) lies at the
  // near or far corner, chosen by the slope sign and the test. Column 0
  // adds 0 or 7 dzdx and column 1 adds 8 or 15 dzdx, rows alike. Each
  // term is kept at the width its range needs, and both columns share
  // their low three bits.
  wire               dx_far;
  wire               dy_far;
  wire [SUM_W-1:0]   dx;
  wire [SUM_W-1:0]   dy;
  wire [SUM_W-1:0]   z0;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [SUM_W-1:0]   x_near;
  wire [SUM_W-1:0]   x_far;
  wire [SUM_W-1:0]   y_near;
  wire [SUM_W-1:0]   y_far;
  /* verilator lint_on UNUSEDSIGNAL */

  assign dx_far = head_dzdx[23] ^ head_func;
  assign dy_far = head_dzdy[23] ^ head_func;
  assign dx     = {{(SUM_W-24){head_dzdx[23]}}, head_dzdx};
  assign dy     = {{(SUM_W-24){head_dzdy[23]}}, head_dzdy};
  assign z0     = {{(SUM_W-24){1'b0}}, head_z0};
  assign x_near = z0 + (dx_far ? (dx << 3) : {SUM_W{1'b0}}) - (dx_far ? dx : {SUM_W{1'b0}});
  assign x_far  = z0 + (dx_far ? (dx << 4) : (dx << 3)) - (dx_far ? dx : {SUM_W{1'b0}});
  assign y_near = (dy_far ? (dy << 3) : {SUM_W{1'b0}}) - (dy_far ? dy : {SUM_W{1'b0}});
  assign y_far  = (dy_far ? (dy << 4) : (dy << 3)) - (dy_far ? dy : {SUM_W{1'b0}});

  // ------------------------------------------------------------------
  // Q2 bank request, block-valid read, plane sums
  // ------------------------------------------------------------------

  reg                q2_valid;
  reg                q2_request;
  reg                q2_cancel;
  wire               q2_grant;
  wire               q2_advance;
  wire               q2_free;
  wire               q2_kill;
  wire               q2_clk;

  reg  [4:0]         q2_frame;
  reg  [5:0]         q2_block;
  reg                q2_func;
  reg  [2:0]         q2_x_low;
  reg  [27:3]        q2_x_near;
  reg  [28:3]        q2_x_far;
  reg  [2:0]         q2_y_low;
  reg  [26:3]        q2_y_near;
  reg  [27:3]        q2_y_far;
  reg  [15:0]        q2_bound;

  assign q2_grant   = |bank_grant;
  assign q2_advance = ~q2_request | q2_grant;
  assign q2_free    = ~q2_valid | q2_advance;
  assign pop        = q1_valid & q2_free;
  assign q2_kill    = (evict_valid & (evict_frame == q2_frame)) | kill_mask[q2_frame];

  assign bank_word   = {q2_frame, q2_block[5:3]};
  assign valid_block = q2_block;

  // stage control
  always @(posedge clk) begin
    if (!rst_n) begin
      q2_valid   <= 1'b0;
      q2_request <= 1'b0;
      q2_cancel  <= 1'b0;
      bank_req   <= 8'd0;
    end else if (q2_free) begin
      q2_valid   <= q1_valid;
      q2_request <= q1_valid & look_hit;
      q2_cancel  <= 1'b0;
      bank_req   <= {8{q1_valid & look_hit}} & head_bank_select;
    end else begin
      q2_cancel  <= q2_cancel | q2_kill;
    end
  end

  // stage payload
  hiz_clock_gate u_q2_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .clk_gated (q2_clk)
  );

  always @(posedge q2_clk) begin
    q2_frame     <= look_frame;
    q2_block     <= head_block;
    q2_func      <= head_func;
    q2_x_low     <= x_far[2:0];
    q2_x_near    <= x_near[27:3];
    q2_x_far     <= x_far[28:3];
    q2_y_low     <= y_far[2:0];
    q2_y_near    <= y_near[26:3];
    q2_y_far     <= y_far[27:3];
    q2_bound     <= head_bound;
  end

  // corner depth of each tile
  wire [SUM_W-1:0]   x_term0;
  wire [SUM_W-1:0]   x_term1;
  wire [SUM_W-1:0]   y_term0;
  wire [SUM_W-1:0]   y_term1;
  wire [PARTS_W-1:0] q2_part;

  assign x_term0 = {q2_x_near[27], q2_x_near, q2_x_low};
  assign x_term1 = {q2_x_far, q2_x_low};
  assign y_term0 = {{2{q2_y_near[26]}}, q2_y_near, q2_y_low};
  assign y_term1 = {q2_y_far[27], q2_y_far, q2_y_low};

  // Tile 0 (near column, near row) needs one bit less than the others.
  generate
    for (i = 0; i < TILES; i = i + 1) begin : corner
      localparam PART   = (i == 0) ? SUM_W - 9 : SUM_W - 8;
      localparam OFFSET = (i == 0) ? 0 : SUM_W - 9 + (i - 1) * (SUM_W - 8);
      /* verilator lint_off UNUSEDSIGNAL */
      wire [SUM_W-1:0] sum;
      /* verilator lint_on UNUSEDSIGNAL */

      assign sum = ((i % 2 == 1) ? x_term1 : x_term0) + ((i / 2 == 1) ? y_term1 : y_term0);

      assign q2_part[OFFSET +: PART] = sum[PART+7:8];
    end
  endgenerate

  // ------------------------------------------------------------------
  // Q3 bank read, forwarding match, clamp to range
  // ------------------------------------------------------------------

  reg                     q3_valid;
  reg                     q3_live;
  wire                    q3_load;
  wire                    q3_clk;
  reg  [4:0]              q3_frame;
  reg  [5:0]              q3_block;
  reg                     q3_func;
  reg  [31:0]             q3_valid_column;
  wire                    q3_block_valid;
  reg  [15:0]             q3_bound;
  reg  [PARTS_W-1:0]      q3_part;
  wire [TILES*BOUND_W-1:0] q3_query_bound;

  assign q3_load = q2_valid & q2_advance;

  // stage control
  always @(posedge clk) begin
    if (!rst_n) begin
      q3_valid    <= 1'b0;
      q3_live     <= 1'b0;
      read_select <= 8'd0;
    end else begin
      q3_valid    <= q3_load;
      q3_live     <= q3_load & q2_request & ~q2_cancel & ~q2_kill;
      read_select <= bank_grant;
    end
  end

  // stage payload
  hiz_clock_gate u_q3_gate (
    .clk       (clk),
    .enable    (q3_load),
    .scan_en   (scan_en),
    .clk_gated (q3_clk)
  );

  always @(posedge q3_clk) begin
    q3_frame       <= q2_frame;
    q3_block       <= q2_block;
    q3_func        <= q2_func;
    q3_valid_column <= valid_column;
    q3_bound       <= q2_bound;
    q3_part        <= q2_part;
  end

  // The block-valid bits of the block are taken at the grant, for every
  // frame, and the frame selects one here. No write to the block can fall
  // between, because the bank is busy with this read.
  assign q3_block_valid = q3_valid_column[q3_frame];

  assign read_func  = q3_func;
  assign read_frame = q3_frame;
  assign read_block = q3_block;

  // Buckets commute with the range clamp, so the clamp works on the
  // upper bits of the corner depth and the bucket of the range bound.
  generate
    for (i = 0; i < TILES; i = i + 1) begin : clamp
      localparam PART   = (i == 0) ? SUM_W - 9 : SUM_W - 8;
      localparam OFFSET = (i == 0) ? 0 : SUM_W - 9 + (i - 1) * (SUM_W - 8);
      wire [PART-1:0]    part;
      wire               below;
      wire               above;
      wire [15:0]        middle;
      wire [15:0]        lower_bound;
      wire [15:0]        upper_bound;

      assign part        = q3_part[OFFSET +: PART];
      assign below       = part[PART-1];
      assign above       = ~part[PART-1] & (|part[PART-2:16]);
      assign middle      = part[15:0];
      assign lower_bound = below ? q3_bound : (above ? 16'hffff : ((middle > q3_bound) ? middle : q3_bound));
      assign upper_bound = below ? 16'h0000 : (above ? q3_bound : ((middle < q3_bound) ? middle : q3_bound));

      assign q3_query_bound[i*BOUND_W +: BOUND_W] = q3_func ? upper_bound : lower_bound;
    end
  endgenerate

  // ------------------------------------------------------------------
  // Q4 compare
  // ------------------------------------------------------------------

  reg                      q4_valid;
  wire                     q4_clk;
  reg                      q4_pass;
  reg                      q4_func;
  reg  [TILES*BOUND_W-1:0] q4_query_bound;
  reg                      q4_forward;
  reg  [TILES*BOUND_W-1:0] q4_forward_bound;
  reg  [TILES*BOUND_W-1:0] q4_read_bound;
  wire [TILES*BOUND_W-1:0] q4_stored_bound;
  wire [3:0]               cull;

  always @(posedge clk) begin
    if (!rst_n) begin
      q4_valid <= 1'b0;
    end else begin
      q4_valid <= q3_valid;
    end
  end

  hiz_clock_gate u_q4_gate (
    .clk       (clk),
    .enable    (q3_valid),
    .scan_en   (scan_en),
    .clk_gated (q4_clk)
  );

  always @(posedge q4_clk) begin
    q4_pass          <= q3_live & (q3_block_valid | forward_hit);
    q4_func          <= q3_func;
    q4_query_bound   <= q3_query_bound;
    q4_forward       <= forward_hit;
    q4_forward_bound <= forward_bound;
    q4_read_bound    <= read_bound;
  end

  // buffered write over the bank word
  assign q4_stored_bound = q4_forward ? q4_forward_bound : q4_read_bound;

  generate
    for (i = 0; i < TILES; i = i + 1) begin : compare
      wire [15:0] query_bucket;
      wire [15:0] stored_bucket;

      assign query_bucket  = q4_query_bound[i*BOUND_W +: BOUND_W];
      assign stored_bucket = q4_stored_bound[i*BOUND_W +: BOUND_W];
      assign cull[i]       = q4_func ? (query_bucket < stored_bucket) : (query_bucket > stored_bucket);
    end
  endgenerate

  // ------------------------------------------------------------------
  // result port
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_mask  <= 4'd0;
    end else begin
      result_valid <= q4_valid;
      result_mask  <= {4{q4_valid & q4_pass}} & cull;
    end
  end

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
    if (reset_cycles == 5'd16 && rst_n && accept && count == QUEUE_DEPTH) begin
      $error("hiz_query_lane: request without credit");
    end
  end
`endif

endmodule
