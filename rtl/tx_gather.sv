// Transmit byte gather. The fabric bus is registered at the east edge (T0), and every link byte
// slice then takes one byte from each of the eight 8-byte fabric segments by descriptor bits
// 2:0 (T1) and one of those eight by bits 5:3 (T2). A byte whose descriptor has bit 7 clear is
// free, and it leaves as zero with its gather_free bit set. Words other than slot words carry
// no data and no free bytes.
module tx_gather (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [511:0] fab_tx_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] tx_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   tx_kind,
  output logic [15:0]  t1_free,
  output logic [1:0]   t1_kind,
  output logic [127:0] gather_data,
  output logic [15:0]  gather_free,
  output logic [1:0]   gather_kind
);

  localparam logic [1:0] KindSlot = 2'd1;

  logic [7:0] fabric_t0 [64];
  logic       slot_t0;
  logic       slot_t1;

  // T0 fabric register
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 64; b++)
      fabric_t0[b] <= fab_tx_data[8*b+:8];
  end

  assign slot_t0 = tx_kind == KindSlot;
  assign slot_t1 = t1_kind == KindSlot;

  // Link byte slices
  // Bit 6 of every descriptor has no function and is left unused.
  for (genvar i = 0; i < 16; i++) begin : g_slice
    logic [2:0] offset;
    logic [7:0] segment_t1 [8];
    logic [2:0] segment_select_t1;
    logic       free_t1;
    logic       take_t1;
    logic [7:0] data_t2;
    logic       free_t2;

    assign offset = tx_entry[8*i+2:8*i];

    // T1 selection within segments
    for (genvar g = 0; g < 8; g++) begin : g_segment
      always_ff @(posedge core_clk) begin
        segment_t1[g] <= fabric_t0[{3'(g), offset}];
      end
    end

    always_ff @(posedge core_clk) begin
      segment_select_t1 <= tx_entry[8*i+5:8*i+3];
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n)
        free_t1 <= 1'b0;
      else
        free_t1 <= slot_t0 & ~tx_entry[8*i+7];
    end

    // T2 selection across segments
    assign take_t1 = slot_t1 & ~free_t1;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n)
        data_t2 <= '0;
      else
        data_t2 <= take_t1 ? segment_t1[segment_select_t1] : 8'h00;
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n)
        free_t2 <= 1'b0;
      else
        free_t2 <= free_t1;
    end

    assign t1_free[i] = free_t1;
    assign gather_data[8*i+:8] = data_t2;
    assign gather_free[i] = free_t2;
  end

  // Kind pipeline
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      t1_kind <= '0;
      gather_kind <= '0;
    end else begin
      t1_kind <= tx_kind;
      gather_kind <= t1_kind;
    end
  end

endmodule
