// Ravine-TMX top: four-lane link muxer between the SerDes lanes and the fabric
module ravine_tmx #(
  parameter int DESKEW_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         pclk,
  input  logic         rst_core_n,
  input  logic         rst_rx0_n,
  input  logic         rst_rx1_n,
  input  logic         rst_rx2_n,
  input  logic         rst_rx3_n,
  input  logic         rst_apb_n,

  input  logic [31:0]  lane_rx0_data,
  input  logic         lane_rx0_ctrl,
  input  logic [31:0]  lane_rx1_data,
  input  logic         lane_rx1_ctrl,
  input  logic [31:0]  lane_rx2_data,
  input  logic         lane_rx2_ctrl,
  input  logic [31:0]  lane_rx3_data,
  input  logic         lane_rx3_ctrl,

  output logic [31:0]  lane_tx0_data,
  output logic         lane_tx0_ctrl,
  output logic [31:0]  lane_tx1_data,
  output logic         lane_tx1_ctrl,
  output logic [31:0]  lane_tx2_data,
  output logic         lane_tx2_ctrl,
  output logic [31:0]  lane_tx3_data,
  output logic         lane_tx3_ctrl,

  output logic [511:0] fab_rx_data,
  output logic [63:0]  fab_rx_valid,
  output logic [7:0]   fab_rx_slot,
  input  logic [511:0] fab_tx_data,
  output logic         fab_tx_ready,
  output logic [7:0]   fab_tx_slot,

  input  logic [127:0] probe_data,
  input  logic         probe_valid,
  input  logic         trig_in,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Reset synchronizers
  logic       core_rst_n;
  logic [3:0] rx_rst_n;
  logic       apb_rst_n;
  logic       bridge_rst_n;

  reset_sync u_rst_sync_core (
    .clk      (core_clk),
    .rst_in_n (rst_core_n),
    .rst_n    (core_rst_n)
  );

  reset_sync u_rst_sync_rx0 (
    .clk      (rx_clk0),
    .rst_in_n (rst_rx0_n),
    .rst_n    (rx_rst_n[0])
  );

  reset_sync u_rst_sync_rx1 (
    .clk      (rx_clk1),
    .rst_in_n (rst_rx1_n),
    .rst_n    (rx_rst_n[1])
  );

  reset_sync u_rst_sync_rx2 (
    .clk      (rx_clk2),
    .rst_in_n (rst_rx2_n),
    .rst_n    (rx_rst_n[2])
  );

  reset_sync u_rst_sync_rx3 (
    .clk      (rx_clk3),
    .rst_in_n (rst_rx3_n),
    .rst_n    (rx_rst_n[3])
  );

  reset_sync u_rst_sync_apb (
    .clk      (pclk),
    .rst_in_n (rst_apb_n),
    .rst_n    (apb_rst_n)
  );

  reset_sync u_rst_sync_bridge (
    .clk      (core_clk),
    .rst_in_n (rst_apb_n),
    .rst_n    (bridge_rst_n)
  );

  // Register outputs
  logic         rx_enable;
  logic         tx_enable;
  logic         capture;
  logic         forward;
  logic         probe_enable;
  logic [7:0]   slots_m1;
  logic [9:0]   post_count;

  // Lane receive and deskew
  logic [3:0]   rx_clk;
  logic [127:0] lane_rx_data;
  logic [3:0]   lane_rx_ctrl;

  assign rx_clk       = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign lane_rx_data = {lane_rx3_data, lane_rx2_data, lane_rx1_data, lane_rx0_data};
  assign lane_rx_ctrl = {lane_rx3_ctrl, lane_rx2_ctrl, lane_rx1_ctrl, lane_rx0_ctrl};

  logic [127:0]                 eb_data;
  logic [3:0]                   eb_ctrl;
  logic [3:0]                   eb_valid;
  logic [3:0]                   eb_running;
  logic [3:0][DESKEW_DEPTH+2:0] lane_fill;
  logic [3:0]                   lane_found;
  logic [3:0]                   lane_write;
  logic [3:0]                   lane_head_align;
  logic [127:0]                 lane_head_data;
  logic [3:0]                   lane_order_error;
  logic                         deskew_pop;
  logic                         deskew_flush;

  logic [127:0] dsk_data;
  logic         dsk_valid;
  logic         dsk_align;
  logic         rx_aligned;
  logic         align_lost;
  logic         lane_order;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane_rx #(
      .LANE (lane)
    ) u_lane_rx (
      .rx_clk     (rx_clk[lane]),
      .rx_rst_n   (rx_rst_n[lane]),
      .lane_data  (lane_rx_data[32*lane +: 32]),
      .lane_ctrl  (lane_rx_ctrl[lane]),
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .eb_data    (eb_data[32*lane +: 32]),
      .eb_ctrl    (eb_ctrl[lane]),
      .eb_valid   (eb_valid[lane]),
      .eb_running (eb_running[lane])
    );

    lane_deskew #(
      .DESKEW_DEPTH (DESKEW_DEPTH),
      .LANE         (lane)
    ) u_lane_deskew (
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .eb_data     (eb_data[32*lane +: 32]),
      .eb_ctrl     (eb_ctrl[lane]),
      .eb_valid    (eb_valid[lane]),
      .flush       (deskew_flush),
      .pop         (deskew_pop),
      .fill        (lane_fill[lane]),
      .found       (lane_found[lane]),
      .write       (lane_write[lane]),
      .head_align  (lane_head_align[lane]),
      .head_data   (lane_head_data[32*lane +: 32]),
      .order_error (lane_order_error[lane])
    );
  end

  deskew_ctrl #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_deskew_ctrl (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_enable        (rx_enable),
    .eb_running       (eb_running),
    .lane_fill        (lane_fill),
    .lane_found       (lane_found),
    .lane_write       (lane_write),
    .lane_head_align  (lane_head_align),
    .lane_head_data   (lane_head_data),
    .lane_order_error (lane_order_error),
    .pop              (deskew_pop),
    .flush            (deskew_flush),
    .dsk_data         (dsk_data),
    .dsk_valid        (dsk_valid),
    .dsk_align        (dsk_align),
    .rx_aligned       (rx_aligned),
    .align_lost       (align_lost),
    .lane_order       (lane_order)
  );

  // Receive slot table and scatter
  logic         rx_tbl_req;
  logic         rx_tbl_write;
  logic [7:0]   rx_tbl_addr;
  logic [127:0] rx_tbl_wdata;
  logic [127:0] rx_tbl_rdata;
  logic         rx_tbl_ack;
  logic [127:0] rx_entry;
  logic [127:0] rx_word;
  logic         rx_valid;
  logic [7:0]   rx_slot_num;
  logic [15:0]  rx_free;
  logic         rx_align;

  rx_slot u_rx_slot (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .rx_enable    (rx_enable),
    .slots_m1     (slots_m1),
    .dsk_data     (dsk_data),
    .dsk_valid    (dsk_valid),
    .dsk_align    (dsk_align),
    .rx_tbl_req   (rx_tbl_req),
    .rx_tbl_write (rx_tbl_write),
    .rx_tbl_addr  (rx_tbl_addr),
    .rx_tbl_wdata (rx_tbl_wdata),
    .rx_tbl_rdata (rx_tbl_rdata),
    .rx_tbl_ack   (rx_tbl_ack),
    .rx_entry     (rx_entry),
    .rx_word      (rx_word),
    .rx_valid     (rx_valid),
    .rx_slot_num  (rx_slot_num),
    .rx_free      (rx_free),
    .rx_align     (rx_align)
  );

  rx_scatter u_rx_scatter (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_entry     (rx_entry),
    .rx_word      (rx_word),
    .rx_valid     (rx_valid),
    .rx_slot_num  (rx_slot_num),
    .fab_rx_data  (fab_rx_data),
    .fab_rx_valid (fab_rx_valid),
    .fab_rx_slot  (fab_rx_slot)
  );

  // Transmit slot table, gather, trace fill and lanes
  logic         tx_tbl_req;
  logic         tx_tbl_write;
  logic [7:0]   tx_tbl_addr;
  logic [127:0] tx_tbl_wdata;
  logic [127:0] tx_tbl_rdata;
  logic         tx_tbl_ack;
  logic [127:0] tx_entry;
  logic [1:0]   tx_kind;
  logic [15:0]  t1_free;
  logic [1:0]   t1_kind;
  logic [127:0] gather_data;
  logic [15:0]  gather_free;
  logic [1:0]   gather_kind;
  logic [127:0] link_data;
  logic [1:0]   link_kind;

  tx_slot u_tx_slot (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .tx_enable    (tx_enable),
    .slots_m1     (slots_m1),
    .tx_tbl_req   (tx_tbl_req),
    .tx_tbl_write (tx_tbl_write),
    .tx_tbl_addr  (tx_tbl_addr),
    .tx_tbl_wdata (tx_tbl_wdata),
    .tx_tbl_rdata (tx_tbl_rdata),
    .tx_tbl_ack   (tx_tbl_ack),
    .fab_tx_ready (fab_tx_ready),
    .fab_tx_slot  (fab_tx_slot),
    .tx_entry     (tx_entry),
    .tx_kind      (tx_kind)
  );

  tx_gather u_tx_gather (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fab_tx_data (fab_tx_data),
    .tx_entry    (tx_entry),
    .tx_kind     (tx_kind),
    .t1_free     (t1_free),
    .t1_kind     (t1_kind),
    .gather_data (gather_data),
    .gather_free (gather_free),
    .gather_kind (gather_kind)
  );

  logic [127:0] egress_data;
  logic         egress_valid;
  logic         egress_pop;

  tx_trace u_tx_trace (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .t1_free      (t1_free),
    .t1_kind      (t1_kind),
    .gather_data  (gather_data),
    .gather_free  (gather_free),
    .gather_kind  (gather_kind),
    .egress_data  (egress_data),
    .egress_valid (egress_valid),
    .egress_pop   (egress_pop),
    .link_data    (link_data),
    .link_kind    (link_kind)
  );

  logic [127:0] lane_tx_data;
  logic [3:0]   lane_tx_ctrl;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_tx
    lane_tx #(
      .LANE (lane)
    ) u_lane_tx (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .link_data  (link_data[32*lane +: 32]),
      .link_kind  (link_kind),
      .lane_data  (lane_tx_data[32*lane +: 32]),
      .lane_ctrl  (lane_tx_ctrl[lane])
    );
  end

  assign lane_tx0_data = lane_tx_data[31:0];
  assign lane_tx1_data = lane_tx_data[63:32];
  assign lane_tx2_data = lane_tx_data[95:64];
  assign lane_tx3_data = lane_tx_data[127:96];
  assign lane_tx0_ctrl = lane_tx_ctrl[0];
  assign lane_tx1_ctrl = lane_tx_ctrl[1];
  assign lane_tx2_ctrl = lane_tx_ctrl[2];
  assign lane_tx3_ctrl = lane_tx_ctrl[3];

  // Trace: receive unpacking, compression, merge and ring
  logic [127:0] down_data;
  logic         down_valid;

  rx_trace u_rx_trace (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_word    (rx_word),
    .rx_free    (rx_free),
    .rx_valid   (rx_valid),
    .rx_align   (rx_align),
    .down_data  (down_data),
    .down_valid (down_valid)
  );

  logic         trig_allow;
  logic         trig_accept;
  logic         soft_trigger;
  logic         capture_start;
  logic         local_pop;
  logic         rec_trig;
  logic         rec_ovf;
  logic         rec_first;
  logic         rec_cont;
  logic         rec_key;
  logic [2:0]   rec_count;
  logic [127:0] rec_trig_word;
  logic [127:0] rec_ovf_word;
  logic [127:0] rec_first_word;
  logic [127:0] rec_cont_word;
  logic [15:0]  sample_drops;

  probe_compress u_probe_compress (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .probe_data     (probe_data),
    .probe_valid    (probe_valid),
    .trig_in        (trig_in),
    .soft_trigger   (soft_trigger),
    .probe_enable   (probe_enable),
    .trig_allow     (trig_allow),
    .capture_start  (capture_start),
    .trig_accept    (trig_accept),
    .local_pop      (local_pop),
    .rec_trig       (rec_trig),
    .rec_ovf        (rec_ovf),
    .rec_first      (rec_first),
    .rec_cont       (rec_cont),
    .rec_key        (rec_key),
    .rec_count      (rec_count),
    .rec_trig_word  (rec_trig_word),
    .rec_ovf_word   (rec_ovf_word),
    .rec_first_word (rec_first_word),
    .rec_cont_word  (rec_cont_word),
    .sample_drops   (sample_drops)
  );

  logic         ring_word_valid;
  logic [127:0] ring_word;
  logic [15:0]  down_drops;
  logic [15:0]  egress_skips;

  trace_merge u_trace_merge (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .forward         (forward),
    .capture_start   (capture_start),
    .rec_trig        (rec_trig),
    .rec_ovf         (rec_ovf),
    .rec_first       (rec_first),
    .rec_cont        (rec_cont),
    .rec_key         (rec_key),
    .rec_count       (rec_count),
    .rec_trig_word   (rec_trig_word),
    .rec_ovf_word    (rec_ovf_word),
    .rec_first_word  (rec_first_word),
    .rec_cont_word   (rec_cont_word),
    .local_pop       (local_pop),
    .down_data       (down_data),
    .down_valid      (down_valid),
    .ring_word_valid (ring_word_valid),
    .ring_word       (ring_word),
    .egress_data     (egress_data),
    .egress_valid    (egress_valid),
    .egress_pop      (egress_pop),
    .down_drops      (down_drops),
    .egress_skips    (egress_skips)
  );

  logic         ring_rd_req;
  logic [9:0]   ring_rd_addr;
  logic [127:0] ring_rd_data;
  logic         ring_rd_ack;
  logic [1:0]   ring_state;
  logic [9:0]   ring_wptr;
  logic [9:0]   trig_ptr;
  logic         ring_wrapped;

  ring_ctrl u_ring_ctrl (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .capture         (capture),
    .post_count      (post_count),
    .ring_rd_req     (ring_rd_req),
    .ring_rd_addr    (ring_rd_addr),
    .ring_rd_data    (ring_rd_data),
    .ring_rd_ack     (ring_rd_ack),
    .ring_state      (ring_state),
    .ring_wptr       (ring_wptr),
    .trig_ptr        (trig_ptr),
    .ring_wrapped    (ring_wrapped),
    .ring_word_valid (ring_word_valid),
    .ring_word       (ring_word),
    .trig_accept     (trig_accept),
    .trig_allow      (trig_allow),
    .capture_start   (capture_start)
  );

  // APB bridge and registers
  logic        csr_req;
  logic        csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic        csr_err;
  logic        csr_ack;

  apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .core_clk     (core_clk),
    .bridge_rst_n (bridge_rst_n),
    .core_rst_n   (core_rst_n),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rdata    (csr_rdata),
    .csr_err      (csr_err),
    .csr_ack      (csr_ack)
  );

  csr #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_csr (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rdata    (csr_rdata),
    .csr_err      (csr_err),
    .csr_ack      (csr_ack),
    .rx_enable    (rx_enable),
    .tx_enable    (tx_enable),
    .capture      (capture),
    .forward      (forward),
    .probe_enable (probe_enable),
    .slots_m1     (slots_m1),
    .post_count   (post_count),
    .soft_trigger (soft_trigger),
    .rx_tbl_req   (rx_tbl_req),
    .rx_tbl_write (rx_tbl_write),
    .rx_tbl_addr  (rx_tbl_addr),
    .rx_tbl_wdata (rx_tbl_wdata),
    .rx_tbl_rdata (rx_tbl_rdata),
    .rx_tbl_ack   (rx_tbl_ack),
    .tx_tbl_req   (tx_tbl_req),
    .tx_tbl_write (tx_tbl_write),
    .tx_tbl_addr  (tx_tbl_addr),
    .tx_tbl_wdata (tx_tbl_wdata),
    .tx_tbl_rdata (tx_tbl_rdata),
    .tx_tbl_ack   (tx_tbl_ack),
    .ring_rd_req  (ring_rd_req),
    .ring_rd_addr (ring_rd_addr),
    .ring_rd_data (ring_rd_data),
    .ring_rd_ack  (ring_rd_ack),
    .ring_state   (ring_state),
    .ring_wptr    (ring_wptr),
    .trig_ptr     (trig_ptr),
    .ring_wrapped (ring_wrapped),
    .sample_drops (sample_drops),
    .down_drops   (down_drops),
    .egress_skips (egress_skips),
    .rx_aligned   (rx_aligned),
    .align_lost   (align_lost),
    .lane_order   (lane_order),
    .eb_running   (eb_running)
  );

endmodule
