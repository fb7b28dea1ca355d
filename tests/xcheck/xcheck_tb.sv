// Four-state reset check of ravine_tmx in Icarus
`timescale 1ns/1fs

module xcheck_tb;

  parameter int DESKEW_DEPTH = 4;

  localparam real CORE_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_NS = 60.0;
  localparam real RESET_ACTED_NS = 40.0;
  localparam real CHECK_END_NS = 3000.0;
  localparam int  APB_TIMEOUT_CYCLES = 200;
  localparam logic [31:0] ID_VALUE = {24'h52_54_58, 8'(DESKEW_DEPTH)};

  // Clocks
  logic core_clk = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1 = 1'b0;
  logic rx_clk2 = 1'b0;
  logic rx_clk3 = 1'b0;
  logic pclk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Receive clocks sit 200 ppm either side of the core clock, each with its own phase
  initial begin #0.13; forever #(0.9998 / 2.0) rx_clk0 = ~rx_clk0; end
  initial begin #0.37; forever #(1.0002 / 2.0) rx_clk1 = ~rx_clk1; end
  initial begin #0.61; forever #(0.9998 / 2.0) rx_clk2 = ~rx_clk2; end
  initial begin #0.83; forever #(1.0002 / 2.0) rx_clk3 = ~rx_clk3; end
  initial begin #2.2;  forever #(PCLK_PERIOD / 2.0) pclk = ~pclk; end

  // Resets, asserted from time zero
  logic rst_core_n = 1'b0;
  logic rst_rx0_n = 1'b0;
  logic rst_rx1_n = 1'b0;
  logic rst_rx2_n = 1'b0;
  logic rst_rx3_n = 1'b0;
  logic rst_apb_n = 1'b0;

  // Inputs held at known values, lanes sending IDLE
  logic [511:0] fab_tx_data = {16{32'h5A3C_0F96}};
  logic [127:0] probe_data = '0;
  logic         probe_valid = 1'b0;
  logic         trig_in = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;
  logic [12:0]  scan_in = '0;

  logic [31:0]  lane_tx0_data, lane_tx1_data, lane_tx2_data, lane_tx3_data;
  logic         lane_tx0_ctrl, lane_tx1_ctrl, lane_tx2_ctrl, lane_tx3_ctrl;
  logic [511:0] fab_rx_data;
  logic [63:0]  fab_rx_valid;
  logic [7:0]   fab_rx_slot;
  logic         fab_tx_ready;
  logic [7:0]   fab_tx_slot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [12:0]  scan_out;

  ravine_tmx #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) dut (
    .core_clk      (core_clk),
    .rx_clk0       (rx_clk0),
    .rx_clk1       (rx_clk1),
    .rx_clk2       (rx_clk2),
    .rx_clk3       (rx_clk3),
    .pclk          (pclk),
    .rst_core_n    (rst_core_n),
    .rst_rx0_n     (rst_rx0_n),
    .rst_rx1_n     (rst_rx1_n),
    .rst_rx2_n     (rst_rx2_n),
    .rst_rx3_n     (rst_rx3_n),
    .rst_apb_n     (rst_apb_n),
    .lane_rx0_data (32'h0000_0007),
    .lane_rx0_ctrl (1'b1),
    .lane_rx1_data (32'h0000_0007),
    .lane_rx1_ctrl (1'b1),
    .lane_rx2_data (32'h0000_0007),
    .lane_rx2_ctrl (1'b1),
    .lane_rx3_data (32'h0000_0007),
    .lane_rx3_ctrl (1'b1),
    .lane_tx0_data (lane_tx0_data),
    .lane_tx0_ctrl (lane_tx0_ctrl),
    .lane_tx1_data (lane_tx1_data),
    .lane_tx1_ctrl (lane_tx1_ctrl),
    .lane_tx2_data (lane_tx2_data),
    .lane_tx2_ctrl (lane_tx2_ctrl),
    .lane_tx3_data (lane_tx3_data),
    .lane_tx3_ctrl (lane_tx3_ctrl),
    .fab_rx_data   (fab_rx_data),
    .fab_rx_valid  (fab_rx_valid),
    .fab_rx_slot   (fab_rx_slot),
    .fab_tx_data   (fab_tx_data),
    .fab_tx_ready  (fab_tx_ready),
    .fab_tx_slot   (fab_tx_slot),
    .probe_data    (probe_data),
    .probe_valid   (probe_valid),
    .trig_in       (trig_in),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Reset release, each at a falling edge of its own clock after RESET_NS
  // (60 core periods, six pclk periods)
  initial begin #RESET_NS; @(negedge core_clk) rst_core_n = 1'b1; end
  initial begin #RESET_NS; @(negedge rx_clk0) rst_rx0_n = 1'b1; end
  initial begin #RESET_NS; @(negedge rx_clk1) rst_rx1_n = 1'b1; end
  initial begin #RESET_NS; @(negedge rx_clk2) rst_rx2_n = 1'b1; end
  initial begin #RESET_NS; @(negedge rx_clk3) rst_rx3_n = 1'b1; end
  initial begin #RESET_NS; @(negedge pclk) rst_apb_n = 1'b1; end

  // Output checks, at the falling edge of each output's clock
  localparam int OUTPUTS = 13;

  string output_names [OUTPUTS];
  int    unknown_samples [OUTPUTS];
  int    failures = 0;
  bit    checking = 1'b0;
  real   check_start;

  initial begin
    output_names = '{"lane_tx0", "lane_tx1", "lane_tx2", "lane_tx3", "fab_rx_valid",
                     "fab_rx_slot", "fab_tx_ready", "fab_tx_slot", "scan_out", "fab_rx_data",
                     "apb_pready", "apb_pslverr", "apb_prdata"};
    for (int index = 0; index < OUTPUTS; index++)
      unknown_samples[index] = 0;
  end

  // Reset has acted once the third rising edge of the slowest clock (pclk,
  // from 7.2 ns) has loaded the output registers through the synchronizer
  initial begin
    #RESET_ACTED_NS;
    checking = 1'b1;
    check_start = $realtime;
    $display("XCHECK: checking outputs from %0.3f ns, resets still asserted", $realtime);
  end

  // Icarus 13 can return 1 from $isunknown of a concatenation whose bits are
  // all known, so a reduction XOR is used instead
  function automatic bit unknown(input logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic check_output(input int index, input logic [511:0] value);
    if (unknown(value)) begin
      if (unknown_samples[index] == 0)
        $display("XCHECK FAIL: %s is unknown at %0.3f ns", output_names[index], $realtime);
      unknown_samples[index]++;
      failures++;
    end
  endtask

  // Control outputs: all but fab_rx_data and apb_prdata
  always @(negedge core_clk) if (checking) begin
    check_output(0, {lane_tx0_ctrl, lane_tx0_data});
    check_output(1, {lane_tx1_ctrl, lane_tx1_data});
    check_output(2, {lane_tx2_ctrl, lane_tx2_data});
    check_output(3, {lane_tx3_ctrl, lane_tx3_data});
    check_output(4, fab_rx_valid);
    check_output(5, fab_rx_slot);
    check_output(6, fab_tx_ready);
    check_output(7, fab_tx_slot);
    check_output(8, scan_out);
    check_output(9, fab_rx_data);
  end

  always @(negedge pclk) if (checking) begin
    check_output(10, apb_pready);
    check_output(11, apb_pslverr);
    check_output(12, apb_prdata);
  end

  // APB read of ID once the core synchronizer has released the core
  task automatic apb_read(input logic [15:0] address, output logic [31:0] data,
                          output logic error, output bit timed_out);
    int cycles;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    cycles = 0;
    timed_out = 1'b0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < APB_TIMEOUT_CYCLES);
    timed_out = apb_pready !== 1'b1;
    data = apb_prdata;
    error = apb_pslverr;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  logic [31:0] read_data;
  logic        read_error;
  bit          read_timed_out;

  initial begin
    wait (rst_core_n && rst_rx0_n && rst_rx1_n && rst_rx2_n && rst_rx3_n && rst_apb_n);
    $display("XCHECK: all resets released at %0.3f ns", $realtime);

    #100.0;
    apb_read(16'h0000, read_data, read_error, read_timed_out);
    if (read_timed_out) begin
      failures++;
      $display("XCHECK FAIL: APB read of ID got no apb_pready within %0d pclk cycles",
               APB_TIMEOUT_CYCLES);
    end else if (unknown({read_error, read_data})) begin
      failures++;
      $display("XCHECK FAIL: APB read of ID answered pslverr %b, prdata %h", read_error, read_data);
    end else if (read_error !== 1'b0 || read_data !== ID_VALUE) begin
      failures++;
      $display("XCHECK FAIL: APB read of ID answered pslverr %b, prdata %h, expected 0 and %h",
               read_error, read_data, ID_VALUE);
    end else begin
      $display("XCHECK: APB read of ID at %0.3f ns answered %h", $realtime, read_data);
    end

    #(CHECK_END_NS - $realtime);
    if (failures == 0)
      $display("XCHECK PASS: no unknown output from %0.1f to %0.1f ns, APB read known",
               check_start, CHECK_END_NS);
    else begin
      for (int index = 0; index < OUTPUTS; index++)
        if (unknown_samples[index] > 0)
          $display("XCHECK FAIL: %s unknown in %0d samples", output_names[index],
                   unknown_samples[index]);
      $display("XCHECK FAIL: %0d unknown output samples or failed reads", failures);
    end
    $finish;
  end

endmodule
