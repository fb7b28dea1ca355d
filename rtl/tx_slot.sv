// Transmit schedule and transmit table. Two edges ahead of the fabric data, each cycle is
// planned as ALIGN, SKIP, slot word or IDLE from the word number since the last ALIGN and the
// transmit slot counter. A slot word reads its table entry at the next edge, and the entry
// reaches T0 together with the data. While transmit is disabled the macro port serves APB, and
// a table access is acknowledged two cycles after its request.
module tx_slot (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         tx_enable,
  input  logic [7:0]   slots_m1,
  input  logic         tx_tbl_req,
  input  logic         tx_tbl_write,
  input  logic [7:0]   tx_tbl_addr,
  input  logic [127:0] tx_tbl_wdata,
  output logic [127:0] tx_tbl_rdata,
  output logic         tx_tbl_ack,
  output logic         fab_tx_ready,
  output logic [7:0]   fab_tx_slot,
  output logic [127:0] tx_entry,
  output logic [1:0]   tx_kind
);

  localparam logic [1:0] KindIdle = 2'd0;
  localparam logic [1:0] KindSlot = 2'd1;
  localparam logic [1:0] KindSkip = 2'd2;
  localparam logic [1:0] KindAlign = 2'd3;

  // Word numbers stay below 2^15 because ALIGN is due at 16,384 and follows within one round.
  logic         align_pending;
  logic [14:0]  word_count;
  logic [7:0]   slot_count;
  logic         align_due;
  logic         skip_due;
  logic [1:0]   next_kind;
  logic [1:0]   plan_kind;
  logic [1:0]   read_kind;
  logic         access_sent;
  logic         table_enable;
  logic         table_write;
  logic [7:0]   table_addr;
  logic         table_clk;
  logic [127:0] table_rdata;

  // Schedule decision
  // Word 0 is always an ALIGN, and a SKIP needs only the low bits at zero.
  assign align_due = align_pending | (word_count[14] & (slot_count == 8'd0));
  assign skip_due = word_count[10:0] == 11'd0;

  always_comb begin
    if (!tx_enable)
      next_kind = KindIdle;
    else if (align_due)
      next_kind = KindAlign;
    else if (skip_due)
      next_kind = KindSkip;
    else
      next_kind = KindSlot;
  end

  // Word number and slot counter
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      align_pending <= 1'b1;
      word_count <= '0;
      slot_count <= '0;
    end else if (!tx_enable) begin
      align_pending <= 1'b1;
      word_count <= '0;
      slot_count <= '0;
    end else if (align_due) begin
      align_pending <= 1'b0;
      word_count <= 15'd1;
      slot_count <= '0;
    end else begin
      word_count <= word_count + 15'd1;
      if (!skip_due)
        slot_count <= (slot_count == slots_m1) ? '0 : slot_count + 8'd1;
    end
  end

  // T-2 ports and kind pipeline
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fab_tx_ready <= 1'b0;
      fab_tx_slot <= '0;
      plan_kind <= KindIdle;
      read_kind <= KindIdle;
      tx_kind <= KindIdle;
    end else begin
      fab_tx_ready <= next_kind == KindSlot;
      fab_tx_slot <= (next_kind == KindSlot) ? slot_count : '0;
      plan_kind <= next_kind;
      read_kind <= plan_kind;
      tx_kind <= read_kind;
    end
  end

  // Table port
  // We cycle the macro only for planned slot words and APB accesses. The gate follows the
  // registered fab_tx_ready rather than tx_enable, so that a slot word planned just before
  // transmit is disabled still reads its entry. tx_tbl_req must come from a flop in csr because
  // it drives the gate enable and the macro pins directly.
  assign table_enable = fab_tx_ready | tx_tbl_req;
  assign table_write = tx_tbl_req & tx_tbl_write;
  assign table_addr = tx_tbl_req ? tx_tbl_addr : fab_tx_slot;

  clock_gate u_table_gate (
    .clk     (core_clk),
    .enable  (table_enable),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  sram_256x128 u_table (
    .clk   (table_clk),
    .ce    (1'b1),
    .we    (table_write),
    .addr  (table_addr),
    .wdata (tx_tbl_wdata),
    .rdata (table_rdata)
  );

  // T0 entry and access acknowledge
  always_ff @(posedge core_clk) begin
    tx_entry <= table_rdata;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_sent <= 1'b0;
      tx_tbl_ack <= 1'b0;
    end else begin
      access_sent <= tx_tbl_req;
      tx_tbl_ack <= access_sent;
    end
  end

  assign tx_tbl_rdata = tx_entry;

endmodule
