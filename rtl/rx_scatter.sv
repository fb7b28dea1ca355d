// Receive byte crossbar. The sixteen descriptors are decoded into one line per fabric byte,
// and each fabric byte slice registers in R3 the number of the highest link byte that names it.
// After R3 the slice only selects that byte from the registered word into its output register
// (R4), which stays zero when no link byte names the fabric byte.
module rx_scatter (
  input  logic         core_clk,
  input  logic         core_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] rx_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] rx_word,
  input  logic         rx_valid,
  input  logic [7:0]   rx_slot_num,
  output logic [511:0] fab_rx_data,
  output logic [63:0]  fab_rx_valid,
  output logic [7:0]   fab_rx_slot
);

  logic [63:0]  target [16];
  logic [7:0]   word_r3 [16];
  logic [7:0]   slot_r3;

  // Descriptor decode
  // Bit 6 of every descriptor has no function and is left unused.
  for (genvar i = 0; i < 16; i++) begin : g_decode
    logic       named;
    logic [2:0] segment;
    logic [2:0] offset;
    logic [7:0] segment_hit;
    logic [7:0] offset_hit;

    assign named = rx_entry[8*i+7];
    assign segment = rx_entry[8*i+5:8*i+3];
    assign offset = rx_entry[8*i+2:8*i];

    for (genvar k = 0; k < 8; k++) begin : g_predecode
      assign segment_hit[k] = named & (segment == 3'(k));
      assign offset_hit[k] = offset == 3'(k);
    end

    for (genvar b = 0; b < 64; b++) begin : g_line
      assign target[i][b] = segment_hit[b/8] & offset_hit[b%8];
    end
  end

  // R3 word and slot
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 16; i++)
      word_r3[i] <= rx_word[8*i+:8];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      slot_r3 <= '0;
    else
      slot_r3 <= rx_valid ? rx_slot_num : '0;
  end

  // Fabric byte slices
  for (genvar b = 0; b < 64; b++) begin : g_slice
    logic [15:0] hit;
    logic [7:0]  pair_hit;
    logic [3:0]  quad_hit;
    logic        upper_half;
    logic [1:0]  quad;
    logic [2:0]  pair;
    logic [3:0]  select;
    logic [3:0]  select_r3;
    logic        named_r3;
    logic [7:0]  data_r4;
    logic        valid_r4;

    for (genvar i = 0; i < 16; i++) begin : g_hit
      assign hit[i] = target[i][b];
    end

    // Highest link byte wins
    for (genvar j = 0; j < 8; j++) begin : g_pair
      assign pair_hit[j] = hit[2*j+1] | hit[2*j];
    end

    for (genvar j = 0; j < 4; j++) begin : g_quad
      assign quad_hit[j] = pair_hit[2*j+1] | pair_hit[2*j];
    end

    assign upper_half = quad_hit[3] | quad_hit[2];
    assign quad = {upper_half, upper_half ? quad_hit[3] : quad_hit[1]};
    assign pair = {quad, pair_hit[{quad, 1'b1}]};
    assign select = {pair, hit[{pair, 1'b1}]};

    always_ff @(posedge core_clk) begin
      select_r3 <= select;
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n)
        named_r3 <= 1'b0;
      else
        named_r3 <= rx_valid & (upper_half | quad_hit[1] | quad_hit[0]);
    end

    // Byte select and output register
    always_ff @(posedge core_clk) begin
      if (!core_rst_n)
        data_r4 <= '0;
      else
        data_r4 <= named_r3 ? word_r3[select_r3] : 8'h00;
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n)
        valid_r4 <= 1'b0;
      else
        valid_r4 <= named_r3;
    end

    assign fab_rx_data[8*b+:8] = data_r4;
    assign fab_rx_valid[b] = valid_r4;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      fab_rx_slot <= '0;
    else
      fab_rx_slot <= slot_r3;
  end

endmodule
