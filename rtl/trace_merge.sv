// Trace merge. Local records arrive up to four words per cycle and downstream
// words, with any drop record ahead of them, up to two per cycle, each into its
// own FIFO. Each cycle one word is taken into the ring write register,
// alternating between the FIFOs when both hold words. While forwarding, the
// local words in that register are also offered to the egress FIFO, which after
// a skip takes nothing until the next key record.
module trace_merge (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         forward,
  input  logic         capture_start,
  input  logic         rec_trig,
  input  logic         rec_ovf,
  input  logic         rec_first,
  input  logic         rec_cont,
  input  logic         rec_key,
  input  logic [2:0]   rec_count,
  input  logic [127:0] rec_trig_word,
  input  logic [127:0] rec_ovf_word,
  input  logic [127:0] rec_first_word,
  input  logic [127:0] rec_cont_word,
  output logic         local_pop,
  input  logic [127:0] down_data,
  input  logic         down_valid,
  output logic         ring_word_valid,
  output logic [127:0] ring_word,
  output logic [127:0] egress_data,
  output logic         egress_valid,
  input  logic         egress_pop,
  output logic [15:0]  down_drops,
  output logic [15:0]  egress_skips
);

  localparam logic [5:0] DropHeader = 6'b01_1_011;

  // Every FIFO word has its own clock gate. When words arrive, the local and
  // downstream FIFOs write every free word that one of them could take, from
  // enables registered a cycle ahead, and only the pointer step depends on how
  // many words actually arrive. Reads use one-hot selects, also registered a
  // cycle ahead.

  logic         local_ready;
  logic         down_ready;
  logic         down_pop;
  logic         last_down;

  assign local_pop = local_ready & (~down_ready | last_down);
  assign down_pop = down_ready & (~local_ready | ~last_down);

  // Local FIFO
  logic [127:0] local_mem [16];
  logic         local_key [16];
  logic [15:0]  local_write;
  logic [15:0]  local_select;
  logic [3:0]   local_wptr;
  logic [3:0]   local_rptr;
  logic [4:0]   local_held;
  logic [3:0]   source_valid;
  logic [127:0] source_word [4];
  logic [1:0]   source_index [4];
  logic [127:0] bank_data [4];
  logic         bank_key [4];
  logic         local_arrive;

  assign source_valid = {rec_cont, rec_first, rec_ovf, rec_trig};
  assign source_word[0] = rec_trig_word;
  assign source_word[1] = rec_ovf_word;
  assign source_word[2] = rec_first_word;
  assign source_word[3] = rec_cont_word;

  always_comb begin
    source_index[0] = 2'd0;
    for (int s = 1; s < 4; s++)
      source_index[s] = source_index[s-1] + 2'(source_valid[s-1]);
  end

  // Word n of the FIFO takes the data of bank n[1:0], so the up to four words
  // of one cycle always come from different banks.
  for (genvar b = 0; b < 4; b++) begin : g_local_bank
    logic [1:0] index;

    assign index = 2'(b) - local_wptr[1:0];

    always_comb begin
      bank_data[b] = '0;
      for (int s = 0; s < 4; s++)
        if (source_valid[s] && source_index[s] == index)
          bank_data[b] = bank_data[b] | source_word[s];
    end

    assign bank_key[b] = rec_key & source_index[2] == index;
  end

  assign local_arrive = rec_count != 3'd0;

  for (genvar n = 0; n < 16; n++) begin : g_local_word
    logic         word_clk;
    logic [127:0] data;
    logic         key;

    clock_gate u_gate (
      .clk     (core_clk),
      .enable  (local_write[n] & local_arrive),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data <= bank_data[n%4];
      key <= bank_key[n%4];
    end

    assign local_mem[n] = data;
    assign local_key[n] = key;
  end

  logic [3:0] local_wptr_next;
  logic [3:0] local_rptr_next;
  logic [4:0] local_held_next;
  logic [3:0] local_ahead [16];

  assign local_wptr_next = local_wptr + 4'(rec_count);
  assign local_rptr_next = local_rptr + 4'(local_pop);
  assign local_held_next = local_held + 5'(rec_count) - 5'(local_pop);

  always_comb begin
    for (int n = 0; n < 16; n++)
      local_ahead[n] = 4'(n) - local_wptr_next;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      local_wptr <= '0;
      local_rptr <= '0;
      local_held <= '0;
      local_ready <= 1'b0;
      local_write <= 16'h000F;
      local_select <= 16'h0001;
    end else begin
      local_wptr <= local_wptr_next;
      local_rptr <= local_rptr_next;
      local_held <= local_held_next;
      local_ready <= local_held_next != 5'd0;
      for (int n = 0; n < 16; n++) begin
        local_write[n] <= local_ahead[n] < 4'd4 && local_held_next + {1'b0, local_ahead[n]} < 5'd16;
        local_select[n] <= 4'(n) == local_rptr_next;
      end
    end
  end

  // Downstream FIFO
  // A word fits when the FIFO as it stands at the start of the cycle has room
  // for the word and any drop record ahead of it.
  logic [127:0] down_mem [16];
  logic [15:0]  down_write;
  logic [15:0]  down_select;
  logic [3:0]   down_wptr;
  logic [3:0]   down_rptr;
  logic [4:0]   down_held;
  logic [15:0]  drop_run;
  logic         drop_pending;
  logic         down_fits;
  logic         down_take;
  logic [1:0]   down_count;
  logic [127:0] drop_word;
  logic [127:0] down_bank_data [2];

  assign drop_pending = |drop_run;
  assign down_fits = down_held + 5'(drop_pending) < 5'd16;
  assign down_take = down_valid & down_fits;
  assign down_count = down_take ? 2'd1 + 2'(drop_pending) : 2'd0;
  assign drop_word = {DropHeader, drop_run, 106'd0};

  // The word at the write pointer is the drop record when one is pending.
  assign down_bank_data[0] = !down_wptr[0] && drop_pending ? drop_word : down_data;
  assign down_bank_data[1] = down_wptr[0] && drop_pending ? drop_word : down_data;

  for (genvar n = 0; n < 16; n++) begin : g_down_word
    logic         word_clk;
    logic [127:0] data;

    clock_gate u_gate (
      .clk     (core_clk),
      .enable  (down_write[n] & down_valid),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data <= down_bank_data[n%2];
    end

    assign down_mem[n] = data;
  end

  logic [3:0] down_wptr_next;
  logic [3:0] down_rptr_next;
  logic [4:0] down_held_next;
  logic [3:0] down_ahead [16];

  assign down_wptr_next = down_wptr + 4'(down_count);
  assign down_rptr_next = down_rptr + 4'(down_pop);
  assign down_held_next = down_held + 5'(down_count) - 5'(down_pop);

  always_comb begin
    for (int n = 0; n < 16; n++)
      down_ahead[n] = 4'(n) - down_wptr_next;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      down_wptr <= '0;
      down_rptr <= '0;
      down_held <= '0;
      down_ready <= 1'b0;
      down_write <= 16'h0003;
      down_select <= 16'h0001;
      drop_run <= '0;
      down_drops <= '0;
    end else begin
      down_wptr <= down_wptr_next;
      down_rptr <= down_rptr_next;
      down_held <= down_held_next;
      down_ready <= down_held_next != 5'd0;
      for (int n = 0; n < 16; n++) begin
        down_write[n] <= down_ahead[n] < 4'd2 && down_held_next + {1'b0, down_ahead[n]} < 5'd16;
        down_select[n] <= 4'(n) == down_rptr_next;
      end

      if (down_take)
        drop_run <= '0;
      else if (down_valid && !(&drop_run))
        drop_run <= drop_run + 16'd1;

      if (capture_start)
        down_drops <= '0;
      else if (down_valid && !down_fits && !(&down_drops))
        down_drops <= down_drops + 16'd1;
    end
  end

  // Take and alternate
  // The clock gate model latches its enable, which lint reports as an
  // asynchronous use of a flopped signal.
  /* verilator lint_off SYNCASYNCNET */
  logic         take;
  /* verilator lint_on SYNCASYNCNET */
  logic [127:0] local_head;
  logic [127:0] down_head;
  logic         head_key;
  logic         word_local;
  logic         word_key;
  logic         ring_clk;

  assign take = local_ready | down_ready;

  always_comb begin
    local_head = '0;
    down_head = '0;
    head_key = 1'b0;
    for (int n = 0; n < 16; n++) begin
      if (local_select[n]) begin
        local_head = local_head | local_mem[n];
        head_key = head_key | local_key[n];
      end
      if (down_select[n])
        down_head = down_head | down_mem[n];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_down <= 1'b0;
      ring_word_valid <= 1'b0;
      word_local <= 1'b0;
      word_key <= 1'b0;
    end else begin
      if (take)
        last_down <= down_pop;
      ring_word_valid <= take;
      word_local <= local_pop;
      word_key <= local_pop & head_key;
    end
  end

  // Ring write register
  clock_gate u_ring_gate (
    .clk     (core_clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring_word <= local_pop ? local_head : down_head;
  end

  // Egress admission
  // After forwarding is switched on the egress waits for a key record without
  // counting, and after a skip it waits for one and counts every word missed.
  logic offer;
  logic egress_full;
  logic admit;
  logic egress_write;
  logic missed;
  logic wait_start;
  logic wait_skip;

  assign offer = forward & ring_word_valid & word_local;
  assign admit = word_key | ~(wait_start | wait_skip);
  assign egress_write = offer & admit & ~egress_full;
  assign missed = offer & ~egress_write & (word_key | ~wait_start);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wait_start <= 1'b1;
      wait_skip <= 1'b0;
      egress_skips <= '0;
    end else begin
      if (!forward) begin
        wait_start <= 1'b1;
        wait_skip <= 1'b0;
      end else if (egress_write) begin
        wait_start <= 1'b0;
        wait_skip <= 1'b0;
      end else if (missed) begin
        wait_start <= 1'b0;
        wait_skip <= 1'b1;
      end

      if (capture_start)
        egress_skips <= '0;
      else if (missed && !(&egress_skips))
        egress_skips <= egress_skips + 16'd1;
    end
  end

  // Egress FIFO, head register and fifteen buffered words
  // The egress counts as full when it holds 16 words at the start of the
  // cycle. The free word at the buffer write pointer and an empty head are
  // loaded every cycle, and only pointers and valid flags follow admission.
  logic [127:0] egress_mem [15];
  logic [14:0]  egress_write_slot;
  logic [14:0]  egress_read_slot;
  logic [3:0]   egress_buffered;
  logic         buffer_empty;
  logic         to_head;
  logic         to_buffer;
  logic         refill;
  logic [127:0] buffer_head;

  assign buffer_empty = egress_buffered == 4'd0;
  assign egress_full = egress_buffered == 4'd15;
  assign to_head = egress_write & (~egress_valid | (egress_pop & buffer_empty));
  assign to_buffer = egress_write & ~to_head;
  assign refill = egress_pop & ~buffer_empty;

  for (genvar n = 0; n < 15; n++) begin : g_egress_word
    logic         word_clk;
    logic [127:0] data;

    clock_gate u_gate (
      .clk     (core_clk),
      .enable  (egress_write_slot[n] & ~egress_full & offer),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data <= ring_word;
    end

    assign egress_mem[n] = data;
  end

  always_comb begin
    buffer_head = '0;
    for (int n = 0; n < 15; n++)
      if (egress_read_slot[n])
        buffer_head = buffer_head | egress_mem[n];
  end

  always_ff @(posedge core_clk) begin
    if (refill)
      egress_data <= buffer_head;
    else if (!egress_valid || egress_pop)
      egress_data <= ring_word;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      egress_valid <= 1'b0;
      egress_write_slot <= 15'd1;
      egress_read_slot <= 15'd1;
      egress_buffered <= '0;
    end else begin
      egress_valid <= refill | to_head | (egress_valid & ~egress_pop);
      if (to_buffer)
        egress_write_slot <= {egress_write_slot[13:0], egress_write_slot[14]};
      if (refill)
        egress_read_slot <= {egress_read_slot[13:0], egress_read_slot[14]};
      egress_buffered <= egress_buffered + 4'(to_buffer) - 4'(refill);
    end
  end

endmodule
