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
  output wire [4:0]   valid_frame,
  output wire [5:0]   valid_block,
  input  wire         valid_bit,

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
  input  wire [63:0]  read_bound
);

`include "hiz_params.vh"

  localparam ENTRY_W = SURFACE_W + PAGE_W + BLOCK_W + 1 + 3 * DEPTH_W + BOUND_W;
  localparam SUM_W   = 30;
  localparam PART_W  = SUM_W - 8;

  genvar i;

  // ------------------------------------------------------------------
  // input queue
  // ------------------------------------------------------------------

  reg  [1:0]                      write_pointer;
  reg  [1:0]                      read_pointer;
  reg  [2:0]                      count;
  wire [2:0]                      count_next;
  wire                            accept;
  wire                            pop;
  wire [BOUND_W-1:0]              range_bound;
  wire [ENTRY_W-1:0]              entry_in;
  wire [QUEUE_DEPTH*ENTRY_W-1:0]  entries;
  wire [ENTRY_W-1:0]              head;

  assign accept      = query_valid & open;
  assign range_bound = query_func ? query_zmax[23:8] : query_zmin[23:8];
  assign entry_in    = {query_surface, query_page, query_block, query_func, query_z0, query_dzdx, query_dzdy, range_bound};

  generate
    for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin : queue
      localparam [1:0] INDEX = i;
      wire               entry_clk;
      reg  [ENTRY_W-1:0] entry;

      hiz_clock_gate u_gate (
        .clk       (clk),
        .enable    (accept & (write_pointer == INDEX)),
        .scan_en   (scan_en),
        .clk_gated (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= entry_in;
      end

      assign entries[i*ENTRY_W +: ENTRY_W] = entry;
    end
  endgenerate

  assign head       = entries[read_pointer*ENTRY_W +: ENTRY_W];
  assign count_next = count + {2'b00, accept} - {2'b00, pop};

  // pointers and credit
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      query_ready   <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, accept};
      read_pointer  <= read_pointer + {1'b0, pop};
      count         <= count_next;
      query_ready   <= open & (count_next <= QUEUE_DEPTH - CREDIT);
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

  assign q1_valid = (count != 3'd0);
  assign {head_surface, head_page, head_block, head_func, head_z0, head_dzdx, head_dzdy, head_bound} = head;

  assign look_surface     = head_surface;
  assign look_page        = head_page;
  assign head_bank        = head_block[2:0] ^ head_block[5:3];
  assign head_bank_select = 8'd1 << head_bank;

  // seven and fifteen times each slope
  wire [26:0]        dx_times8;
  wire [26:0]        dx_times7;
  wire [27:0]        dx_times16;
  wire [27:0]        dx_times15;
  wire [26:0]        dy_times8;
  wire [26:0]        dy_times7;
  wire [27:0]        dy_times16;
  wire [27:0]        dy_times15;

  assign dx_times8  = {head_dzdx, 3'b000};
  assign dx_times7  = dx_times8 - {{3{head_dzdx[23]}}, head_dzdx};
  assign dx_times16 = {head_dzdx, 4'b0000};
  assign dx_times15 = dx_times16 - {{4{head_dzdx[23]}}, head_dzdx};
  assign dy_times8  = {head_dzdy, 3'b000};
  assign dy_times7  = dy_times8 - {{3{head_dzdy[23]}}, head_dzdy};
  assign dy_times16 = {head_dzdy, 4'b0000};
  assign dy_times15 = dy_times16 - {{4{head_dzdy[23]}}, head_dzdy};

  // A tile's minimum (less test) or maximum (greater test) lies at the
  // near or far corner, chosen by the slope sign and the test.
  wire               dx_far;
  wire               dy_far;
  wire [26:0]        x_offset0;
  wire [27:0]        x_offset1;
  wire [26:0]        y_offset0;
  wire [27:0]        y_offset1;

  assign dx_far    = head_dzdx[23] ^ head_func;
  assign dy_far    = head_dzdy[23] ^ head_func;
  assign x_offset0 = dx_far ? dx_times7 : 27'd0;
  assign x_offset1 = dx_far ? dx_times15 : {dx_times8[26], dx_times8};
  assign y_offset0 = dy_far ? dy_times7 : 27'd0;
  assign y_offset1 = dy_far ? dy_times15 : {dy_times8[26], dy_times8};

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
  reg  [23:0]        q2_z0;
  reg  [26:0]        q2_x_offset0;
  reg  [27:0]        q2_x_offset1;
  reg  [26:0]        q2_y_offset0;
  reg  [27:0]        q2_y_offset1;
  reg  [15:0]        q2_bound;

  assign q2_grant   = |bank_grant;
  assign q2_advance = ~q2_request | q2_grant;
  assign q2_free    = ~q2_valid | q2_advance;
  assign pop        = q1_valid & q2_free;
  assign q2_kill    = (evict_valid & (evict_frame == q2_frame)) | kill_mask[q2_frame];

  assign bank_word   = {q2_frame, q2_block[5:3]};
  assign valid_frame = q2_frame;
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
    q2_z0        <= head_z0;
    q2_x_offset0 <= x_offset0;
    q2_x_offset1 <= x_offset1;
    q2_y_offset0 <= y_offset0;
    q2_y_offset1 <= y_offset1;
    q2_bound     <= head_bound;
  end

  // corner depth of each tile
  wire [SUM_W-1:0]     base;
  wire [SUM_W-1:0]     x_term0;
  wire [SUM_W-1:0]     x_term1;
  wire [SUM_W-1:0]     y_term0;
  wire [SUM_W-1:0]     y_term1;
  wire [TILES*PART_W-1:0] q2_part;

  assign base    = {6'd0, q2_z0};
  assign x_term0 = {{3{q2_x_offset0[26]}}, q2_x_offset0};
  assign x_term1 = {{2{q2_x_offset1[27]}}, q2_x_offset1};
  assign y_term0 = {{3{q2_y_offset0[26]}}, q2_y_offset0};
  assign y_term1 = {{2{q2_y_offset1[27]}}, q2_y_offset1};

  generate
    for (i = 0; i < TILES; i = i + 1) begin : corner
      wire [SUM_W-1:0] x_term;
      wire [SUM_W-1:0] y_term;
      /* verilator lint_off UNUSEDSIGNAL */
      wire [SUM_W-1:0] sum;
      /* verilator lint_on UNUSEDSIGNAL */

      assign x_term = (i % 2 == 1) ? x_term1 : x_term0;
      assign y_term = (i / 2 == 1) ? y_term1 : y_term0;
      assign sum    = base + x_term + y_term;

      assign q2_part[i*PART_W +: PART_W] = sum[SUM_W-1:8];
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
  reg                     q3_block_valid;
  reg  [15:0]             q3_bound;
  reg  [TILES*PART_W-1:0] q3_part;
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
    q3_block_valid <= valid_bit;
    q3_bound       <= q2_bound;
    q3_part        <= q2_part;
  end

  assign read_func  = q3_func;
  assign read_frame = q3_frame;
  assign read_block = q3_block;

  // Buckets commute with the range clamp, so the clamp works on the
  // upper bits of the corner depth and the bucket of the range bound.
  generate
    for (i = 0; i < TILES; i = i + 1) begin : clamp
      wire [PART_W-1:0]  part;
      wire               below;
      wire               above;
      wire [15:0]        middle;
      wire [15:0]        lower_bound;
      wire [15:0]        upper_bound;

      assign part        = q3_part[i*PART_W +: PART_W];
      assign below       = part[PART_W-1];
      assign above       = ~part[PART_W-1] & (|part[PART_W-2:16]);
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
  reg  [TILES*BOUND_W-1:0] q4_stored_bound;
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
    q4_pass         <= q3_live & (q3_block_valid | forward_hit);
    q4_func         <= q3_func;
    q4_query_bound  <= q3_query_bound;
    q4_stored_bound <= read_bound;
  end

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
  always @(posedge clk) begin
    if (rst_n && accept && count == QUEUE_DEPTH) begin
      $error("hiz_query_lane: request without credit");
    end
  end
`endif

endmodule
