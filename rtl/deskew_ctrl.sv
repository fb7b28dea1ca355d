// Common pop, alignment and loss of alignment for the four deskew FIFOs, and the R0 register.
// All lanes are popped together at each edge at which every FIFO holds a word. Before
// alignment every head is the lane's ALIGN, so the first pop aligns the lanes. Any loss
// condition flushes the FIFOs at the same edge and restarts the ALIGN hunt, and so does
// rx_enable low, which is the only case that gives no align_lost pulse.
module deskew_ctrl #(
  parameter int DESKEW_DEPTH = 8
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         rx_enable,
  input  logic [3:0]                   eb_running,
  input  logic [3:0][DESKEW_DEPTH+2:0] lane_fill,
  input  logic [3:0]                   lane_found,
  input  logic [3:0]                   lane_write,
  input  logic [3:0]                   lane_head_align,
  input  logic [127:0]                 lane_head_data,
  input  logic [3:0]                   lane_order_error,
  output logic                         pop,
  output logic                         flush,
  output logic [127:0]                 dsk_data,
  output logic                         dsk_valid,
  output logic                         dsk_align,
  output logic                         rx_aligned,
  output logic                         align_lost,
  output logic                         lane_order
);

  localparam int FULL = DESKEW_DEPTH + 2;

  logic [3:0] running_last;
  logic [3:0] nonempty;
  logic [3:0] overflow;
  logic [3:0] skew_over;
  logic       all_align;
  logic       any_align;
  logic       mixed_pop;
  logic       last_align;
  logic       running_fall;
  logic       loss;

  // Per-lane occupancy flags
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign nonempty[lane]  = lane_fill[lane][0];
    assign overflow[lane]  = lane_write[lane] && lane_fill[lane][FULL] && !pop;
    assign skew_over[lane] = lane_fill[lane][DESKEW_DEPTH+1]
                             || (lane_fill[lane][DESKEW_DEPTH] && lane_write[lane]);
  end

  // Pop
  assign pop       = rx_enable && &nonempty;
  assign all_align = &lane_head_align;
  assign any_align = |lane_head_align;

  // Loss conditions. The last lane's ALIGN is written when every lane then holds its
  // ALIGN and at least one lane writes it now, because a hunting lane writes nothing
  // but its ALIGN.
  assign last_align   = &(lane_found | lane_write) && |(lane_write & ~lane_found);
  assign mixed_pop    = pop && any_align && !all_align;
  assign running_fall = |(running_last & ~eb_running);

  assign loss  = |overflow || mixed_pop || (last_align && |skew_over) || running_fall;
  assign flush = loss || !rx_enable;

  // Status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running_last <= '0;
      rx_aligned   <= 1'b0;
      align_lost   <= 1'b0;
      lane_order   <= 1'b0;
    end else begin
      running_last <= eb_running;
      rx_aligned   <= !flush && (rx_aligned || (pop && all_align));
      align_lost   <= rx_enable && loss;
      lane_order   <= |lane_order_error;
    end
  end

  // R0, zero when nothing is popped
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dsk_valid <= 1'b0;
      dsk_align <= 1'b0;
      dsk_data  <= '0;
    end else begin
      dsk_valid <= pop && !any_align;
      dsk_align <= pop && all_align;
      dsk_data  <= pop ? lane_head_data : '0;
    end
  end

endmodule
