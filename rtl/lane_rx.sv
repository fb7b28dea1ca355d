// Receive lane front end: input register, 8-entry elastic buffer and its reset handshake.
// Words are written on rx_clk and read on core_clk, and each side sees the other's
// pointer through a Gray copy and a two-flop synchronizer. IDLE and unknown control
// words are never written, and SKIP is dropped while the write side counts four or more
// words. Each side runs its own copy of the four-state handshake, so the buffer
// restarts empty whichever side is reset.
// LANE is not used here. It keeps the parameter lists of the lane units alike.
/* verilator lint_off UNUSEDPARAM */
module lane_rx #(
  parameter int LANE = 0
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] lane_data,
  input  logic        lane_ctrl,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [31:0] eb_data,
  output logic        eb_ctrl,
  output logic        eb_valid,
  output logic        eb_running
);

  // Handshake states, bits (stop, clear)
  localparam logic [1:0] RUN     = 2'b00;
  localparam logic [1:0] SETTLE  = 2'b01;
  localparam logic [1:0] STOP    = 2'b10;
  localparam logic [1:0] CLEARED = 2'b11;

  localparam logic [31:0] SKIP_WORD  = 32'h0000_001C;
  localparam logic [7:0]  ALIGN_CODE = 8'h7C;

  // A side leaves stop only after it has spent seven cycles there out of reset. Until
  // then the stop bit it sees may be left over from the other side's last pass through
  // cleared, while the other side has gone on to settle and counts against this side's
  // pointer. Seven cycles cover the round trip of the stop bit to the other side and of
  // its answer back, with one cycle of synchronizer uncertainty each way.
  localparam logic [2:0] STOP_WAIT = 3'd7;

  // Settle to stop flips both state bits, so the other side may see 00 or 11 for a
  // cycle. 00 reads as settle or run and 11 repeats a clear bit already sent, and the
  // wait in stop keeps either from letting a pointer be cleared while it is in use.
  function automatic logic [1:0] handshake_next(input logic [1:0] state,
                                                input logic [1:0] other,
                                                input logic       waited);
    logic [1:0] next;
    next = state;
    case (state)
      RUN:     if (other[1]) next = STOP;
      STOP:    if (other[1] && waited) next = CLEARED;
      CLEARED: if (other[0]) next = SETTLE;
      SETTLE: begin
        if (other == STOP)
          next = STOP;
        else if (!other[1])
          next = RUN;
      end
    endcase
    return next;
  endfunction

  function automatic logic [3:0] gray_to_bin(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  function automatic logic [3:0] bin_to_gray(input logic [3:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  // Storage, written on rx_clk and read on core_clk
  logic [32:0] buffer [8];

  // rx_clk signals
  logic [31:0] in_data;
  logic        in_ctrl;

  logic [1:0]  rx_state;
  logic [1:0]  rx_state_sent;
  logic [1:0]  core_state_seen;
  logic [2:0]  rx_stop_age;
  logic        rx_waited;

  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray_seen;
  logic [3:0]  wr_count;

  logic        in_skip;
  logic        in_align;
  logic        wr_keep;
  logic        wr_en;
  logic        wr_clear;

  // core_clk signals
  logic [1:0]  core_state;
  logic [1:0]  core_state_sent;
  logic [1:0]  rx_state_seen;
  logic [1:0]  core_state_next;
  logic [2:0]  core_stop_age;
  logic        core_waited;

  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic [3:0]  wr_gray_seen;

  logic        rd_en;
  logic        rd_clear;

  // Lane input register
  always_ff @(posedge rx_clk) begin
    in_data <= lane_data;
    in_ctrl <= lane_ctrl;
  end

  // Core state and read pointer
  sync_2ff #(.WIDTH(2)) u_sync_core_state (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (core_state_sent),
    .q     (core_state_seen)
  );

  sync_2ff #(.WIDTH(4)) u_sync_rd_gray (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  // Write decision
  assign in_skip  = in_ctrl && in_data == SKIP_WORD;
  assign in_align = in_ctrl && in_data[31:10] == '0 && in_data[7:0] == ALIGN_CODE;
  assign wr_count = wr_bin - gray_to_bin(rd_gray_seen);
  assign wr_keep  = !in_ctrl || in_align || (in_skip && wr_count < 4'd4);
  assign wr_en    = rx_rst_n && !rx_state[1] && wr_keep;

  // Rx handshake
  assign rx_waited = rx_stop_age == STOP_WAIT;
  assign wr_clear  = rx_rst_n && rx_state == STOP && rx_waited && core_state_seen[1];

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_state      <= STOP;
      rx_state_sent <= STOP;
      rx_stop_age   <= '0;
    end else begin
      rx_state      <= handshake_next(rx_state, core_state_seen, rx_waited);
      rx_state_sent <= rx_state;
      if (rx_state != STOP)
        rx_stop_age <= '0;
      else if (!rx_waited)
        rx_stop_age <= rx_stop_age + 3'd1;
    end
  end

  // The pointers have no reset of their own. Own reset must freeze them, because the
  // other side keeps counting against them until it sees the stop bit. The handshake
  // clears them on the step from stop to cleared.
  always_ff @(posedge rx_clk) begin
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_bin  <= wr_bin + 4'd1;
      wr_gray <= bin_to_gray(wr_bin + 4'd1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (wr_en)
      buffer[wr_bin[2:0]] <= {in_ctrl, in_data};
  end

  // Rx state and write pointer
  sync_2ff #(.WIDTH(2)) u_sync_rx_state (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rx_state_sent),
    .q     (rx_state_seen)
  );

  sync_2ff #(.WIDTH(4)) u_sync_wr_gray (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  // Read decision
  assign rd_en = core_rst_n && !core_state[1] && wr_gray_seen != rd_gray;

  // Core handshake
  assign core_waited     = core_stop_age == STOP_WAIT;
  assign rd_clear        = core_rst_n && core_state == STOP && core_waited && rx_state_seen[1];
  assign core_state_next = handshake_next(core_state, rx_state_seen, core_waited);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state      <= STOP;
      core_state_sent <= STOP;
      core_stop_age   <= '0;
      eb_running      <= 1'b0;
    end else begin
      core_state      <= core_state_next;
      core_state_sent <= core_state;
      eb_running      <= core_state_next == RUN;
      if (core_state != STOP)
        core_stop_age <= '0;
      else if (!core_waited)
        core_stop_age <= core_stop_age + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en) begin
      rd_bin  <= rd_bin + 4'd1;
      rd_gray <= bin_to_gray(rd_bin + 4'd1);
    end
  end

  // Output register, zero on a hole
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      eb_valid <= 1'b0;
      eb_ctrl  <= 1'b0;
      eb_data  <= '0;
    end else begin
      eb_valid <= rd_en;
      if (rd_en)
        {eb_ctrl, eb_data} <= buffer[rd_bin[2:0]];
      else
        {eb_ctrl, eb_data} <= '0;
    end
  end

endmodule
