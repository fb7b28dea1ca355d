// APB slave in pclk and its request port to csr in core_clk. The pclk half
// holds the address and write data, raises req_pclk and waits with
// apb_pready low. The core half passes the access to csr, holds the answer and
// raises ack_core, and both levels then return to zero before the next access
// (four-phase handshake). While the core is in reset, or if it enters reset
// with an access open at csr, we answer with an error and read data 0.
module apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,

  input  logic        apb_psel,
  // apb_penable is not needed because every access has wait states, so the
  // answer can never fall in a setup phase. Bits 1:0 of the address are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        bridge_rst_n,
  input  logic        core_rst_n,

  output logic        csr_req,
  output logic        csr_write,
  output logic [15:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic [31:0] csr_rdata,
  input  logic        csr_err,
  input  logic        csr_ack
);

  // Handshake levels and their synchronizers
  logic req_pclk;
  logic ack_core;
  logic req_sync;
  logic ack_sync;

  sync_2ff #(.WIDTH(1)) u_sync_req (
    .clk   (core_clk),
    .rst_n (bridge_rst_n),
    .d     (req_pclk),
    .q     (req_sync)
  );

  sync_2ff #(.WIDTH(1)) u_sync_ack (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (ack_core),
    .q     (ack_sync)
  );

  // pclk half
  logic        launch;
  logic        complete;
  logic [13:0] addr_pclk;
  logic [31:0] wdata_pclk;
  logic        write_pclk;

  // Launch on apb_psel alone rather than on the setup phase, so that an
  // access whose setup phase fell inside the reset is still served.
  assign launch = apb_psel && !apb_pready && !req_pclk && !ack_sync;
  assign complete = req_pclk && ack_sync;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      req_pclk <= 1'b0;
    end else if (launch) begin
      req_pclk <= 1'b1;
    end else if (complete) begin
      req_pclk <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      addr_pclk <= apb_paddr[15:2];
      wdata_pclk <= apb_pwdata;
      write_pclk <= apb_pwrite;
    end
  end

  // APB response
  logic [31:0] rdata_core;
  logic        err_core;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= complete;
      apb_pslverr <= complete && err_core;
      if (complete) begin
        apb_prdata <= rdata_core;
      end
    end
  end

  // core half
  logic        start;
  logic        refuse;
  logic        finish;
  logic        busy;
  logic [13:0] addr_core;

  assign start = req_sync && !ack_core && !busy;
  assign refuse = start && !core_rst_n;
  assign finish = busy && (csr_ack || !core_rst_n);

  always_ff @(posedge core_clk) begin
    if (!bridge_rst_n) begin
      busy <= 1'b0;
      csr_req <= 1'b0;
    end else begin
      csr_req <= start && core_rst_n;
      if (start && core_rst_n) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!bridge_rst_n) begin
      addr_core <= '0;
      csr_write <= 1'b0;
    end else if (start) begin
      addr_core <= addr_pclk;
      csr_write <= write_pclk;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      csr_wdata <= wdata_pclk;
    end
  end

  assign csr_addr = {addr_core, 2'b00};

  // Answer held for the pclk half
  always_ff @(posedge core_clk) begin
    if (!bridge_rst_n) begin
      ack_core <= 1'b0;
      err_core <= 1'b0;
    end else if (refuse || finish) begin
      ack_core <= 1'b1;
      err_core <= csr_err || !core_rst_n;
    end else if (!req_sync) begin
      ack_core <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (refuse || finish) begin
      rdata_core <= core_rst_n ? csr_rdata : '0;
    end
  end

endmodule
