// ------------------------------------------------------------------
// hiz_slice.v  culling slice
// ------------------------------------------------------------------

module hiz_slice (
  clk,
  rst_n,
  ring_clk,
  ring_rst_n,
  query_valid,
  query_ready,
  query_surface,
  query_page,
  query_block,
  query_func,
  query_z0,
  query_dzdx,
  query_dzdy,
  query_zmin,
  query_zmax,
  result_valid,
  result_mask,
  update_valid,
  update_ready,
  update_surface,
  update_page,
  update_block,
  update_min,
  update_max,
  ring_in_valid,
  ring_in_ready,
  ring_in_op,
  ring_in_slice,
  ring_in_addr,
  ring_in_data,
  ring_out_valid,
  ring_out_ready,
  ring_out_op,
  ring_out_slice,
  ring_out_addr,
  ring_out_data,
  scan_en,
  scan_in,
  scan_out
);

`include "hiz_params.vh"

  // ------------------------------------------------------------------
  // ports
  // ------------------------------------------------------------------

  input  wire                    clk;
  input  wire                    rst_n;
  input  wire                    ring_clk;
  input  wire                    ring_rst_n;

  // queries
  input  wire [LANES-1:0]        query_valid;
  output wire [LANES-1:0]        query_ready;
  input  wire [LANES*2-1:0]      query_surface;
  input  wire [LANES*11-1:0]     query_page;
  input  wire [LANES*6-1:0]      query_block;
  input  wire [LANES-1:0]        query_func;
  input  wire [LANES*24-1:0]     query_z0;
  input  wire [LANES*24-1:0]     query_dzdx;
  input  wire [LANES*24-1:0]     query_dzdy;
  input  wire [LANES*24-1:0]     query_zmin;
  input  wire [LANES*24-1:0]     query_zmax;
  output wire [LANES-1:0]        result_valid;
  output wire [LANES*4-1:0]      result_mask;

  // updates
  input  wire                    update_valid;
  output wire                    update_ready;
  input  wire [1:0]              update_surface;
  input  wire [10:0]             update_page;
  input  wire [5:0]              update_block;
  input  wire [95:0]             update_min;
  input  wire [95:0]             update_max;

  // ring
  input  wire                    ring_in_valid;
  output wire                    ring_in_ready;
  input  wire [2:0]              ring_in_op;
  input  wire [3:0]              ring_in_slice;
  input  wire [7:0]              ring_in_addr;
  input  wire [31:0]             ring_in_data;
  output wire                    ring_out_valid;
  input  wire                    ring_out_ready;
  output wire [2:0]              ring_out_op;
  output wire [3:0]              ring_out_slice;
  output wire [7:0]              ring_out_addr;
  output wire [31:0]             ring_out_data;

  // test
  input  wire                    scan_en;
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [SCAN_CHAINS-1:0]  scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [SCAN_CHAINS-1:0]  scan_out;

  // chains are stitched by the layout flow
  assign scan_out = {SCAN_CHAINS{1'b0}};

  // ------------------------------------------------------------------
  // nets
  // ------------------------------------------------------------------

  wire                    open;
  wire                    hold;

  // tag lookups
  wire [LANES*2-1:0]      look_surface;
  wire [LANES*11-1:0]     look_page;
  wire [LANES-1:0]        look_hit;
  wire [LANES*5-1:0]      look_frame;
  wire [LANES*6-1:0]      valid_block;
  wire [LANES*32-1:0]     valid_column;

  // cancellation
  wire                    evict_valid;
  wire [4:0]              evict_frame;
  wire [31:0]             kill_mask;

  // lane bank access
  wire [LANES*8-1:0]      lane_req;
  wire [LANES*8-1:0]      lane_word;
  wire [LANES*8-1:0]      lane_grant;
  wire [LANES*8-1:0]      read_select;
  wire [LANES-1:0]        read_func;
  wire [LANES*5-1:0]      read_frame;
  wire [LANES*6-1:0]      read_block;
  wire [LANES-1:0]        forward_hit;
  wire [LANES*64-1:0]     forward_bound;
  wire [LANES*64-1:0]     read_bound;

  // update lookup and write
  wire                    u1_valid;
  wire [1:0]              u1_surface;
  wire [10:0]             u1_page;
  wire                    u2_valid;
  wire [1:0]              u2_surface;
  wire [10:0]             u2_page;
  wire                    u2_commit;
  wire [4:0]              u2_frame;
  wire [7:0]              update_req;
  wire [7:0]              update_word;
  wire [7:0]              update_grant;
  wire [127:0]            write_data;
  wire                    write_valid;
  wire [4:0]              write_frame;
  wire [5:0]              write_block;

  // memories
  wire [63:0]             bank_addr;
  wire [7:0]              bank_ce;
  wire [7:0]              bank_we;
  wire [1023:0]           bank_rd;
  wire                    resid_ce;
  wire                    resid_we;
  wire [7:0]              resid_addr;
  wire [31:0]             resid_wd;
  wire [31:0]             resid_rd;

  // ring commands
  wire                    cmd_valid;
  wire [2:0]              cmd_op;
  wire [7:0]              cmd_addr;
  wire [31:0]             cmd_data;
  wire                    cmd_done;
  wire [31:0]             cmd_rdata;

  // ------------------------------------------------------------------
  // query lanes
  // ------------------------------------------------------------------

  genvar n;

  generate
    for (n = 0; n < LANES; n = n + 1) begin : lane
      hiz_query_lane u_lane (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .open          (open),
        .query_valid   (query_valid[n]),
        .query_ready   (query_ready[n]),
        .query_surface (query_surface[n*2 +: 2]),
        .query_page    (query_page[n*11 +: 11]),
        .query_block   (query_block[n*6 +: 6]),
        .query_func    (query_func[n]),
        .query_z0      (query_z0[n*24 +: 24]),
        .query_dzdx    (query_dzdx[n*24 +: 24]),
        .query_dzdy    (query_dzdy[n*24 +: 24]),
        .query_zmin    (query_zmin[n*24 +: 24]),
        .query_zmax    (query_zmax[n*24 +: 24]),
        .result_valid  (result_valid[n]),
        .result_mask   (result_mask[n*4 +: 4]),
        .look_surface  (look_surface[n*2 +: 2]),
        .look_page     (look_page[n*11 +: 11]),
        .look_hit      (look_hit[n]),
        .look_frame    (look_frame[n*5 +: 5]),
        .evict_valid   (evict_valid),
        .evict_frame   (evict_frame),
        .kill_mask     (kill_mask),
        .valid_block   (valid_block[n*6 +: 6]),
        .valid_column  (valid_column[n*32 +: 32]),
        .bank_req      (lane_req[n*8 +: 8]),
        .bank_word     (lane_word[n*8 +: 8]),
        .bank_grant    (lane_grant[n*8 +: 8]),
        .read_select   (read_select[n*8 +: 8]),
        .read_func     (read_func[n]),
        .read_frame    (read_frame[n*5 +: 5]),
        .read_block    (read_block[n*6 +: 6]),
        .forward_hit   (forward_hit[n]),
        .forward_bound (forward_bound[n*64 +: 64]),
        .read_bound    (read_bound[n*64 +: 64])
      );
    end
  endgenerate

  // ------------------------------------------------------------------
  // tags and residency
  // ------------------------------------------------------------------

  hiz_tag #(
    .LANE_COUNT (LANES)
  ) u_tag (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .open         (open),
    .u1_valid     (u1_valid),
    .u1_surface   (u1_surface),
    .u1_page      (u1_page),
    .u2_valid     (u2_valid),
    .u2_surface   (u2_surface),
    .u2_page      (u2_page),
    .u2_commit    (u2_commit),
    .u2_frame     (u2_frame),
    .hold         (hold),
    .evict_valid  (evict_valid),
    .evict_frame  (evict_frame),
    .kill_mask    (kill_mask),
    .look_surface (look_surface),
    .look_page    (look_page),
    .look_hit     (look_hit),
    .look_frame   (look_frame),
    .valid_block  (valid_block),
    .valid_column (valid_column),
    .write_valid  (write_valid),
    .write_frame  (write_frame),
    .write_block  (write_block),
    .resid_ce     (resid_ce),
    .resid_we     (resid_we),
    .resid_addr   (resid_addr),
    .resid_wd     (resid_wd),
    .resid_rd     (resid_rd),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_addr     (cmd_addr),
    .cmd_data     (cmd_data),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata)
  );

  hiz_resid_ram u_resid_ram (
    .clk     (clk),
    .ce_in   (resid_ce),
    .we_in   (resid_we),
    .addr_in (resid_addr),
    .wd_in   (resid_wd),
    .rd_out  (resid_rd)
  );

  // ------------------------------------------------------------------
  // update pipe
  // ------------------------------------------------------------------

  hiz_update_pipe #(
    .LANE_COUNT (LANES)
  ) u_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .open           (open),
    .hold           (hold),
    .update_valid   (update_valid),
    .update_ready   (update_ready),
    .update_surface (update_surface),
    .update_page    (update_page),
    .update_block   (update_block),
    .update_min     (update_min),
    .update_max     (update_max),
    .u1_valid       (u1_valid),
    .u1_surface     (u1_surface),
    .u1_page        (u1_page),
    .u2_valid       (u2_valid),
    .u2_surface     (u2_surface),
    .u2_page        (u2_page),
    .u2_commit      (u2_commit),
    .u2_frame       (u2_frame),
    .evict_valid    (evict_valid),
    .evict_frame    (evict_frame),
    .kill_mask      (kill_mask),
    .bank_req       (update_req),
    .bank_word      (update_word),
    .write_data     (write_data),
    .bank_grant     (update_grant),
    .write_valid    (write_valid),
    .write_frame    (write_frame),
    .write_block    (write_block),
    .forward_frame  (read_frame),
    .forward_block  (read_block),
    .forward_func   (read_func),
    .forward_hit    (forward_hit),
    .forward_bound  (forward_bound)
  );

  // ------------------------------------------------------------------
  // crossbar and banks
  // ------------------------------------------------------------------

  hiz_bank_xbar #(
    .LANE_COUNT (LANES)
  ) u_xbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_req      (lane_req),
    .lane_word     (lane_word),
    .lane_grant    (lane_grant),
    .update_req    (update_req),
    .update_word   (update_word),
    .update_grant  (update_grant),
    .bank_addr     (bank_addr),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_rd       (bank_rd),
    .read_select   (read_select),
    .read_func     (read_func),
    .read_bound    (read_bound)
  );

  generate
    for (n = 0; n < BANKS; n = n + 1) begin : bank
      hiz_bank_ram u_ram (
        .clk     (clk),
        .ce_in   (bank_ce[n]),
        .we_in   (bank_we[n]),
        .addr_in (bank_addr[n*8 +: 8]),
        .wd_in   (write_data),
        .rd_out  (bank_rd[n*128 +: 128])
      );
    end
  endgenerate

  // ------------------------------------------------------------------
  // ring node
  // ------------------------------------------------------------------

  hiz_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_op     (ring_in_op),
    .ring_in_slice  (ring_in_slice),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_op    (ring_out_op),
    .ring_out_slice (ring_out_slice),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .open           (open),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .cmd_done       (cmd_done),
    .cmd_rdata      (cmd_rdata)
  );

endmodule
