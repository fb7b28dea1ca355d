// Probe compressor. Each sample is compared with the last sample written and
// becomes a sample, key or overflow-and-key record, and an accepted trigger's
// record is placed ahead of the sample of its cycle. The decision stage keeps
// its own count of local FIFO entries in use, written or still on their way, so
// the fit check, the grant and the count update close in one cycle. Record
// words are formed in the next cycle and written into the local FIFO at its end.
module probe_compress (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [127:0] probe_data,
  input  logic         probe_valid,
  input  logic         trig_in,
  input  logic         soft_trigger,
  input  logic         probe_enable,
  input  logic         trig_allow,
  input  logic         capture_start,
  output logic         trig_accept,
  input  logic         local_pop,
  output logic         rec_trig,
  output logic         rec_ovf,
  output logic         rec_first,
  output logic         rec_cont,
  output logic         rec_key,
  output logic [2:0]   rec_count,
  output logic [127:0] rec_trig_word,
  output logic [127:0] rec_ovf_word,
  output logic [127:0] rec_first_word,
  output logic [127:0] rec_cont_word,
  output logic [15:0]  sample_drops
);

  // Samples may fill 15 entries, and the 16th is kept for the trigger record.
  localparam int SampleEntries = 15;

  // Time counter
  // The upper half steps one cycle after the lower half wraps, so the upper
  // value is taken from a precomputed increment while the wrap is pending.
  logic [15:0] time_low;
  logic [15:0] time_high;
  logic [15:0] time_high_next;
  logic        time_wrapped;
  logic [31:0] time_now;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      time_low <= '0;
      time_high <= '0;
      time_high_next <= '0;
      time_wrapped <= 1'b0;
    end else begin
      time_low <= time_low + 16'd1;
      time_wrapped <= &time_low;
      time_high_next <= time_high + 16'd1;
      if (time_wrapped)
        time_high <= time_high_next;
    end
  end

  assign time_now = {time_wrapped ? time_high_next : time_high, time_low};

  // Input registers
  logic [127:0] probe_a;
  logic         valid_a;
  logic         enable_a;
  logic         trig_a;
  logic [31:0]  time_a;

  always_ff @(posedge core_clk) begin
    probe_a <= probe_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_a <= 1'b0;
      enable_a <= 1'b0;
      trig_a <= 1'b0;
      time_a <= '0;
    end else begin
      valid_a <= probe_valid;
      enable_a <= probe_enable;
      trig_a <= trig_in | soft_trigger;
      time_a <= time_now;
    end
  end

  assign trig_accept = trig_a & trig_allow;

  // Compare stage
  // The sample ahead is still being decided when this sample is compared, so
  // both the last written sample and the sample ahead are compared, and the
  // decision picks one.
  logic [127:0] sample_b;
  logic         valid_b;
  logic         enable_b;
  logic         trig_b;
  logic [31:0]  time_b;
  logic         ahead_b;
  logic [7:0]   changed_ref_b;
  logic [7:0]   changed_ahead_b;
  logic         any_ref_b;
  logic         any_ahead_b;
  logic         many_ref_b;
  logic         many_ahead_b;
  logic [127:0] last_sample;
  logic [7:0]   changed_ref_a;
  logic [7:0]   changed_ahead_a;

  for (genvar w = 0; w < 8; w++) begin : g_compare
    assign changed_ref_a[w] = probe_a[16*w+:16] != last_sample[16*w+:16];
    assign changed_ahead_a[w] = probe_a[16*w+:16] != sample_b[16*w+:16];
  end

  // At least seven of eight words changed
  function automatic logic seven_or_more(input logic [7:0] changed);
    logic result;
    result = &changed;
    for (int w = 0; w < 8; w++)
      result = result | (&(changed | (8'd1 << w)));
    return result;
  endfunction

  always_ff @(posedge core_clk) begin
    sample_b <= probe_a;
    changed_ref_b <= changed_ref_a;
    changed_ahead_b <= changed_ahead_a;
    any_ref_b <= |changed_ref_a;
    any_ahead_b <= |changed_ahead_a;
    many_ref_b <= seven_or_more(changed_ref_a);
    many_ahead_b <= seven_or_more(changed_ahead_a);
    time_b <= time_a;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_b <= 1'b0;
      enable_b <= 1'b0;
      trig_b <= 1'b0;
      ahead_b <= 1'b0;
    end else begin
      valid_b <= valid_a & enable_a;
      enable_b <= enable_a;
      trig_b <= trig_accept;
      ahead_b <= valid_b;
    end
  end

  // Decision stage
  logic        wrote;
  logic        force_key;
  logic        overflow_pending;
  logic [7:0]  sample_count;
  logic        key_due;
  logic [15:0] since_last;
  logic        delta_big;
  logic [15:0] drop_run;
  logic [4:0]  used;
  logic        use_ahead;
  logic [7:0]  changed;
  logic        any_change;
  logic        many;
  logic        make_key;
  logic        make_sample;
  logic [1:0]  need;
  logic [3:0]  fits_by_need;
  logic        grant;
  logic        drop;
  logic [4:0]  used_after [4];
  logic [1:0]  taken;
  logic [1:0]  changed_pair [4];
  logic [2:0]  changed_quad;
  logic [2:0]  position [8];

  assign use_ahead = ahead_b & wrote;
  assign changed = use_ahead ? changed_ahead_b : changed_ref_b;
  assign any_change = use_ahead ? any_ahead_b : any_ref_b;
  assign many = use_ahead ? many_ahead_b : many_ref_b;

  assign make_key = valid_b & (force_key | (any_change & (key_due | delta_big)));
  assign make_sample = valid_b & ~force_key & any_change & ~key_due & ~delta_big;

  always_comb begin
    need = 2'd0;
    if (make_key)
      need = overflow_pending ? 2'd3 : 2'd2;
    else if (make_sample)
      need = many ? 2'd2 : 2'd1;
  end

  // Fit check and entry count
  // Both are worked out for every word count in parallel, and the record
  // outcome only selects among them. A trigger record of the same cycle goes
  // into the reserved entry, so the fit check leaves it out while the entry
  // count keeps it.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      fits_by_need[n] = 6'(used) + 6'(n) <= 6'(SampleEntries) + 6'(local_pop);
      used_after[n] = used + 5'(trig_b) + 5'(n) - 5'(local_pop);
    end
  end

  assign grant = (make_key | make_sample) & fits_by_need[need];
  assign drop = (make_key | make_sample) & ~fits_by_need[need];
  assign taken = grant ? need : 2'd0;

  // Slot of each changed word in the sample record
  always_comb begin
    for (int g = 0; g < 4; g++)
      changed_pair[g] = 2'(changed[2*g]) + 2'(changed[2*g+1]);
    changed_quad = 3'(changed_pair[0]) + 3'(changed_pair[1]);
    for (int w = 0; w < 8; w++) begin
      position[w] = 3'd0;
      if ((w & 4) != 0)
        position[w] = position[w] + changed_quad;
      if ((w & 2) != 0)
        position[w] = position[w] + 3'(changed_pair[2*(w>>2)]);
      if ((w & 1) != 0)
        position[w] = position[w] + 3'(changed[2*(w>>1)]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wrote <= 1'b0;
      force_key <= 1'b1;
      overflow_pending <= 1'b0;
      sample_count <= '0;
      key_due <= 1'b0;
      since_last <= '0;
      delta_big <= 1'b0;
      drop_run <= '0;
      used <= '0;
      sample_drops <= '0;
    end else begin
      wrote <= grant;
      used <= used_after[taken];

      // A new capture starts its record stream afresh with a key, and drops
      // from before it are not reported into it.
      if (!enable_b || drop || capture_start)
        force_key <= 1'b1;
      else if (grant && make_key)
        force_key <= 1'b0;

      if (drop)
        overflow_pending <= 1'b1;
      else if (capture_start || (grant && make_key))
        overflow_pending <= 1'b0;

      if (capture_start)
        drop_run <= 16'(drop);
      else if (drop && !(&drop_run))
        drop_run <= drop_run + 16'd1;
      else if (grant && make_key)
        drop_run <= '0;

      if (grant && make_key) begin
        sample_count <= '0;
        key_due <= 1'b0;
      end else if (grant) begin
        sample_count <= sample_count + 8'd1;
        key_due <= sample_count == 8'd254;
      end

      if (grant) begin
        since_last <= 16'd1;
        delta_big <= 1'b0;
      end else if (!delta_big) begin
        {delta_big, since_last} <= {1'b0, since_last} + 17'd1;
      end

      if (capture_start)
        sample_drops <= 16'(drop);
      else if (drop && !(&sample_drops))
        sample_drops <= sample_drops + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (grant)
      last_sample <= sample_b;
  end

  // Record registers
  logic         word_key;
  logic         word_sample;
  logic         word_many;
  logic [31:0]  word_time;
  logic [15:0]  word_delta;
  logic [15:0]  word_drops;
  logic [127:0] word_data;
  logic [7:0]   word_changed;
  logic [2:0]   word_position [8];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rec_trig <= 1'b0;
      rec_ovf <= 1'b0;
      rec_count <= '0;
      word_key <= 1'b0;
      word_sample <= 1'b0;
      word_many <= 1'b0;
    end else begin
      rec_trig <= trig_b;
      rec_ovf <= grant & make_key & overflow_pending;
      rec_count <= 3'(trig_b) + 3'(taken);
      word_key <= grant & make_key;
      word_sample <= grant & make_sample;
      word_many <= many;
    end
  end

  always_ff @(posedge core_clk) begin
    word_time <= time_b;
    word_delta <= since_last;
    word_drops <= drop_run;
    word_data <= sample_b;
    word_changed <= changed;
    for (int w = 0; w < 8; w++)
      word_position[w] <= position[w];
  end

  assign rec_first = word_key | word_sample;
  assign rec_cont = word_key | (word_sample & word_many);
  assign rec_key = word_key;

  // Record words
  logic [15:0]  slot [8];
  logic [127:0] key_first_word;
  logic [127:0] key_cont_word;
  logic [127:0] sample_first_word;
  logic [127:0] sample_cont_word;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      slot[p] = '0;
      for (int w = 0; w < 8; w++)
        if (w >= p && word_changed[w] && word_position[w] == 3'(p))
          slot[p] = slot[p] | word_data[16*w+:16];
    end
  end

  assign rec_trig_word = {2'b01, 1'b0, 3'd4, word_time, 90'd0};
  assign rec_ovf_word = {2'b01, 1'b0, 3'd2, word_drops, 106'd0};

  assign key_first_word = {2'b01, 1'b0, 3'd1, word_time, word_data[15:0], word_data[31:16],
                           word_data[47:32], word_data[63:48], word_data[79:64], 10'd0};
  assign key_cont_word = {2'b10, 1'b0, word_data[95:80], word_data[111:96], word_data[127:112], 77'd0};
  assign sample_first_word = {2'b01, 1'b0, 3'd0, word_changed, word_delta, slot[0], slot[1], slot[2],
                              slot[3], slot[4], slot[5], 2'd0};
  assign sample_cont_word = {2'b10, 1'b0, slot[6], slot[7], 93'd0};
  assign rec_first_word = word_key ? key_first_word : sample_first_word;
  assign rec_cont_word = word_key ? key_cont_word : sample_cont_word;

endmodule
