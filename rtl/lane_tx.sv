// Transmit lane word encoding and output register
module lane_tx #(
  parameter int LANE = 0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] link_data,
  input  logic [1:0]  link_kind,
  output logic [31:0] lane_data,
  output logic        lane_ctrl
);

  localparam logic [31:0] IdleWord = 32'h0000_0007;
  localparam logic [31:0] SkipWord = 32'h0000_001C;
  localparam logic [31:0] AlignWord = 32'h0000_007C | (32'(LANE) << 8);

  // The keep goes on the block because read_slang moves it to the block's
  // registers. Without it opt_merge folds the four lanes' equal ctrl flops into
  // one, which then drives every lane's pin from a single place.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_data <= IdleWord;
      lane_ctrl <= 1'b1;
    end else begin
      case (link_kind)
        2'd1: begin
          lane_data <= link_data;
          lane_ctrl <= 1'b0;
        end
        2'd2: begin
          lane_data <= SkipWord;
          lane_ctrl <= 1'b1;
        end
        2'd3: begin
          lane_data <= AlignWord;
          lane_ctrl <= 1'b1;
        end
        default: begin
          lane_data <= IdleWord;
          lane_ctrl <= 1'b1;
        end
      endcase
    end
  end

endmodule
