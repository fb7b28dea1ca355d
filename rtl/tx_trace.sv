// Transmit trace fill. The free bytes of each slot word carry the byte stream of
// 16-byte trace words in ascending order: the word in progress, then the egress
// head (or an idle word) when the word in progress ends inside the slot word.
// The position of each free byte in that stream is worked out from the T1
// registers a cycle early, so the T2 to T3 stage only picks each byte out of the
// two words. ALIGN restarts the framing, and a word it cuts is sent again.
module tx_trace (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [15:0]  t1_free,
  input  logic [1:0]   t1_kind,
  input  logic [127:0] gather_data,
  input  logic [15:0]  gather_free,
  input  logic [1:0]   gather_kind,
  input  logic [127:0] egress_data,
  input  logic         egress_valid,
  output logic         egress_pop,
  output logic [127:0] link_data,
  output logic [1:0]   link_kind
);

  localparam logic [1:0] KindSlot = 2'd1;
  localparam logic [1:0] KindAlign = 2'd3;

  // Byte ranks, T1 to T2
  logic [15:0] free_t1;
  logic [1:0]  pair [8];
  logic [2:0]  quad [4];
  logic [3:0]  octet [2];
  logic [3:0]  rank_t1 [16];
  logic [4:0]  free_count;

  assign free_t1 = t1_kind == KindSlot ? t1_free : 16'd0;

  always_comb begin
    for (int g = 0; g < 8; g++)
      pair[g] = 2'(free_t1[2*g]) + 2'(free_t1[2*g+1]);
    for (int g = 0; g < 4; g++)
      quad[g] = 3'(pair[2*g]) + 3'(pair[2*g+1]);
    for (int g = 0; g < 2; g++)
      octet[g] = 4'(quad[2*g]) + 4'(quad[2*g+1]);
    for (int i = 0; i < 16; i++) begin
      rank_t1[i] = 4'd0;
      if ((i & 8) != 0)
        rank_t1[i] = rank_t1[i] + octet[0];
      if ((i & 4) != 0)
        rank_t1[i] = rank_t1[i] + 4'(quad[2*(i>>3)]);
      if ((i & 2) != 0)
        rank_t1[i] = rank_t1[i] + 4'(pair[2*(i>>2)]);
      if ((i & 1) != 0)
        rank_t1[i] = rank_t1[i] + 4'(free_t1[2*(i>>1)]);
    end
  end

  // Framing state
  logic [127:0] current;
  logic         in_progress;
  logic [3:0]   offset;
  logic [3:0]   total;
  logic         slot;
  logic         starts;
  logic [4:0]   free_count_t1;
  logic [3:0]   offset_next;
  logic         progress_next;

  assign slot = gather_kind == KindSlot;
  assign total = offset + free_count[3:0];
  assign free_count_t1 = 5'(octet[0]) + 5'(octet[1]);
  assign egress_pop = starts & egress_valid;

  always_comb begin
    offset_next = offset;
    progress_next = in_progress;
    if (gather_kind == KindAlign) begin
      offset_next = 4'd0;
    end else if (slot && free_count != 5'd0) begin
      offset_next = total;
      progress_next = total != 4'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (starts)
      current <= egress_valid ? egress_data : '0;
  end

  // Byte index and word start, T1 to T2
  // Index 0 to 15 is a byte of the word in progress and 16 to 31 a byte of the
  // word that starts next. With no word in progress the first free byte takes
  // index 16.
  logic [4:0] index [16];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_progress <= 1'b0;
      offset <= '0;
      free_count <= '0;
      starts <= 1'b0;
      for (int i = 0; i < 16; i++)
        index[i] <= 5'd16;
    end else begin
      in_progress <= progress_next;
      offset <= offset_next;
      free_count <= free_count_t1;
      starts <= free_count_t1 != 5'd0
                && (!progress_next || 5'(offset_next) + free_count_t1 > 5'd16);
      for (int i = 0; i < 16; i++)
        index[i] <= progress_next ? 5'(offset_next) + 5'(rank_t1[i]) : 5'd16 + 5'(rank_t1[i]);
    end
  end

  // Byte fill, T2 to T3
  // An index of 16 or more with the egress empty sends a byte of an idle word.
  logic [255:0] window;
  logic [7:0]   trace_byte [16];

  assign window = {egress_data, current};

  // Each byte is an AND-OR over the 32 window bytes with a decoded index,
  // which is smaller and shallower than a tree of 2-to-1 multiplexers.
  for (genvar i = 0; i < 16; i++) begin : g_byte
    logic [4:0] byte_index;

    assign byte_index = index[i];

    always_comb begin
      trace_byte[i] = '0;
      for (int j = 0; j < 32; j++)
        if (byte_index == 5'(j) && (j < 16 || egress_valid))
          trace_byte[i] = trace_byte[i] | window[8*j+:8];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_data <= '0;
      link_kind <= '0;
    end else begin
      link_kind <= gather_kind;
      for (int i = 0; i < 16; i++)
        link_data[8*i+:8] <= gather_free[i] && slot ? trace_byte[i] : gather_data[8*i+:8];
    end
  end

endmodule
