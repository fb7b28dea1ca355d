// Trace ring controller. Merged words are written at the write pointer while
// capture runs, and the local trigger record opens a window of post_count
// further words after which the ring stops. The ring is four banks of
// two 256x64 macros, each bank on its own clock gate, and reads for APB take
// three cycles from request to acknowledge.
module ring_ctrl (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         capture,
  input  logic [9:0]   post_count,
  input  logic         ring_rd_req,
  input  logic [9:0]   ring_rd_addr,
  output logic [127:0] ring_rd_data,
  output logic         ring_rd_ack,
  output logic [1:0]   ring_state,
  output logic [9:0]   ring_wptr,
  output logic [9:0]   trig_ptr,
  output logic         ring_wrapped,
  input  logic         ring_word_valid,
  input  logic [127:0] ring_word,
  input  logic         trig_accept,
  output logic         trig_allow,
  output logic         capture_start
);

  localparam logic [1:0] StateIdle = 2'd0;
  localparam logic [1:0] StateRunning = 2'd1;
  localparam logic [1:0] StateTriggered = 2'd2;
  localparam logic [1:0] StateStopped = 2'd3;
  localparam logic [5:0] TriggerHeader = 6'b01_0_100;

  // Capture state and trigger window
  // A trigger record counts only in the capture run that accepted its trigger.
  logic       capture_q;
  logic       start;
  logic       active;
  logic       write;
  logic       trigger_word;
  logic       open_window;
  logic [9:0] remaining;
  logic       trig_taken;
  logic [1:0] state_next;
  logic       taken_next;

  assign start = capture & ~capture_q;
  assign active = ring_state == StateRunning || ring_state == StateTriggered;
  assign write = ring_word_valid & active & capture;
  assign trigger_word = ring_word[127:122] == TriggerHeader;
  assign open_window = write & trigger_word & trig_taken & ring_state == StateRunning;
  assign taken_next = ~start & (trig_taken | trig_accept);

  always_comb begin
    state_next = ring_state;
    if (!capture)
      state_next = StateIdle;
    else if (start)
      state_next = StateRunning;
    else if (open_window)
      state_next = post_count == 10'd0 ? StateStopped : StateTriggered;
    else if (write && ring_state == StateTriggered && remaining == 10'd1)
      state_next = StateStopped;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      capture_q <= 1'b0;
      capture_start <= 1'b0;
      ring_state <= StateIdle;
      ring_wptr <= '0;
      ring_wrapped <= 1'b0;
      trig_ptr <= '0;
      remaining <= '0;
      trig_taken <= 1'b0;
      trig_allow <= 1'b0;
    end else begin
      capture_q <= capture;
      capture_start <= start;
      ring_state <= state_next;
      trig_taken <= taken_next;
      trig_allow <= state_next == StateRunning && !taken_next;

      if (start) begin
        ring_wptr <= '0;
        ring_wrapped <= 1'b0;
      end else if (write) begin
        ring_wptr <= ring_wptr + 10'd1;
        if (&ring_wptr)
          ring_wrapped <= 1'b1;
      end

      if (open_window) begin
        trig_ptr <= ring_wptr;
        remaining <= post_count;
      end else if (write) begin
        remaining <= remaining - 10'd1;
      end
    end
  end

  // Read request
  logic       read_busy;
  logic [9:0] read_addr;
  // The clock gate model latches its enable, which lint reports as an
  // asynchronous use of a flopped signal.
  /* verilator lint_off SYNCASYNCNET */
  logic       read_done;
  /* verilator lint_on SYNCASYNCNET */
  logic [1:0] read_bank;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_busy <= 1'b0;
      read_addr <= '0;
      read_done <= 1'b0;
      read_bank <= '0;
    end else begin
      read_busy <= ring_rd_req;
      if (ring_rd_req)
        read_addr <= ring_rd_addr;
      read_done <= read_busy;
      read_bank <= read_addr[9:8];
    end
  end

  // Banks
  // The chip enables are tied high, because the bank clock gate alone decides
  // when a macro cycles.
  logic [7:0]   bank_addr;
  logic [127:0] bank_rdata [4];

  assign bank_addr = read_busy ? read_addr[7:0] : ring_wptr[7:0];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_write;
    logic bank_enable;
    logic bank_clk;

    assign bank_write = write & ring_wptr[9:8] == 2'(b);
    assign bank_enable = bank_write | (read_busy & read_addr[9:8] == 2'(b));

    clock_gate u_gate (
      .clk     (core_clk),
      .enable  (bank_enable),
      .scan_en (scan_en),
      .gclk    (bank_clk)
    );

    sram_256x64 u_low (
      .clk   (bank_clk),
      .ce    (1'b1),
      .we    (bank_write),
      .addr  (bank_addr),
      .wdata (ring_word[63:0]),
      .rdata (bank_rdata[b][63:0])
    );

    sram_256x64 u_high (
      .clk   (bank_clk),
      .ce    (1'b1),
      .we    (bank_write),
      .addr  (bank_addr),
      .wdata (ring_word[127:64]),
      .rdata (bank_rdata[b][127:64])
    );
  end

  // Read data
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      ring_rd_ack <= 1'b0;
    else
      ring_rd_ack <= read_done;
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk     (core_clk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ring_rd_data <= bank_rdata[read_bank];
  end

endmodule
