// ------------------------------------------------------------------
// hiz_tag.v  tags, allocation, block-valid bits, residency, commands
// ------------------------------------------------------------------

module hiz_tag #(
  parameter LANE_COUNT = 2
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_en,
  output reg                     open,

  // update lookup
  input  wire                    u1_valid,
  input  wire [1:0]              u1_surface,
  input  wire [10:0]             u1_page,
  input  wire                    u2_valid,
  input  wire [1:0]              u2_surface,
  input  wire [10:0]             u2_page,
  output wire                    u2_commit,
  output wire [4:0]              u2_frame,
  output wire                    hold,

  // cancellation
  output wire                    evict_valid,
  output wire [4:0]              evict_frame,
  output wire [31:0]             kill_mask,

  // lane lookups
  input  wire [LANE_COUNT*2-1:0]  look_surface,
  input  wire [LANE_COUNT*11-1:0] look_page,
  output wire [LANE_COUNT-1:0]    look_hit,
  output wire [LANE_COUNT*5-1:0]  look_frame,
  input  wire [LANE_COUNT*6-1:0]  valid_block,
  output wire [LANE_COUNT*32-1:0] valid_column,

  // block-valid set by bank writes
  input  wire                    write_valid,
  input  wire [4:0]              write_frame,
  input  wire [5:0]              write_block,

  // residency memory
  output wire                    resid_ce,
  output wire                    resid_we,
  output wire [7:0]              resid_addr,
  output wire [31:0]             resid_wd,
  input  wire [31:0]             resid_rd,

  // ring commands
  input  wire                    cmd_valid,
  input  wire [2:0]              cmd_op,
  input  wire [7:0]              cmd_addr,
  input  wire [31:0]             cmd_data,
  output reg                     cmd_done,
  output reg  [31:0]             cmd_rdata
);

