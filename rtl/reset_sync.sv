// Two-flop reset synchronizer, assertion and release both synchronous
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // No reset of its own: the raw reset is the data, and a pulse of three
  // periods is always seen by the first flop.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
