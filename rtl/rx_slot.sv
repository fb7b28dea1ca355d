// Receive slot counter and receive table. The counter restarts at a popped ALIGN, advances on
// each popped data word and addresses the table while that word sits in R0, and the entry read
// at the next edge is registered together with the word in R2. While receive is disabled the
// macro port serves APB, and a table access is acknowledged two cycles after its request with
// the entry in the R2 entry register.
module rx_slot (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         rx_enable,
  input  logic [7:0]   slots_m1,
  input  logic [127:0] dsk_data,
  input  logic         dsk_valid,
  input  logic         dsk_align,
  input  logic         rx_tbl_req,
  input  logic         rx_tbl_write,
  input  logic [7:0]   rx_tbl_addr,
  input  logic [127:0] rx_tbl_wdata,
  output logic [127:0] rx_tbl_rdata,
  output logic         rx_tbl_ack,
  output logic [127:0] rx_entry,
  output logic [127:0] rx_word,
  output logic         rx_valid,
  output logic [7:0]   rx_slot_num,
  output logic [15:0]  rx_free,
  output logic         rx_align
);

  logic [7:0]   slot_count;
  logic         table_enable;
  logic         table_write;
  logic [7:0]   table_addr;
  logic         table_clk;
  logic [127:0] table_rdata;
  logic [127:0] word_r1;
  logic [7:0]   slot_r1;
  logic         valid_r1;
  logic         align_r1;
  logic         access_sent;

  // Slot counter
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      slot_count <= '0;
    else if (!rx_enable || dsk_align)
      slot_count <= '0;
    else if (dsk_valid)
      slot_count <= (slot_count == slots_m1) ? '0 : slot_count + 8'd1;
  end

  // Table port
  // rx_enable and rx_tbl_req drive the gate enable and the macro pins without a register of
  // ours, and csr must launch both from flops. The chip enable is tied high because the gate
  // alone decides when the macro cycles.
  assign table_enable = rx_enable | rx_tbl_req;
  assign table_write = rx_tbl_req & rx_tbl_write;
  assign table_addr = rx_tbl_req ? rx_tbl_addr : slot_count;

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
    .wdata (rx_tbl_wdata),
    .rdata (table_rdata)
  );

  // R1 and R2 data
  always_ff @(posedge core_clk) begin
    word_r1 <= dsk_data;
    slot_r1 <= slot_count;
    rx_word <= word_r1;
    rx_slot_num <= slot_r1;
    rx_entry <= table_rdata;
  end

  // R1 and R2 control
  // We drop a word that is still in R0 after receive is disabled, since its entry is not read.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_r1 <= 1'b0;
      align_r1 <= 1'b0;
      rx_valid <= 1'b0;
      rx_align <= 1'b0;
      access_sent <= 1'b0;
      rx_tbl_ack <= 1'b0;
    end else begin
      valid_r1 <= dsk_valid & rx_enable;
      align_r1 <= dsk_align & rx_enable;
      rx_valid <= valid_r1;
      rx_align <= align_r1;
      access_sent <= rx_tbl_req;
      rx_tbl_ack <= access_sent;
    end
  end

  // Free bytes for rx_trace
  for (genvar i = 0; i < 16; i++) begin : g_free
    assign rx_free[i] = rx_valid & ~rx_entry[8*i+7];
  end

  assign rx_tbl_rdata = rx_entry;

endmodule