`include "hiz_params.vh"

  localparam CMD_IDLE = 2'd0;
  localparam CMD_WAIT = 2'd1;
  localparam CMD_EXEC = 2'd2;
  localparam CMD_HELD = 2'd3;

  genvar f;
  genvar l;

  // ------------------------------------------------------------------
  // tag array
  // ------------------------------------------------------------------

  // A frame is {set, way} and holds the tag {surface, page[10:3]}.
  reg  [FRAMES-1:0]        tag_valid;
  wire [FRAMES*TAG_W-1:0]  tag_value;
  wire [2*SETS-1:0]        victim_pointer;
  reg  [3:0]               surface_enable;

  // ------------------------------------------------------------------
  // U2 decision
  // ------------------------------------------------------------------

  wire [2:0]          u2_set;
  wire [TAG_W-1:0]    u2_tag;
  wire [WAYS-1:0]     u2_match;
  wire [WAYS-1:0]     u2_free;
  wire                u2_hit;
  wire                u2_any_free;
  wire [1:0]          u2_hit_way;
  wire [1:0]          u2_free_way;
  wire [1:0]          u2_victim_way;
  wire [1:0]          u2_way;
  wire [1:0]          u2_pointer;
  wire                resident;
  wire                allocate;

  assign u2_set = u2_page[2:0];
  assign u2_tag = {u2_surface, u2_page[10:3]};

  generate
    for (f = 0; f < WAYS; f = f + 1) begin : u2_way_lookup
      localparam [1:0] WAY = f;
      assign u2_match[f] = tag_valid[{u2_set, WAY}] & (tag_value[{u2_set, WAY}*TAG_W +: TAG_W] == u2_tag);
      assign u2_free[f]  = ~tag_valid[{u2_set, WAY}];
    end
  endgenerate

  assign u2_hit      = |u2_match;
  assign u2_any_free = |u2_free;
  assign u2_hit_way  = {u2_match[3] | u2_match[2], u2_match[3] | u2_match[1]};
  assign u2_free_way = u2_free[0] ? 2'd0 : (u2_free[1] ? 2'd1 : (u2_free[2] ? 2'd2 : 2'd3));
  assign u2_pointer  = victim_pointer[u2_set*2 +: 2];

  assign u2_victim_way = u2_any_free ? u2_free_way : u2_pointer;
  assign u2_way        = u2_hit ? u2_hit_way : u2_victim_way;
  assign u2_frame      = {u2_set, u2_way};

  // The residency bit arrives late in the cycle. Only these gates, the
  // lane bypass and the U1 read enable follow it.
  assign resident    = resid_rd[u2_page[4:0]];
  assign allocate    = u2_valid & ~u2_hit & resident;
  assign u2_commit   = u2_valid & (u2_hit | resident);
  assign evict_valid = allocate & ~u2_any_free;
  assign evict_frame = {u2_set, u2_pointer};

  // ------------------------------------------------------------------
  // U1 pre-lookup
  // ------------------------------------------------------------------

  // An update that hits the committed tags on a frame that neither the
  // U2 decision nor a command takes away in this cycle still hits in U2,
  // so it skips the residency read. The eviction test carries the
  // residency bit of U2, so a path runs from the RAM's output to its own
  // enable within the cycle. A hit frame holds the update's own tag, so
  // an eviction touches it when the pointer names the matching way, and a
  // command's kill of it is found from the page alone.
  wire [2:0]          u1_set;
  wire [TAG_W-1:0]    u1_tag;
  wire [WAYS-1:0]     u1_match;
  wire                u1_hit;
  wire                u1_evicted;
  wire                u1_covered;
  wire                u1_killed;
  wire                u1_sure;
  wire                u1_read;

  assign u1_set = u1_page[2:0];
  assign u1_tag = {u1_surface, u1_page[10:3]};

  generate
    for (f = 0; f < WAYS; f = f + 1) begin : u1_way_lookup
      localparam [1:0] WAY = f;
      assign u1_match[f] = tag_valid[{u1_set, WAY}] & (tag_value[{u1_set, WAY}*TAG_W +: TAG_W] == u1_tag);
    end
  endgenerate

  assign u1_hit     = |u1_match;
  assign u1_evicted = evict_valid & (u2_set == u1_set) & u1_match[u2_pointer];
  assign u1_sure    = u1_hit & ~u1_killed & ~u1_evicted;
  assign u1_read    = u1_valid & ~u1_sure;

  // ------------------------------------------------------------------
  // ring command sequence
  // ------------------------------------------------------------------

  // A command waits for a cycle in which U1 is empty or holds a sure hit
  // on a page that the command leaves in the tags, and takes the
  // residency port then (CMD_WAIT). It changes tags and configuration in
  // the next cycle (CMD_EXEC), in which U2 is empty or that hit, so no
  // U2 decision meets the command's own tag change.
  reg  [1:0]          cmd_state;
  wire                cmd_start;
  wire                cmd_access;
  wire                cmd_exec;
  wire                op_config_write;
  wire                op_config_read;
  wire                op_resident_write;
  wire                op_resident_read;
  wire                op_clear;

  assign op_config_write   = (cmd_op == OP_CFG_WR);
  assign op_config_read    = (cmd_op == OP_CFG_RD);
  assign op_resident_write = (cmd_op == OP_RES_WR);
  assign op_resident_read  = (cmd_op == OP_RES_RD);
  assign op_clear          = (cmd_op == OP_CLEAR);

  assign u1_covered = (op_clear & (u1_surface == cmd_addr[1:0])) | (op_resident_write & ({u1_surface, u1_page[10:5]} == cmd_addr));

  assign cmd_start  = (cmd_state == CMD_IDLE) & open & cmd_valid;
  assign cmd_access = (cmd_state == CMD_WAIT) & (~u1_valid | (u1_sure & ~u1_covered));
  assign cmd_exec   = (cmd_state == CMD_EXEC);
  assign hold       = cmd_start | (cmd_state == CMD_WAIT);
  assign u1_killed  = cmd_exec & u1_covered;

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_state <= CMD_IDLE;
      cmd_done  <= 1'b0;
    end else begin
      cmd_done <= cmd_exec;
      case (cmd_state)
        CMD_IDLE: begin
          if (cmd_start) begin
            cmd_state <= CMD_WAIT;
          end
        end
        CMD_WAIT: begin
          if (cmd_access) begin
            cmd_state <= CMD_EXEC;
          end
        end
        CMD_EXEC: begin
          cmd_state <= CMD_HELD;
        end
        default: begin
          if (!cmd_valid) begin
            cmd_state <= CMD_IDLE;
          end
        end
      endcase
    end
  end

  // read data, and the packet's own data for every other operation
  always @(posedge clk) begin
    if (cmd_exec) begin
      if (op_config_read) begin
        cmd_rdata <= (cmd_addr == 8'd0) ? {28'd0, surface_enable} : 32'd0;
      end else if (op_resident_read) begin
        cmd_rdata <= resid_rd;
      end else begin
        cmd_rdata <= cmd_data;
      end
    end
  end

  // configuration
  wire                config_clk;

  hiz_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (~rst_n | (cmd_exec & op_config_write & (cmd_addr == 8'd0))),
    .scan_en   (scan_en),
    .clk_gated (config_clk)
  );

  always @(posedge config_clk) begin
    if (!rst_n) begin
      surface_enable <= 4'd0;
    end else begin
      surface_enable <= cmd_data[3:0];
    end
  end

  // ------------------------------------------------------------------
  // residency memory port
  // ------------------------------------------------------------------

  reg  [7:0]          fill_addr;
  wire                filling;

  assign filling = rst_n & ~open;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_addr <= 8'd0;
      open      <= 1'b0;
    end else if (!open) begin
      fill_addr <= fill_addr + 8'd1;
      open      <= (fill_addr == 8'hff);
    end
  end

  assign resid_ce   = filling | (cmd_access & (op_resident_write | op_resident_read)) | u1_read;
  assign resid_we   = filling | (cmd_access & op_resident_write);
  assign resid_addr = filling ? fill_addr : (cmd_access ? cmd_addr : {u1_surface, u1_page[10:5]});
  assign resid_wd   = filling ? 32'd0 : cmd_data;

  // ------------------------------------------------------------------
  // tag and block-valid state
  // ------------------------------------------------------------------

  // Clear drops every tag of one surface, a residency write every tag
  // of the 32 pages of its word.
  wire [FRAMES*BLOCKS-1:0] block_valid;
  wire [FRAMES-1:0]        take_mask;

  generate
    for (f = 0; f < FRAMES; f = f + 1) begin : frame_state
      localparam [4:0] INDEX = f;
      reg  [TAG_W-1:0]   value;
      reg  [BLOCKS-1:0]  row;
      wire               take;
      wire               row_write;
      wire               row_clk;

      assign take      = allocate & (u2_frame == INDEX);
      assign row_write = write_valid & (write_frame == INDEX);

      assign kill_mask[f] = cmd_exec & tag_valid[f] & ((op_clear & (value[9:8] == cmd_addr[1:0])) | (op_resident_write & (value[9:2] == cmd_addr)));

      always @(posedge clk) begin
        if (take) begin
          value <= u2_tag;
        end
      end

      // An allocation clears the row over a write in the same cycle,
      // because that write belongs to the page being replaced.
      hiz_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (take | row_write),
        .scan_en   (scan_en),
        .clk_gated (row_clk)
      );

      always @(posedge row_clk) begin
        if (take) begin
          row <= {BLOCKS{1'b0}};
        end else begin
          row <= row | ({{(BLOCKS-1){1'b0}}, 1'b1} << write_block);
        end
      end

      assign take_mask[f]                     = take;
      assign tag_value[f*TAG_W +: TAG_W]      = value;
      assign block_valid[f*BLOCKS +: BLOCKS]  = row;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= {FRAMES{1'b0}};
    end else begin
      tag_valid <= (tag_valid & ~kill_mask) | take_mask;
    end
  end

  // round-robin victim of each set
  generate
    for (f = 0; f < SETS; f = f + 1) begin : set_pointer
      localparam [2:0] INDEX = f;
      reg  [1:0] pointer;

      always @(posedge clk) begin
        if (!rst_n) begin
          pointer <= 2'd0;
        end else if (evict_valid & (u2_set == INDEX)) begin
          pointer <= pointer + 2'd1;
        end
      end

      assign victim_pointer[f*2 +: 2] = pointer;
    end
  endgenerate

  // ------------------------------------------------------------------
  // lane lookups
  // ------------------------------------------------------------------

  // A lane in Q1 looks up the tags left by every update up to the one
  // in U1, so it takes the decision now being made in U2 as a bypass:
  // the same page takes U2's frame and outcome, a page that U2 evicts
  // misses, and so does a page that a command in CMD_EXEC removes.
  generate
    for (l = 0; l < LANE_COUNT; l = l + 1) begin : lane
      wire [1:0]        surface;
      wire [10:0]       page;
      wire [2:0]        set;
      wire [TAG_W-1:0]  tag;
      wire [WAYS-1:0]   match;
      wire [1:0]        way;
      wire [4:0]        frame;
      wire              hit;
      wire              same_page;
      wire              evicted;
      wire [5:0]        bit_block;

      assign surface = look_surface[l*2 +: 2];
      assign page    = look_page[l*11 +: 11];
      assign set     = page[2:0];
      assign tag     = {surface, page[10:3]};

      for (f = 0; f < WAYS; f = f + 1) begin : way_lookup
        localparam [1:0] WAY = f;
        assign match[f] = tag_valid[{set, WAY}] & (tag_value[{set, WAY}*TAG_W +: TAG_W] == tag);
      end

      assign way       = {match[3] | match[2], match[3] | match[1]};
      assign frame     = {set, way};
      assign hit       = |match;
      assign same_page = u2_valid & ({u2_surface, u2_page} == {surface, page});
      assign evicted   = evict_valid & (evict_frame == frame);

      assign look_hit[l]           = surface_enable[surface] & (same_page ? (u2_hit | resident) : (hit & ~evicted & ~kill_mask[frame]));
      assign look_frame[l*5 +: 5]  = same_page ? u2_frame : frame;

      // block-valid bits of one block in every frame
      assign bit_block = valid_block[l*6 +: 6];

      for (f = 0; f < FRAMES; f = f + 1) begin : column
        assign valid_column[l*32 + f] = block_valid[f*BLOCKS + bit_block];
      end
    end
  endgenerate

endmodule
