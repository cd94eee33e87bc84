// Fetch-atomic result write-back and coalescing block.
module staysail_awb #(
  parameter OPEN_LINES = 28
) (
  // CORE CLOCK AND RESET
  input  wire         core_clk,
  input  wire         core_rst_n,

  // DESCRIPTOR LINK
  input  wire         desc_valid,
  output wire         desc_ready,
  input  wire [127:0] desc_data,
  output wire         desc_tag_valid,
  output wire [17:0]  desc_tag,

  // RESPONSE LINK
  input  wire         resp_valid,
  output wire         resp_ready,
  input  wire [127:0] resp_data,

  // HOST WRITE CHANNEL
  input  wire         host_clk,
  input  wire         host_rst_n,
  output wire         host_wr_valid,
  input  wire         host_wr_ready,
  output wire [47:6]  host_wr_addr,
  output wire [511:0] host_wr_data,
  output wire [63:0]  host_wr_strb,
  output wire         host_wr_kind,

  // REGISTER BUS
  input  wire         fab_clk,
  input  wire         fab_rst_n,
  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,

  // SCAN
  input  wire         scan_clk,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         scan_at_speed,
  input  wire         scan_trigger,
  input  wire [15:0]  scan_in,       // chains are stitched in the layout
  output wire [15:0]  scan_out
);

  localparam SLOT_BITS = $clog2(OPEN_LINES);
  localparam LINE_ENTRY_BITS = SLOT_BITS + 50;

  // CLOCKS
  wire core_gclk;
  wire host_gclk;
  wire fab_gclk;

  awb_occ u_core_occ (
    .func_clk      (core_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_at_speed (scan_at_speed),
    .scan_en       (scan_en),
    .scan_trigger  (scan_trigger),
    .clk_out       (core_gclk)
  );

  awb_occ u_host_occ (
    .func_clk      (host_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_at_speed (scan_at_speed),
    .scan_en       (scan_en),
    .scan_trigger  (scan_trigger),
    .clk_out       (host_gclk)
  );

  awb_clock_mux u_fab_clock_mux (
    .clk0    (fab_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (fab_gclk)
  );

  // RESET SYNCHRONIZERS
  wire fast_rst_n = core_rst_n & host_rst_n;
  wire core_rst_sync_n;
  wire host_rst_sync_n;
  wire host_hard_rst_sync_n;
  wire fab_rst_sync_n;

  awb_reset_sync u_core_reset_sync (
    .clk       (core_gclk),
    .rst_n_in  (fast_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  awb_reset_sync u_host_reset_sync (
    .clk       (host_gclk),
    .rst_n_in  (fast_rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_rst_sync_n)
  );

  awb_reset_sync u_host_hard_reset_sync (
    .clk       (host_gclk),
    .rst_n_in  (host_rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_hard_rst_sync_n)
  );

  awb_reset_sync u_fab_reset_sync (
    .clk       (fab_gclk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_sync_n)
  );

  // REGISTERED RESET COPIES
  // The domain's registers take the second copy. The port handshake flops
  // take the port reset below.
  reg core_rst_port;
  reg core_rst;
  reg host_rst_port;
  reg host_rst;
  reg host_hard_rst_port;
  reg fab_rst;

  always @(posedge core_gclk) begin
    core_rst_port <= ~core_rst_sync_n;
    core_rst <= core_rst_port;
  end

  always @(posedge host_gclk) begin
    host_rst_port <= ~host_rst_sync_n;
    host_rst <= host_rst_port;
    host_hard_rst_port <= ~host_hard_rst_sync_n;
  end

  always @(posedge fab_gclk) begin
    fab_rst <= ~fab_rst_sync_n;
  end

  // PORT RESETS
  // The synchronizer output asserts with the reset port, so the port flops
  // act at the first edge of the reset, and a transfer taken at that edge
  // is still held by running logic. The first copy keeps them in reset
  // until one edge before the rest of the domain is released.
  wire core_port_rst = core_rst_port | ~core_rst_sync_n;
  wire host_port_rst = host_rst_port | ~host_rst_sync_n;
  wire host_hard_port_rst = host_hard_rst_port | ~host_hard_rst_sync_n;

  // REGISTER OUTPUTS
  wire                 enable;
  wire                 flush;
  wire [7:0]           line_timeout;
  wire [7:0]           retire_wait;
  wire [7:0]           run_hold;
  wire [151:0]         ring_base;
  wire [15:0]          ring_size;
  wire [63:0]          ring_cons;
  wire [63:0]          ring_prod;

  // DESCRIPTOR PATH
  wire                 ingress_valid;
  wire [44:0]          ingress_addr;
  wire [1:0]           ingress_ring;
  wire                 ingress_ready;
  wire [63:0]          head_seq;
  wire [63:0]          tail_seq;
  wire                 pt_wen;
  wire [1:0]           pt_wlane;
  wire [6:0]           pt_waddr;
  wire [63:0]          pt_wdata;
  wire                 alloc_valid;
  wire [8:0]           alloc_tag;

  // RESPONSE PIPELINE
  wire [SLOT_BITS:0]   free_count;
  wire [1:0]           pipe_count;
  wire                 r0_valid;
  wire [63:0]          r0_result;
  wire [15:0]          r0_seq;
  wire [1:0]           r0_ring;
  wire                 r0_error;
  wire                 pt_ren;
  wire [1:0]           pt_rlane;
  wire [6:0]           pt_raddr;
  wire [63:0]          pt_rdata;
  wire                 ts_valid;
  wire [1:0]           ts_ring;
  wire [15:0]          ts_seq;
  wire                 ts_accept;
  wire                 drop_pulse;
  wire                 error_pulse;
  wire                 cam_valid;
  wire [41:0]          cam_line;
  wire [2:0]           cam_word;
  wire [8:0]           cam_tag;
  wire [SLOT_BITS-1:0] cam_slot;
  wire                 err_valid;
  wire [8:0]           err_tag;
  wire                 merge_valid;
  wire [8:0]           merge_tag;
  wire [SLOT_BITS-1:0] merge_slot;
  wire                 mb_wen;
  wire [SLOT_BITS-1:0] mb_slot;
  wire [2:0]           mb_word;
  wire [63:0]          mb_wdata;

  // LINE AND SLOT STATE
  wire                 close_valid;
  wire [SLOT_BITS-1:0] close_slot;
  wire                 lq_push;
  wire [LINE_ENTRY_BITS-1:0] lq_wdata;
  wire                 dq_valid;
  wire [SLOT_BITS-1:0] dq_rslot;
  wire                 dq_pop;
  wire                 drained_valid;
  wire [7:0]           drained_map;
  wire [71:0]          drained_tags;
  wire                 all_free;
  wire                 all_retired;

  // COMPLETIONS
  wire                 cq_push;
  wire [74:0]          cq_wdata;
  wire                 cq_full;

  // HOST SIDE
  wire                 lq_valid;
  wire [LINE_ENTRY_BITS-1:0] lq_rdata;
  wire                 lq_pop;
  wire                 cq_valid;
  wire [74:0]          cq_rdata;
  wire                 cq_pop;
  wire                 mb_ren;
  wire [SLOT_BITS:0]   mb_rrow;
  wire [255:0]         mb_rdata;
  wire                 dq_push;
  wire [SLOT_BITS-1:0] dq_wslot;
  wire                 dq_full;
  wire                 held_write;

  // DESCRIPTOR INGRESS AND ALLOCATION
  awb_desc_ingress u_desc_ingress (
    .clk        (core_gclk),
    .rst        (core_rst),
    .rst_port   (core_port_rst),
    .enable     (enable),
    .desc_valid (desc_valid),
    .desc_data  (desc_data[49:3]),
    .desc_ready (desc_ready),
    .out_valid  (ingress_valid),
    .out_addr   (ingress_addr),
    .out_ring   (ingress_ring),
    .out_ready  (ingress_ready)
  );

  awb_tag_alloc u_tag_alloc (
    .clk            (core_gclk),
    .rst            (core_rst),
    .in_valid       (ingress_valid),
    .in_addr        (ingress_addr),
    .in_ring        (ingress_ring),
    .in_ready       (ingress_ready),
    .head_seq       (head_seq),
    .tail_seq       (tail_seq),
    .pt_wen         (pt_wen),
    .pt_wlane       (pt_wlane),
    .pt_waddr       (pt_waddr),
    .pt_wdata       (pt_wdata),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .desc_tag_valid (desc_tag_valid),
    .desc_tag       (desc_tag)
  );

  awb_pending_table u_pending_table (
    .clk   (core_gclk),
    .wen   (pt_wen),
    .wlane (pt_wlane),
    .waddr (pt_waddr),
    .wdata (pt_wdata),
    .ren   (pt_ren),
    .rlane (pt_rlane),
    .raddr (pt_raddr),
    .rdata (pt_rdata)
  );

  // RESPONSE INGRESS AND MATCH
  awb_resp_ingress #(.OPEN_LINES(OPEN_LINES)) u_resp_ingress (
    .clk        (core_gclk),
    .rst        (core_rst),
    .rst_port   (core_port_rst),
    .resp_valid (resp_valid),
    .resp_data  (resp_data[82:0]),
    .resp_ready (resp_ready),
    .free_count (free_count),
    .pipe_count (pipe_count),
    .r0_valid   (r0_valid),
    .r0_result  (r0_result),
    .r0_seq     (r0_seq),
    .r0_ring    (r0_ring),
    .r0_error   (r0_error)
  );

  awb_matcher #(.OPEN_LINES(OPEN_LINES)) u_matcher (
    .clk         (core_gclk),
    .rst         (core_rst),
    .r0_valid    (r0_valid),
    .r0_result   (r0_result),
    .r0_seq      (r0_seq),
    .r0_ring     (r0_ring),
    .r0_error    (r0_error),
    .pipe_count  (pipe_count),
    .pt_ren      (pt_ren),
    .pt_rlane    (pt_rlane),
    .pt_raddr    (pt_raddr),
    .pt_rdata    (pt_rdata),
    .ts_valid    (ts_valid),
    .ts_ring     (ts_ring),
    .ts_seq      (ts_seq),
    .ts_accept   (ts_accept),
    .drop_pulse  (drop_pulse),
    .error_pulse (error_pulse),
    .cam_valid   (cam_valid),
    .cam_line    (cam_line),
    .cam_word    (cam_word),
    .cam_tag     (cam_tag),
    .cam_slot    (cam_slot),
    .err_valid   (err_valid),
    .err_tag     (err_tag),
    .merge_valid (merge_valid),
    .merge_tag   (merge_tag),
    .merge_slot  (merge_slot),
    .mb_wen      (mb_wen),
    .mb_slot     (mb_slot),
    .mb_word     (mb_word),
    .mb_wdata    (mb_wdata)
  );

  awb_line_cam #(.OPEN_LINES(OPEN_LINES)) u_line_cam (
    .clk           (core_gclk),
    .rst           (core_rst),
    .cam_valid     (cam_valid),
    .cam_line      (cam_line),
    .cam_word      (cam_word),
    .cam_tag       (cam_tag),
    .cam_slot      (cam_slot),
    .close_valid   (close_valid),
    .close_slot    (close_slot),
    .flush         (flush),
    .line_timeout  (line_timeout),
    .lq_push       (lq_push),
    .lq_data       (lq_wdata),
    .dq_valid      (dq_valid),
    .dq_slot       (dq_rslot),
    .dq_pop        (dq_pop),
    .drained_valid (drained_valid),
    .drained_map   (drained_map),
    .drained_tags  (drained_tags),
    .free_count    (free_count),
    .all_free      (all_free)
  );

  // RETIRE
  awb_retire #(.OPEN_LINES(OPEN_LINES)) u_retire (
    .clk           (core_gclk),
    .rst           (core_rst),
    .tail_seq      (tail_seq),
    .head_seq      (head_seq),
    .alloc_valid   (alloc_valid),
    .alloc_tag     (alloc_tag),
    .ts_valid      (ts_valid),
    .ts_ring       (ts_ring),
    .ts_seq        (ts_seq),
    .ts_accept     (ts_accept),
    .err_valid     (err_valid),
    .err_tag       (err_tag),
    .merge_valid   (merge_valid),
    .merge_tag     (merge_tag),
    .merge_slot    (merge_slot),
    .drained_valid (drained_valid),
    .drained_map   (drained_map),
    .drained_tags  (drained_tags),
    .ring_base     (ring_base),
    .ring_size     (ring_size),
    .ring_cons     (ring_cons),
    .retire_wait   (retire_wait),
    .run_hold      (run_hold),
    .ring_prod     (ring_prod),
    .close_valid   (close_valid),
    .close_slot    (close_slot),
    .cq_push       (cq_push),
    .cq_data       (cq_wdata),
    .cq_full       (cq_full),
    .all_retired   (all_retired)
  );

  // MERGE BUFFER
  awb_merge_buffer #(.OPEN_LINES(OPEN_LINES)) u_merge_buffer (
    .wclk  (core_gclk),
    .wen   (mb_wen),
    .wslot (mb_slot),
    .wword (mb_word),
    .wdata (mb_wdata),
    .rclk  (host_gclk),
    .ren   (mb_ren),
    .rrow  (mb_rrow),
    .rdata (mb_rdata)
  );

  // CROSSING QUEUES
  // The line queue has one entry per slot, so it never fills and its full
  // flag is left open.
  awb_line_queue #(.OPEN_LINES(OPEN_LINES)) u_line_queue (
    .wclk   (core_gclk),
    .wrst   (core_rst),
    .wpush  (lq_push),
    .wdata  (lq_wdata),
    .wfull  (),
    .rclk   (host_gclk),
    .rrst   (host_rst),
    .rvalid (lq_valid),
    .rdata  (lq_rdata),
    .rpop   (lq_pop)
  );

  awb_drain_queue #(.OPEN_LINES(OPEN_LINES)) u_drain_queue (
    .wclk   (host_gclk),
    .wrst   (host_rst),
    .wpush  (dq_push),
    .wdata  (dq_wslot),
    .wfull  (dq_full),
    .rclk   (core_gclk),
    .rrst   (core_rst),
    .rvalid (dq_valid),
    .rdata  (dq_rslot),
    .rpop   (dq_pop)
  );

  awb_cpl_queue u_cpl_queue (
    .wclk   (core_gclk),
    .wrst   (core_rst),
    .wpush  (cq_push),
    .wdata  (cq_wdata),
    .wfull  (cq_full),
    .rclk   (host_gclk),
    .rrst   (host_rst),
    .rvalid (cq_valid),
    .rdata  (cq_rdata),
    .rpop   (cq_pop)
  );

  // HOST WRITER
  awb_host_writer #(.OPEN_LINES(OPEN_LINES)) u_host_writer (
    .clk           (host_gclk),
    .rst           (host_rst),
    .rst_port      (host_port_rst),
    .hard_rst_port (host_hard_port_rst),
    .lq_valid      (lq_valid),
    .lq_data       (lq_rdata),
    .lq_pop        (lq_pop),
    .cq_valid      (cq_valid),
    .cq_data       (cq_rdata),
    .cq_pop        (cq_pop),
    .mb_ren        (mb_ren),
    .mb_rrow       (mb_rrow),
    .mb_rdata      (mb_rdata),
    .dq_push       (dq_push),
    .dq_slot       (dq_wslot),
    .dq_full       (dq_full),
    .host_wr_valid (host_wr_valid),
    .host_wr_ready (host_wr_ready),
    .host_wr_addr  (host_wr_addr),
    .host_wr_data  (host_wr_data),
    .host_wr_strb  (host_wr_strb),
    .host_wr_kind  (host_wr_kind),
    .held_write    (held_write)
  );

  // REGISTERS
  wire idle = all_retired & all_free;

  awb_ahb_regs u_ahb_regs (
    .fab_clk       (fab_gclk),
    .fab_rst       (fab_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (core_gclk),
    .core_rst      (core_rst),
    .enable        (enable),
    .flush         (flush),
    .line_timeout  (line_timeout),
    .retire_wait   (retire_wait),
    .run_hold      (run_hold),
    .ring_base     (ring_base),
    .ring_size     (ring_size),
    .ring_cons     (ring_cons),
    .ring_prod     (ring_prod),
    .drop_pulse    (drop_pulse),
    .error_pulse   (error_pulse),
    .idle          (idle),
    .held_write    (held_write)
  );

  // SCAN
  assign scan_out = 16'd0;

endmodule
