// Receive trace unpacking. The free bytes of each received data word are ranked,
// packed to the bottom of a 16-byte group and rotated to the current framing
// offset, then merged with the bytes already held. Every completed 16-byte word
// leaves with its source bit set unless it is idle. A popped ALIGN discards a
// part-received word and restarts the framing at byte 0.
module rx_trace (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [127:0] rx_word,
  input  logic [15:0]  rx_free,
  input  logic         rx_valid,
  input  logic         rx_align,
  output logic [127:0] down_data,
  output logic         down_valid
);

  // Input registers
  logic [127:0] word_r3;
  logic [15:0]  free_r3;
  logic         align_r3;

  always_ff @(posedge core_clk) begin
    word_r3 <= rx_word;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_r3 <= '0;
      align_r3 <= 1'b0;
    end else begin
      free_r3 <= rx_valid ? rx_free : 16'd0;
      align_r3 <= rx_align;
    end
  end

  // Byte ranks
  logic [1:0]   pair [8];
  logic [2:0]   quad [4];
  logic [3:0]   octet [2];
  logic [3:0]   rank_r3 [16];
  logic [127:0] word_r4;
  logic [15:0]  free_r4;
  logic [3:0]   rank_r4 [16];
  logic [4:0]   count_r4;
  logic         align_r4;

  always_comb begin
    for (int g = 0; g < 8; g++)
      pair[g] = 2'(free_r3[2*g]) + 2'(free_r3[2*g+1]);
    for (int g = 0; g < 4; g++)
      quad[g] = 3'(pair[2*g]) + 3'(pair[2*g+1]);
    for (int g = 0; g < 2; g++)
      octet[g] = 4'(quad[2*g]) + 4'(quad[2*g+1]);
    for (int i = 0; i < 16; i++) begin
      rank_r3[i] = 4'd0;
      if ((i & 8) != 0)
        rank_r3[i] = rank_r3[i] + octet[0];
      if ((i & 4) != 0)
        rank_r3[i] = rank_r3[i] + 4'(quad[2*(i>>3)]);
      if ((i & 2) != 0)
        rank_r3[i] = rank_r3[i] + 4'(pair[2*(i>>2)]);
      if ((i & 1) != 0)
        rank_r3[i] = rank_r3[i] + 4'(free_r3[2*(i>>1)]);
    end
  end

  always_ff @(posedge core_clk) begin
    word_r4 <= word_r3;
    for (int i = 0; i < 16; i++)
      rank_r4[i] <= rank_r3[i];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_r4 <= '0;
      count_r4 <= '0;
      align_r4 <= 1'b0;
    end else begin
      free_r4 <= free_r3;
      count_r4 <= 5'(octet[0]) + 5'(octet[1]);
      align_r4 <= align_r3;
    end
  end

  // Packing
  logic [7:0] packed_r4 [16];
  logic [7:0] packed_r5 [16];
  logic [4:0] count_r5;
  logic       align_r5;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      packed_r4[r] = '0;
      for (int i = 0; i < 16; i++)
        if (i >= r && free_r4[i] && rank_r4[i] == 4'(r))
          packed_r4[r] = packed_r4[r] | word_r4[8*i+:8];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int r = 0; r < 16; r++)
      packed_r5[r] <= packed_r4[r];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_r5 <= '0;
      align_r5 <= 1'b0;
    end else begin
      count_r5 <= count_r4;
      align_r5 <= align_r4;
    end
  end

  // Rotation to the framing offset
  logic [3:0]  fill;
  logic [4:0]  total;
  logic [7:0]  rotate_step [5][16];
  logic [7:0]  rotated_r6 [16];
  logic [15:0] keep_r6;
  logic        complete_r6;

  assign total = 5'(fill) + count_r5;

  always_comb begin
    for (int p = 0; p < 16; p++)
      rotate_step[0][p] = packed_r5[p];
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < 16; p++)
        rotate_step[k+1][p] = fill[k] ? rotate_step[k][(p + 16 - (1 << k)) % 16] : rotate_step[k][p];
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 16; p++)
      rotated_r6[p] <= rotate_step[4][p];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill <= '0;
      keep_r6 <= '0;
      complete_r6 <= 1'b0;
    end else begin
      fill <= align_r5 ? 4'd0 : total[3:0];
      for (int p = 0; p < 16; p++)
        keep_r6[p] <= 4'(p) < fill;
      complete_r6 <= total[4];
    end
  end

  // Accumulator
  logic [7:0]   held [16];
  logic [127:0] word_out;

  always_comb begin
    for (int p = 0; p < 16; p++)
      word_out[8*p+:8] = keep_r6[p] ? held[p] : rotated_r6[p];
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 16; p++)
      if (!keep_r6[p] || complete_r6)
        held[p] <= rotated_r6[p];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      down_valid <= 1'b0;
    else
      down_valid <= complete_r6 & (word_out[127] ^ word_out[126]);
  end

  always_ff @(posedge core_clk) begin
    down_data <= word_out | (128'd1 << 125);
  end

endmodule
