// ------------------------------------------------------------------
// hiz_params.vh  shared sizes of slice and top
// ------------------------------------------------------------------

/* verilator lint_off UNUSEDPARAM */

// organisation
localparam LANES           = 3;
localparam SLICES          = 8;
localparam SCAN_CHAINS     = 11;
localparam TOP_OWN_CHAINS  = 9;
localparam TOP_SCAN_CHAINS = TOP_OWN_CHAINS + SLICES * SCAN_CHAINS;
localparam LANE_INDEX_W    = (LANES > 2) ? 2 : 1;

// request fields
localparam SURFACE_W = 2;
localparam PAGE_W    = 11;
localparam BLOCK_W   = 6;
localparam DEPTH_W   = 24;
localparam BOUND_W   = 16;
localparam TILES     = 4;

// banks and tags
localparam BANKS      = 8;
localparam WORD_W     = 8;
localparam LINE_W     = 128;
localparam HALF_W     = 64;
localparam SETS       = 8;
localparam WAYS       = 4;
localparam FRAMES     = 32;
localparam FRAME_W    = 5;
localparam TAG_W      = 10;
localparam BLOCKS     = 64;
localparam RESIDENT_W = 32;

// queues and credit
localparam QUEUE_DEPTH  = 4;
localparam BUFFER_SLOTS = 6;
localparam SLOT_W       = 3;
localparam CREDIT       = 3;

// ring commands
localparam OP_W         = 3;
localparam ADDR_W       = 8;
localparam DATA_W       = 32;
localparam OP_NONE      = 3'd0;
localparam OP_CFG_WR    = 3'd1;
localparam OP_CFG_RD    = 3'd2;
localparam OP_RES_WR    = 3'd3;
localparam OP_RES_RD    = 3'd4;
localparam OP_CLEAR     = 3'd5;

/* verilator lint_on UNUSEDPARAM */
