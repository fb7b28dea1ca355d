// Control and status registers, and the APB side of the table and ring
// accesses. A register access is answered in the cycle after csr_req. A table
// or ring access is passed on as a request pulse to rx_slot, tx_slot or
// ring_ctrl, and we answer in the cycle after that unit's acknowledge with the
// addressed 32-bit part of the returned word.
module csr #(
  parameter int DESKEW_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         csr_req,
  input  logic         csr_write,
  // Bits 1:0 of the byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  csr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,
  output logic         csr_err,
  output logic         csr_ack,

  output logic         rx_enable,
  output logic         tx_enable,
  output logic         capture,
  output logic         forward,
  output logic         probe_enable,
  output logic [7:0]   slots_m1,
  output logic [9:0]   post_count,
  output logic         soft_trigger,

  output logic         rx_tbl_req,
  output logic         rx_tbl_write,
  output logic [7:0]   rx_tbl_addr,
  output logic [127:0] rx_tbl_wdata,
  input  logic [127:0] rx_tbl_rdata,
  input  logic         rx_tbl_ack,

  output logic         tx_tbl_req,
  output logic         tx_tbl_write,
  output logic [7:0]   tx_tbl_addr,
  output logic [127:0] tx_tbl_wdata,
  input  logic [127:0] tx_tbl_rdata,
  input  logic         tx_tbl_ack,

  output logic         ring_rd_req,
  output logic [9:0]   ring_rd_addr,
  input  logic [127:0] ring_rd_data,
  input  logic         ring_rd_ack,

  input  logic [1:0]   ring_state,
  input  logic [9:0]   ring_wptr,
  input  logic [9:0]   trig_ptr,
  input  logic         ring_wrapped,
  input  logic [15:0]  sample_drops,
  input  logic [15:0]  down_drops,
  input  logic [15:0]  egress_skips,

  input  logic         rx_aligned,
  input  logic         align_lost,
  input  logic         lane_order,
  input  logic [3:0]   eb_running
);

  localparam logic [31:0] ID_VALUE = {24'h52_54_58, 8'(DESKEW_DEPTH)};

  localparam logic [3:0] INDEX_ID           = 4'h0;
  localparam logic [3:0] INDEX_CTRL         = 4'h1;
  localparam logic [3:0] INDEX_STATUS       = 4'h2;
  localparam logic [3:0] INDEX_SLOTS        = 4'h3;
  localparam logic [3:0] INDEX_POST_COUNT   = 4'h4;
  localparam logic [3:0] INDEX_RING_WPTR    = 4'h5;
  localparam logic [3:0] INDEX_TRIG_PTR     = 4'h6;
  localparam logic [3:0] INDEX_OVERFLOWS    = 4'h7;
  localparam logic [3:0] INDEX_EGRESS_SKIPS = 4'h8;

  // Address decode
  logic       rx_wait;
  logic       tx_wait;
  logic       ring_wait;
  logic       start;
  logic [3:0] index;
  logic       register_page;
  logic       register_hit;
  logic       rx_page;
  logic       tx_page;
  logic       ring_page;
  logic       staging_part;

  assign start = csr_req && !rx_wait && !tx_wait && !ring_wait;
  assign index = csr_addr[5:2];
  assign register_page = csr_addr[15:6] == '0;
  assign register_hit = register_page && index <= INDEX_EGRESS_SKIPS;
  assign rx_page = csr_addr[15:12] == 4'h1;
  assign tx_page = csr_addr[15:12] == 4'h2;
  assign ring_page = csr_addr[15:14] == 2'b01;
  assign staging_part = csr_addr[3:2] != 2'd3;

  // Access checks
  logic ring_running;
  logic rx_open;
  logic tx_open;
  logic ring_open;
  logic to_unit;
  logic staging_write;
  logic rx_forward;
  logic tx_forward;
  logic ring_forward;
  logic register_write;
  logic register_read;
  logic refused;

  assign ring_running = ring_state == 2'd1 || ring_state == 2'd2;
  assign rx_open = rx_page && !rx_enable;
  assign tx_open = tx_page && !tx_enable;
  assign ring_open = ring_page && !csr_write && !ring_running;
  assign to_unit = !(csr_write && staging_part);
  assign staging_write = start && (rx_open || tx_open) && !to_unit;
  assign rx_forward = start && rx_open && to_unit;
  assign tx_forward = start && tx_open && to_unit;
  assign ring_forward = start && ring_open;
  assign register_write = start && register_hit && csr_write;
  assign register_read = start && register_hit && !csr_write;
  assign refused = start && !(register_hit || rx_open || tx_open || ring_open);

  // Control registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_enable <= 1'b0;
      tx_enable <= 1'b0;
      capture <= 1'b0;
      forward <= 1'b0;
      probe_enable <= 1'b0;
      slots_m1 <= '0;
      post_count <= '0;
    end else if (register_write) begin
      if (index == INDEX_CTRL) begin
        rx_enable <= csr_wdata[0];
        tx_enable <= csr_wdata[1];
        capture <= csr_wdata[2];
        forward <= csr_wdata[3];
        probe_enable <= csr_wdata[4];
      end
      if (index == INDEX_SLOTS) begin
        slots_m1 <= csr_wdata[7:0];
      end
      if (index == INDEX_POST_COUNT) begin
        post_count <= csr_wdata[9:0];
      end
    end
  end

  // Software trigger, write-only
  assign soft_trigger = register_write && index == INDEX_CTRL && csr_wdata[5];

  // Sticky status, a new event wins over a clear in the same cycle
  logic status_clear;
  logic align_lost_seen;
  logic lane_order_seen;

  assign status_clear = register_write && index == INDEX_STATUS;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      align_lost_seen <= 1'b0;
      lane_order_seen <= 1'b0;
    end else begin
      align_lost_seen <= align_lost || (align_lost_seen && !(status_clear && csr_wdata[1]));
      lane_order_seen <= lane_order || (lane_order_seen && !(status_clear && csr_wdata[2]));
    end
  end

  // Register read
  logic [31:0] register_value;

  always_comb begin
    case (index)
      INDEX_ID:           register_value = ID_VALUE;
      INDEX_CTRL:         register_value = {27'd0, probe_enable, forward, capture, tx_enable, rx_enable};
      INDEX_STATUS:       register_value = {20'd0, eb_running, 1'b0, ring_wrapped, ring_state, 1'b0,
                                            lane_order_seen, align_lost_seen, rx_aligned};
      INDEX_SLOTS:        register_value = {24'd0, slots_m1};
      INDEX_POST_COUNT:   register_value = {22'd0, post_count};
      INDEX_RING_WPTR:    register_value = {22'd0, ring_wptr};
      INDEX_TRIG_PTR:     register_value = {22'd0, trig_ptr};
      INDEX_OVERFLOWS:    register_value = {down_drops, sample_drops};
      INDEX_EGRESS_SKIPS: register_value = {16'd0, egress_skips};
      default:            register_value = '0;
    endcase
  end

  // Table and ring request
  logic [9:0] entry;
  logic [1:0] part;
  logic       write_held;
  logic [31:0] wdata_held;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_tbl_req <= 1'b0;
      tx_tbl_req <= 1'b0;
      ring_rd_req <= 1'b0;
      rx_wait <= 1'b0;
      tx_wait <= 1'b0;
      ring_wait <= 1'b0;
    end else begin
      rx_tbl_req <= rx_forward;
      tx_tbl_req <= tx_forward;
      ring_rd_req <= ring_forward;
      rx_wait <= rx_forward || (rx_wait && !rx_tbl_ack);
      tx_wait <= tx_forward || (tx_wait && !tx_tbl_ack);
      ring_wait <= ring_forward || (ring_wait && !ring_rd_ack);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry <= '0;
      part <= '0;
      write_held <= 1'b0;
    end else if (start) begin
      entry <= csr_addr[13:4];
      part <= csr_addr[3:2];
      write_held <= csr_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      wdata_held <= csr_wdata;
    end
  end

  // Staging words 0 to 2, shared by both tables
  logic              staging_load;
  logic              staging_clk;
  logic [2:0][31:0]  staging;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      staging_load <= 1'b0;
    end else begin
      staging_load <= staging_write;
    end
  end

  clock_gate u_staging_gate (
    .clk     (core_clk),
    .enable  (staging_load),
    .scan_en (scan_en),
    .gclk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    for (int word = 0; word < 3; word++) begin
      if (part == 2'(word)) begin
        staging[word] <= wdata_held;
      end
    end
  end

  assign rx_tbl_write = write_held;
  assign rx_tbl_addr = entry[7:0];
  assign rx_tbl_wdata = {wdata_held, staging};
  assign tx_tbl_write = write_held;
  assign tx_tbl_addr = entry[7:0];
  assign tx_tbl_wdata = {wdata_held, staging};
  assign ring_rd_addr = entry;

  // Answer
  logic         rx_done;
  logic         tx_done;
  logic         ring_done;
  logic [127:0] returned_word;
  logic [31:0]  returned_part;

  assign rx_done = rx_wait && rx_tbl_ack;
  assign tx_done = tx_wait && tx_tbl_ack;
  assign ring_done = ring_wait && ring_rd_ack;
  assign returned_word = ({128{rx_done}} & rx_tbl_rdata)
                       | ({128{tx_done}} & tx_tbl_rdata)
                       | ({128{ring_done}} & ring_rd_data);
  assign returned_part = returned_word[32 * part +: 32];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      csr_ack <= 1'b0;
      csr_err <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= register_write || register_read || staging_write || refused
              || rx_done || tx_done || ring_done;
      csr_err <= refused;
      csr_rdata <= ({32{register_read}} & register_value)
                 | ({32{!write_held}} & returned_part);
    end
  end

endmodule
