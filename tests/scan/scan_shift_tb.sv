// Scan shift test of the scan-inserted ravine_tmx netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 13;
  localparam real PERIOD = 10.0;
  localparam int  MARKER_LENGTH = 7;

  // Shift clocks, all at 10 ns with their own phases
  logic core_clk = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1 = 1'b0;
  logic rx_clk2 = 1'b0;
  logic rx_clk3 = 1'b0;
  logic pclk = 1'b0;

  always #(PERIOD / 2.0) core_clk = ~core_clk;
  initial begin #1.5; forever #(PERIOD / 2.0) rx_clk0 = ~rx_clk0; end
  initial begin #3.0; forever #(PERIOD / 2.0) rx_clk1 = ~rx_clk1; end
  initial begin #4.5; forever #(PERIOD / 2.0) rx_clk2 = ~rx_clk2; end
  initial begin #6.0; forever #(PERIOD / 2.0) rx_clk3 = ~rx_clk3; end
  initial begin #7.5; forever #(PERIOD / 2.0) pclk = ~pclk; end

  wire [3:0]  rx_clocks = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  wire [12:0] scan_in;
  wire [12:0] scan_out;

  // Functional inputs held at 0, scan_en at 1
  ravine_tmx dut (
    .core_clk      (core_clk),
    .rx_clk0       (rx_clk0),
    .rx_clk1       (rx_clk1),
    .rx_clk2       (rx_clk2),
    .rx_clk3       (rx_clk3),
    .pclk          (pclk),
    .rst_core_n    (1'b0),
    .rst_rx0_n     (1'b0),
    .rst_rx1_n     (1'b0),
    .rst_rx2_n     (1'b0),
    .rst_rx3_n     (1'b0),
    .rst_apb_n     (1'b0),
    .lane_rx0_data (32'd0),
    .lane_rx0_ctrl (1'b0),
    .lane_rx1_data (32'd0),
    .lane_rx1_ctrl (1'b0),
    .lane_rx2_data (32'd0),
    .lane_rx2_ctrl (1'b0),
    .lane_rx3_data (32'd0),
    .lane_rx3_ctrl (1'b0),
    .lane_tx0_data (),
    .lane_tx0_ctrl (),
    .lane_tx1_data (),
    .lane_tx1_ctrl (),
    .lane_tx2_data (),
    .lane_tx2_ctrl (),
    .lane_tx3_data (),
    .lane_tx3_ctrl (),
    .fab_rx_data   (),
    .fab_rx_valid  (),
    .fab_rx_slot   (),
    .fab_tx_data   (512'd0),
    .fab_tx_ready  (),
    .fab_tx_slot   (),
    .probe_data    (128'd0),
    .probe_valid   (1'b0),
    .trig_in       (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (16'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Expected chains from the chain report
  int expected_length [CHAINS];
  bit expected_inverted [CHAINS];
  bit settings_ok = 1'b1;
  int longest = 0;

  initial begin
    // With an array element as its target, $value$plusargs in Verilator 5.046
    // stores nothing, so each value passes through a scalar
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = 0;
      int inverted = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1) begin
        $display("SCAN FAIL: no length for chain %0d (+length%0d=N)", chain, chain);
        settings_ok = 1'b0;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted)) begin
        $display("SCAN FAIL: no polarity for chain %0d (+inverted%0d=0 or 1)", chain, chain);
        settings_ok = 1'b0;
      end
      expected_length[chain] = length;
      expected_inverted[chain] = inverted != 0;
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end
  end

  // Stimulus is 0011 repeated. After the first flush comes a marker, a run of
  // seven ones that no other part of the stream contains, then a 0 and the
  // chain number in four bit pairs (b, not b), so that a link to another chain
  // is seen too.
  localparam int TAG_END = MARKER_LENGTH + 9;

  function automatic bit stimulus(input int cycle, input int marker, input int chain);
    int offset = cycle - marker;
    if (offset >= 0 && offset < MARKER_LENGTH)
      return 1'b1;
    if (offset == MARKER_LENGTH)
      return 1'b0;
    if (offset > MARKER_LENGTH && offset < TAG_END)
      return 1'(chain >> ((offset - MARKER_LENGTH - 1) / 2)) ^ 1'((offset - MARKER_LENGTH - 1) % 2);
    return 1'((cycle / 2) % 2);
  endfunction

  int    finished = 0;
  int    failed = 0;
  string results [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire  clock;
    logic drive = 1'b0;
    int   length;
    int   marker;
    int   cycles;
    int   cycle = 0;
    bit   observed [];
    bit   running = 1'b0;

    assign scan_in[chain] = drive;

    if (chain < 8) begin : g_core
      assign clock = core_clk;
    end else if (chain < 12) begin : g_rx
      assign clock = rx_clocks[chain - 8];
    end else begin : g_apb
      assign clock = pclk;
    end

    initial begin
      #0.1;
      length = expected_length[chain];
      marker = length + 8;
      cycles = 3 * length + 48;
      observed = new[cycles];
      running = settings_ok;
    end

    // Sample scan_out, then drive the bit that the next rising edge shifts in
    always @(negedge clock) if (running) begin
      observed[cycle] = scan_out[chain];
      if (cycle + 1 < cycles) begin
        drive <= stimulus(cycle, marker, chain);
        cycle++;
      end else begin
        running = 1'b0;
        judge();
      end
    end

    // A bit driven before negedge j reaches scan_out by negedge j + length
    task automatic judge();
      int mismatches = 0;
      int measured = -1;
      bit measured_inverted = 1'b0;
      string verdict;
      string clock_name;

      for (int sample = length; sample < cycles; sample++)
        if (observed[sample] != (stimulus(sample - length, marker, chain) ^ expected_inverted[chain]))
          mismatches++;

      // Delay and polarity at which the marker and its neighbours come out
      for (int delay = 1; delay + marker + TAG_END + 4 < cycles && measured < 0; delay++)
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          bit match = 1'b1;
          for (int offset = -4; offset < TAG_END + 4; offset++)
            if (observed[marker + offset + delay] != (stimulus(marker + offset, marker, chain) ^ 1'(polarity)))
              match = 1'b0;
          if (match) begin
            measured = delay;
            measured_inverted = 1'(polarity);
          end
        end

      clock_name = chain < 8 ? "core_clk" : chain < 12 ? $sformatf("rx_clk%0d", chain - 8) : "pclk";
      verdict = mismatches == 0 && measured == length && measured_inverted == expected_inverted[chain]
                ? "pass" : "FAIL";
      results[chain] = $sformatf(
          "SCAN chain %2d  %-8s  length %5s expected %5d  %-8s expected %-8s  mismatches %0d of %0d  %s",
          chain, clock_name, measured < 0 ? "none" : $sformatf("%0d", measured), length,
          measured < 0 ? "-" : measured_inverted ? "inverted" : "true",
          expected_inverted[chain] ? "inverted" : "true", mismatches, cycles - length, verdict);
      if (verdict != "pass")
        failed++;
      finished++;
    endtask
  end

  // Verdict and watchdog
  initial begin
    #1.0;
    if (!settings_ok) begin
      $display("SCAN FAIL: chain settings missing");
      $finish;
    end
    fork
      wait (finished == CHAINS);
      #((3 * longest + 100) * PERIOD);
    join_any
    for (int chain = 0; chain < CHAINS; chain++)
      if (results[chain] != "")
        $display("%s", results[chain]);
    if (finished < CHAINS)
      $display("SCAN FAIL: watchdog, %0d of %0d chains finished", finished, CHAINS);
    else if (failed > 0)
      $display("SCAN FAIL: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("SCAN PASS: %0d chains shifted at their expected length and polarity", CHAINS);
    $finish;
  end

endmodule
