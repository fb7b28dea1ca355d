// Deskew FIFO of one lane, DESKEW_DEPTH + 3 words deep, written from the elastic buffer.
// After a flush the lane discards everything up to its own ALIGN, which becomes the
// head, and then stores every data word and ALIGN. SKIP is never stored, and an ALIGN
// that carries another lane number is dropped like a hole and reported. Pops, flushes
// and the alignment checks come from deskew_ctrl.
module lane_deskew #(
  parameter int DESKEW_DEPTH = 8,
  parameter int LANE = 0
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic [31:0]             eb_data,
  input  logic                    eb_ctrl,
  input  logic                    eb_valid,
  input  logic                    flush,
  input  logic                    pop,
  output logic [DESKEW_DEPTH+2:0] fill,
  output logic                    found,
  output logic                    write,
  output logic                    head_align,
  output logic [31:0]             head_data,
  output logic                    order_error
);

  localparam int         ENTRIES  = DESKEW_DEPTH + 3;
  localparam logic [1:0] LANE_NUM = 2'(LANE);

  logic [32:0]        fifo [ENTRIES];
  logic [ENTRIES-1:0] wr_sel;
  logic [ENTRIES-1:0] rd_sel;
  logic [32:0]        head;

  logic               is_align;
  logic               own_align;
  logic               store;

  // Word decode
  assign is_align    = eb_ctrl && eb_data[31:10] == '0 && eb_data[7:0] == 8'h7C;
  assign own_align   = is_align && eb_data[9:8] == LANE_NUM;
  assign order_error = eb_valid && is_align && eb_data[9:8] != LANE_NUM;
  assign write       = eb_valid && (own_align || (found && !eb_ctrl));

  // Hunt for own ALIGN
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || flush)
      found <= 1'b0;
    else if (eb_valid && own_align)
      found <= 1'b1;
  end

  // Occupancy, fill[i] set while more than i words are held
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || flush)
      fill <= '0;
    else if (write && !pop)
      fill <= {fill[ENTRIES-2:0], 1'b1};
    else if (pop && !write)
      fill <= {1'b0, fill[ENTRIES-1:1]};
  end

  // One-hot pointers, so that neither the write select nor the head needs a decoder
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || flush) begin
      wr_sel <= ENTRIES'(1);
      rd_sel <= ENTRIES'(1);
    end else begin
      if (write)
        wr_sel <= {wr_sel[ENTRIES-2:0], wr_sel[ENTRIES-1]};
      if (pop)
        rd_sel <= {rd_sel[ENTRIES-2:0], rd_sel[ENTRIES-1]};
    end
  end

  // The entry under wr_sel is loaded at every edge at which it is free, and counts only
  // once write moves the pointer past it. This keeps the word decode off the enables of
  // the storage flops.
  assign store = !fill[ENTRIES-1] || pop;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_ff @(posedge core_clk) begin
      if (store && wr_sel[entry])
        fifo[entry] <= {eb_ctrl, eb_data};
    end
  end

  // Head word. Only own ALIGNs are stored with ctrl set.
  always_comb begin
    head = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      head = head | (fifo[entry] & {33{rd_sel[entry]}});
  end

  assign {head_align, head_data} = head;

endmodule
