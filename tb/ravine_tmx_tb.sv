// Self-checking top-level testbench of ravine_tmx
`timescale 1ns/1fs

// Bench processes drive signals from tasks and from per-lane clocks, and
// delays come from run-time periods
/* verilator lint_off INITIALDLY */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off ZERODLY */

module ravine_tmx_tb;

  // Link word kinds
  localparam int WORD_IDLE  = 0;
  localparam int WORD_DATA  = 1;
  localparam int WORD_SKIP  = 2;
  localparam int WORD_ALIGN = 3;
  localparam int WORD_HOLE  = 4;
  localparam int WORD_BAD   = 5;

  // Far-end trace sources
  localparam int FAR_TRACE_IDLE = 0;
  localparam int FAR_TRACE_OWN  = 1;
  localparam int FAR_TRACE_ECHO = 2;
  localparam int FAR_TRACE_FILE = 3;

  // Probe patterns
  localparam int PROBE_OFF    = 0;
  localparam int PROBE_SPARSE = 1;
  localparam int PROBE_DENSE  = 2;
  localparam int PROBE_BURST  = 3;
  localparam int PROBE_QUIET  = 4;

  // Schedule and history sizes
  localparam int ALIGN_WORDS    = 16384;
  localparam int SKIP_WORDS     = 2048;
  localparam int FAR_HISTORY    = 1024;
  localparam int POP_HISTORY    = 256;
  localparam int PROBE_HISTORY  = 262144;
  localparam int FIFO_ROOM      = 32;
  localparam int SHOWN_FAILURES = 40;

  // Register map
  localparam int REG_ID           = 'h0000;
  localparam int REG_CTRL         = 'h0004;
  localparam int REG_STATUS       = 'h0008;
  localparam int REG_SLOTS        = 'h000C;
  localparam int REG_POST_COUNT   = 'h0010;
  localparam int REG_RING_WPTR    = 'h0014;
  localparam int REG_TRIG_PTR     = 'h0018;
  localparam int REG_OVERFLOWS    = 'h001C;
  localparam int REG_EGRESS_SKIPS = 'h0020;
  localparam int RX_TABLE_BASE    = 'h1000;
  localparam int TX_TABLE_BASE    = 'h2000;
  localparam int RING_BASE        = 'h4000;

  localparam logic [31:0] CTRL_RX      = 32'h01;
  localparam logic [31:0] CTRL_TX      = 32'h02;
  localparam logic [31:0] CTRL_CAPTURE = 32'h04;
  localparam logic [31:0] CTRL_FORWARD = 32'h08;
  localparam logic [31:0] CTRL_PROBE   = 32'h10;
  localparam logic [31:0] CTRL_SOFT    = 32'h20;

  localparam int STATE_IDLE      = 0;
  localparam int STATE_RUNNING   = 1;
  localparam int STATE_TRIGGERED = 2;
  localparam int STATE_STOPPED   = 3;

  // Run settings
  string test_name = "workload";
  int    seed = 1;
  real   core_period = 1.0;
  real   rx_period = 0.9998;
  int    far_ppm = 200;
  real   pclk_period = 10.0;
  real   rx_phase [4] = '{0.123457, 0.371113, 0.619871, 0.868333};
  real   watchdog_ns = 3.0e6;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic rx_clk [4] = '{default: 1'b0};
  int   rx_pause [4] = '{default: 0};
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic rst_rx_n [4] = '{default: 1'b0};

  // Ports
  logic [31:0]  lane_rx_data [4] = '{default: 32'h7};
  logic         lane_rx_ctrl [4] = '{default: 1'b1};
  logic [31:0]  lane_tx_data [4];
  logic         lane_tx_ctrl [4];
  logic [511:0] fab_rx_data;
  logic [63:0]  fab_rx_valid;
  logic [7:0]   fab_rx_slot;
  logic [511:0] fab_tx_data = '0;
  logic         fab_tx_ready;
  logic [7:0]   fab_tx_slot;
  logic [127:0] probe_data = '0;
  logic         probe_valid = 1'b0;
  logic         trig_in = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [12:0]  scan_out;

  ravine_tmx dut (
    .core_clk      (core_clk),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .pclk          (pclk),
    .rst_core_n    (rst_core_n),
    .rst_rx0_n     (rst_rx_n[0]),
    .rst_rx1_n     (rst_rx_n[1]),
    .rst_rx2_n     (rst_rx_n[2]),
    .rst_rx3_n     (rst_rx_n[3]),
    .rst_apb_n     (rst_apb_n),
    .lane_rx0_data (lane_rx_data[0]),
    .lane_rx0_ctrl (lane_rx_ctrl[0]),
    .lane_rx1_data (lane_rx_data[1]),
    .lane_rx1_ctrl (lane_rx_ctrl[1]),
    .lane_rx2_data (lane_rx_data[2]),
    .lane_rx2_ctrl (lane_rx_ctrl[2]),
    .lane_rx3_data (lane_rx_data[3]),
    .lane_rx3_ctrl (lane_rx_ctrl[3]),
    .lane_tx0_data (lane_tx_data[0]),
    .lane_tx0_ctrl (lane_tx_ctrl[0]),
    .lane_tx1_data (lane_tx_data[1]),
    .lane_tx1_ctrl (lane_tx_ctrl[1]),
    .lane_tx2_data (lane_tx_data[2]),
    .lane_tx2_ctrl (lane_tx_ctrl[2]),
    .lane_tx3_data (lane_tx_data[3]),
    .lane_tx3_ctrl (lane_tx_ctrl[3]),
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
    .scan_en       (1'b0),
    .scan_in       (13'd0),
    .scan_out      (scan_out)
  );

  // Core edge counter, edge n reads n
  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // History slots
  function automatic int far_index(input longint number);
    return int'(number % longint'(FAR_HISTORY));
  endfunction

  function automatic int pop_index(input longint number);
    return int'(number % longint'(POP_HISTORY));
  endfunction

  function automatic int probe_index(input longint number);
    return int'(number % longint'(PROBE_HISTORY));
  endfunction

  // Failures
  int failures = 0;
  bit finished = 0;

  function automatic void fail(input string reason);
    failures++;
    if (failures <= SHOWN_FAILURES)
      $error("[%s, edge %0d] %s", test_name, cycle, reason);
    else if (failures == SHOWN_FAILURES + 1)
      $display("[%s] further failures are counted but not shown", test_name);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (failures == 0) begin
      $display("[%s] finished at %0.1f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("[%s] %0d failures", test_name, failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_ns));
    finish_run();
  end

  // Clock generators
  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_pclk();
    #(0.333333);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  endtask

  // Edges are placed at absolute times in femtoseconds, so the 0.9998 ns
  // period holds on average even where a coarser time precision rounds each
  // half period. A pause holds the clock low for whole periods, which the
  // far end sees as missing words on that lane only.
  task automatic run_rx_clock(input int lane);
    longint period = longint'(rx_period * 1.0e6 + 0.5);
    longint next = longint'(rx_phase[lane] * 1.0e6 + 0.5);
    forever begin
      #(real'(next) * 1.0e-6 - $realtime);
      if (rx_pause[lane] > 0) begin
        rx_pause[lane]--;
        next += period;
      end else begin
        rx_clk[lane] = 1'b1;
        next += period / 2;
        #(real'(next) * 1.0e-6 - $realtime);
        rx_clk[lane] = 1'b0;
        next += period - period / 2;
      end
    end
  endtask

  // Case files
  logic [127:0] rx_table [256];
  logic [127:0] tx_table [256];
  logic [127:0] rx_link [1024];
  logic [583:0] rx_expect [1024];
  logic [511:0] tx_fabric [1024];
  logic [127:0] tx_expect_link [1024];
  logic [15:0]  tx_expect_free [1024];
  logic [131:0] probe_burst [4096];
  logic [127:0] records_burst [2048];
  logic [127:0] down_trace [2048];
  int           burst_lines = 0;
  int           burst_records = 0;
  int           burst_trigger_line = -1;
  int           down_trace_words = 0;
  int           slots = 256;

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  function automatic logic [583:0] scatter(input logic [127:0] entry, input logic [127:0] link,
                                           input int slot);
    logic [511:0] data = '0;
    logic [63:0]  valid = '0;
    for (int i = 0; i < 16; i++) begin
      logic [7:0] descriptor = entry[8*i +: 8];
      if (descriptor[7]) begin
        data[8*descriptor[5:0] +: 8] = link[8*i +: 8];
        valid[descriptor[5:0]] = 1'b1;
      end
    end
    return {8'(slot), valid, data};
  endfunction

  function automatic logic [143:0] gather(input logic [127:0] entry, input logic [511:0] fabric);
    logic [127:0] link = '0;
    logic [15:0]  free = '0;
    for (int i = 0; i < 16; i++) begin
      logic [7:0] descriptor = entry[8*i +: 8];
      if (descriptor[7])
        link[8*i +: 8] = fabric[8*descriptor[5:0] +: 8];
      else
        free[i] = 1'b1;
    end
    return {free, link};
  endfunction

  // Tables come from a case set and the link and fabric words from a link set.
  // Expectations are rebuilt from the descriptor rules and, where the two sets
  // match, compared with the expect files.
  task automatic load_receive(input string table_set, input string link_set);
    string table_path = $sformatf("tests/cases/rx_table_%s.hex", table_set);
    string link_path = $sformatf("tests/cases/rx_link_%s.hex", link_set);
    string expect_path = $sformatf("tests/cases/rx_expect_%s.hex", link_set);
    logic [583:0] from_file [1024];
    int mismatches = 0;
    if (!file_exists(table_path) || !file_exists(link_path) || !file_exists(expect_path))
      return;
    $readmemh(table_path, rx_table);
    $readmemh(link_path, rx_link);
    $readmemh(expect_path, from_file);
    for (int line = 0; line < 1024; line++) begin
      rx_expect[line] = scatter(rx_table[line % 256], rx_link[line], line % 256);
      if (table_set == link_set && rx_expect[line] != from_file[line]) begin
        mismatches++;
        if (mismatches == 1)
          fail($sformatf("rx_expect_%s line %0d disagrees with the receive descriptor rules",
                         link_set, line));
      end
    end
  endtask

  task automatic load_transmit(input string table_set, input string link_set);
    string table_path = $sformatf("tests/cases/tx_table_%s.hex", table_set);
    string fabric_path = $sformatf("tests/cases/tx_fabric_%s.hex", link_set);
    string expect_path = $sformatf("tests/cases/tx_expect_%s.hex", link_set);
    logic [143:0] from_file [1024];
    int mismatches = 0;
    if (!file_exists(table_path) || !file_exists(fabric_path) || !file_exists(expect_path))
      return;
    $readmemh(table_path, tx_table);
    $readmemh(fabric_path, tx_fabric);
    $readmemh(expect_path, from_file);
    rebuild_transmit_expect();
    for (int line = 0; line < 1024; line++)
      if (table_set == link_set && {tx_expect_free[line], tx_expect_link[line]} != from_file[line]) begin
        mismatches++;
        if (mismatches == 1)
          fail($sformatf("tx_expect_%s line %0d disagrees with the transmit descriptor rules",
                         link_set, line));
      end
  endtask

  function automatic void rebuild_transmit_expect();
    for (int line = 0; line < 1024; line++)
      {tx_expect_free[line], tx_expect_link[line]} = gather(tx_table[line % 256], tx_fabric[line]);
  endfunction

  // Receive entries for trace-heavy phases. Half the slots leave all sixteen
  // bytes free and the rest 15, 14, 13, 1 or a few, at random places, so the
  // framing offset moves by every amount from word to word. Entry 2 always
  // carries design bytes.
  function automatic void varied_receive_table(input int count);
    int free_count;
    logic [15:0] free;
    for (int entry = 0; entry < count; entry++) begin
      case ($urandom_range(9))
        0, 1, 2, 3, 4: free_count = 16;
        5:             free_count = 15;
        6:             free_count = 14;
        7:             free_count = 13;
        8:             free_count = 1;
        default:       free_count = $urandom_range(2, 12);
      endcase
      if (entry == 2)
        free_count = 5;
      free = '0;
      while ($countones(free) < free_count)
        free[$urandom_range(15)] = 1'b1;
      for (int i = 0; i < 16; i++)
        rx_table[entry][8*i +: 8] = {!free[i], 7'($urandom)};
    end
    for (int line = 0; line < 1024; line++)
      rx_expect[line] = scatter(rx_table[line % 256], rx_link[line], line % 256);
  endfunction

  // Sentinel-filled reads, because these files have no fixed length
  // Probe lines {trig_in, probe_valid, probe_data} and the ring words that the
  // model writes for them
  task automatic load_probe_case(input string name);
    string probe_path = {"tests/cases/probe_", name, ".hex"};
    string records_path = {"tests/cases/records_", name, ".hex"};
    if (!file_exists(probe_path) || !file_exists(records_path)) begin
      fail($sformatf("%s or %s is missing", probe_path, records_path));
      return;
    end
    for (int i = 0; i < 4096; i++)
      probe_burst[i] = '1;
    for (int i = 0; i < 2048; i++)
      records_burst[i] = '1;
    $readmemh(probe_path, probe_burst);
    $readmemh(records_path, records_burst);
    burst_lines = 0;
    burst_trigger_line = -1;
    while (burst_lines < 4096 && probe_burst[burst_lines][131:130] == 2'b00) begin
      if (probe_burst[burst_lines][129] && burst_trigger_line < 0)
        burst_trigger_line = burst_lines;
      burst_lines++;
    end
    burst_records = 0;
    while (burst_records < 2048 && records_burst[burst_records] != '1)
      burst_records++;
    if (burst_lines == 0 || burst_records == 0)
      fail($sformatf("%s or %s holds no lines", probe_path, records_path));
  endtask

  task automatic load_down_trace();
    string path = "tests/cases/rx_down_trace.hex";
    if (!file_exists(path))
      return;
    for (int i = 0; i < 2048; i++)
      down_trace[i] = '1;
    $readmemh(path, down_trace);
    down_trace_words = 0;
    while (down_trace_words < 2048 && down_trace[down_trace_words] != '1)
      down_trace_words++;
    if (down_trace_words == 0)
      fail("rx_down_trace holds no lines");
  endtask

  // The far end frames trace as the receiver unframes it: the trace link
  // words with 256 slots must give rx_down_trace.
  task automatic check_far_framing();
    logic [127:0] assembly = '0;
    int count = 0;
    int found = 0;
    load_receive("trace", "trace");
    load_down_trace();
    for (int line = 0; line < 1024; line++)
      for (int i = 0; i < 16; i++)
        if (!rx_table[line % 256][8*i+7]) begin
          assembly[8*count +: 8] = rx_link[line][8*i +: 8];
          count++;
          if (count == 16) begin
            count = 0;
            if (assembly[127:126] == 2'b01 || assembly[127:126] == 2'b10) begin
              if (found >= down_trace_words || (assembly | (128'd1 << 125)) != down_trace[found]) begin
                fail($sformatf("bench framing: trace word %0d of rx_link_trace differs from rx_down_trace",
                               found));
                return;
              end
              found++;
            end
          end
        end
    if (found != down_trace_words)
      fail($sformatf("bench framing: %0d trace words in rx_link_trace, rx_down_trace lists %0d", found,
                     down_trace_words));
  endtask

  // Lane word decoding
  function automatic int lane_kind(input logic ctrl, input logic [31:0] data, input int lane);
    if (!ctrl)
      return WORD_DATA;
    if (data == 32'h0000_001C)
      return WORD_SKIP;
    if (data == {22'd0, 2'(lane), 8'h7C})
      return WORD_ALIGN;
    return WORD_IDLE;
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      WORD_IDLE:  return "IDLE";
      WORD_DATA:  return "slot word";
      WORD_SKIP:  return "SKIP";
      WORD_ALIGN: return "ALIGN";
      WORD_HOLE:  return "hole";
      default:    return "invalid control word";
    endcase
  endfunction

  //--------------------------------------------------------------------------
  // Far-end transmitter
  //--------------------------------------------------------------------------

  bit           far_enable = 0;
  bit           far_started = 0;
  int           far_trace_mode = FAR_TRACE_IDLE;
  longint       far_count = 0;
  int           far_word_number = 0;
  int           far_slot = 0;
  int           far_round = 0;
  int           far_aligns = 0;
  int           lane_skew [4] = '{default: 0};
  longint       lane_offset [4] = '{default: 0};
  longint       lane_edges [4] = '{default: 0};
  logic [31:0]  lane_rx_index [4] = '{default: '1};
  logic [2:0]   far_kind [FAR_HISTORY];
  logic [127:0] far_data [FAR_HISTORY];
  int           far_line [FAR_HISTORY];

  logic [127:0] far_trace_word = '0;
  int           far_trace_count = 0;
  bit           far_trace_held = 0;
  logic [127:0] far_assembly = '0;
  int           far_assembly_count = 0;
  logic [127:0] far_sent [$];
  logic [127:0] far_echo [$];
  int           far_trace_gap = 0;
  int           far_record = 0;
  bit           far_record_second = 0;
  logic [127:0] far_record_tail = '0;

  // Own records are key records with a running count as their time, so
  // every word the far end sends is distinct. A nonzero gap puts on average
  // that many idle words between records.
  function automatic logic [127:0] far_next_trace();
    logic [127:0] word = '0;
    logic [127:0] values;
    case (far_trace_mode)
      FAR_TRACE_OWN: begin
        if (far_record_second) begin
          word = far_record_tail;
          far_record_second = 0;
        end else if (far_trace_gap > 0 && $urandom_range(far_trace_gap) != 0) begin
          word = '0;
        end else begin
          values = {$urandom, $urandom, $urandom, $urandom};
          far_record++;
          word = {2'b01, 1'b0, 3'd1, 32'(far_record), values[79:0], 10'd0};
          far_record_tail = {2'b10, 1'b0, values[127:80], 77'd0};
          far_record_second = 1;
        end
      end
      FAR_TRACE_ECHO:
        if (far_echo.size() > 0)
          word = far_echo.pop_front();
      default:
        word = '0;
    endcase
    return word;
  endfunction

  function automatic logic [7:0] far_trace_byte();
    logic [7:0] value;
    if (far_trace_count == 0 && !far_trace_held) begin
      far_trace_word = far_next_trace();
      far_trace_held = 1;
    end
    value = far_trace_word[8*far_trace_count +: 8];
    far_trace_count++;
    if (far_trace_count == 16) begin
      far_trace_count = 0;
      far_trace_held = 0;
    end
    return value;
  endfunction

  function automatic void far_assemble(input logic [7:0] value);
    far_assembly[8*far_assembly_count +: 8] = value;
    far_assembly_count++;
    if (far_assembly_count == 16) begin
      if (far_assembly[127:126] == 2'b01 || far_assembly[127:126] == 2'b10)
        far_sent.push_back(far_assembly);
      far_assembly_count = 0;
    end
  endfunction

  function automatic void far_generate();
    int index = far_index(far_count);
    logic [127:0] word = '0;
    logic [7:0] value;
    int kind;
    int line = -1;
    if (!far_enable) begin
      kind = WORD_IDLE;
      far_started = 0;
    end else if (!far_started || (far_word_number >= ALIGN_WORDS && far_slot == 0)) begin
      kind = WORD_ALIGN;
      far_started = 1;
      far_word_number = 1;
      far_slot = 0;
      far_trace_count = 0;
      far_assembly_count = 0;
      far_aligns++;
    end else if (far_word_number % SKIP_WORDS == 0) begin
      kind = WORD_SKIP;
      far_word_number++;
    end else begin
      kind = WORD_DATA;
      line = far_slot + 256 * (far_round % 4);
      for (int i = 0; i < 16; i++)
        if (rx_table[far_slot][8*i+7]) begin
          word[8*i +: 8] = rx_link[line][8*i +: 8];
        end else begin
          value = (far_trace_mode == FAR_TRACE_FILE) ? rx_link[line][8*i +: 8] : far_trace_byte();
          word[8*i +: 8] = value;
          far_assemble(value);
        end
      if (far_slot == slots - 1) begin
        far_slot = 0;
        far_round++;
      end else begin
        far_slot++;
      end
      far_word_number++;
    end
    far_kind[index] = 3'(kind);
    far_data[index] = word;
    far_line[index] = line;
    far_count++;
  endfunction

  task automatic restart_far_end(input int idle_words);
    far_enable = 0;
    repeat (idle_words) @(posedge core_clk);
    far_enable = 1;
  endtask

  for (genvar lane = 0; lane < 4; lane++) begin : far_lane
    always @(posedge rx_clk[lane]) begin
      longint index;
      int slot;
      lane_edges[lane] = lane_edges[lane] + 1;
      index = lane_edges[lane] + lane_offset[lane] - longint'(lane_skew[lane]);
      if (index < 0 || index + longint'(FAR_HISTORY) < far_count) begin
        lane_rx_ctrl[lane] <= 1'b1;
        lane_rx_data[lane] <= 32'h0000_0007;
        lane_rx_index[lane] <= '1;
      end else begin
        while (far_count <= index)
          far_generate();
        slot = far_index(index);
        case (int'(far_kind[slot]))
          WORD_DATA: begin
            lane_rx_ctrl[lane] <= 1'b0;
            lane_rx_data[lane] <= far_data[slot][32*lane +: 32];
          end
          WORD_SKIP: begin
            lane_rx_ctrl[lane] <= 1'b1;
            lane_rx_data[lane] <= 32'h0000_001C;
          end
          WORD_ALIGN: begin
            lane_rx_ctrl[lane] <= 1'b1;
            lane_rx_data[lane] <= {22'd0, 2'(lane), 8'h7C};
          end
          default: begin
            lane_rx_ctrl[lane] <= 1'b1;
            lane_rx_data[lane] <= 32'h0000_0007;
          end
        endcase
        lane_rx_index[lane] <= 32'(index);
      end
    end
  end

  //--------------------------------------------------------------------------
  // Front-end cycle model: elastic buffers with their reset handshake, and
  // deskew, from the front-end timing of the interface. It gives the pop
  // edge of every word.
  //--------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0]  kind;
    logic [31:0] index;
  } model_word_t;

  model_word_t model_input [4];
  model_word_t model_buffer [4][8];
  int          model_wptr [4] = '{default: 0};
  int          model_rptr [4] = '{default: 0};
  int          model_rptr_rx1 [4] = '{default: 0};
  int          model_rptr_rx2 [4] = '{default: 0};
  int          model_wptr_core1 [4] = '{default: 0};
  int          model_wptr_core2 [4] = '{default: 0};
  model_word_t model_output [4];
  model_word_t model_fifo [4][FIFO_ROOM];
  int          model_fifo_head [4] = '{default: 0};
  int          model_fifo_count [4] = '{default: 0};
  bit          model_found [4] = '{default: 0};
  bit          model_aligned = 0;
  bit          model_enabled = 0;
  bit          model_optional = 0;
  int          model_losses = 0;
  string       model_loss_reason = "";
  int          model_align_pops = 0;
  int          deskew_depth = 0;

  // Elastic buffer reset handshake, bits (stop, clear), with each side's
  // reset synchronizer and its view of the other side's state
  localparam logic [1:0] HANDSHAKE_RUN     = 2'b00;
  localparam logic [1:0] HANDSHAKE_SETTLE  = 2'b01;
  localparam logic [1:0] HANDSHAKE_STOP    = 2'b10;
  localparam logic [1:0] HANDSHAKE_CLEARED = 2'b11;

  logic [1:0]  rx_reset_sync [4] = '{default: 2'b00};
  logic [1:0]  rx_state [4] = '{default: HANDSHAKE_STOP};
  logic [1:0]  rx_state_sent [4] = '{default: HANDSHAKE_STOP};
  logic [1:0]  rx_view1 [4] = '{default: 2'b00};
  logic [1:0]  rx_view2 [4] = '{default: 2'b00};
  int          rx_stop_age [4] = '{default: 0};
  logic [1:0]  core_reset_sync = 2'b00;
  logic [1:0]  core_state [4] = '{default: HANDSHAKE_STOP};
  logic [1:0]  core_state_sent [4] = '{default: HANDSHAKE_STOP};
  logic [1:0]  core_view1 [4] = '{default: 2'b00};
  logic [1:0]  core_view2 [4] = '{default: 2'b00};
  int          core_stop_age [4] = '{default: 0};
  bit          model_running [4] = '{default: 0};
  bit          model_running_last [4] = '{default: 0};

  int          pop_kind [POP_HISTORY];
  int          pop_line [POP_HISTORY];
  bit          pop_optional [POP_HISTORY];

  longint      measure_from = -1;
  longint      measure_to = -1;
  longint      rx_moved = 0;
  longint      rx_payload = 0;
  longint      rx_lost = 0;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      model_input[lane] = '{kind: 3'(WORD_IDLE), index: '1};
      model_output[lane] = '{kind: 3'(WORD_HOLE), index: '1};
    end
    for (int i = 0; i < POP_HISTORY; i++) begin
      pop_kind[i] = WORD_HOLE;
      pop_line[i] = -1;
      pop_optional[i] = 0;
    end
  end

  // Seven cycles in stop out of reset are counted however stop was entered,
  // because a stale stop bit can follow any pass through cleared.
  function automatic logic [1:0] handshake_next(input logic [1:0] state, input logic [1:0] other,
                                                input bit waited);
    case (state)
      HANDSHAKE_RUN:     return other[1] ? HANDSHAKE_STOP : HANDSHAKE_RUN;
      HANDSHAKE_STOP:    return (other[1] && waited) ? HANDSHAKE_CLEARED : HANDSHAKE_STOP;
      HANDSHAKE_CLEARED: return other[0] ? HANDSHAKE_SETTLE : HANDSHAKE_CLEARED;
      default:    return other == HANDSHAKE_STOP ? HANDSHAKE_STOP : (other[1] ? HANDSHAKE_SETTLE : HANDSHAKE_RUN);
    endcase
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : model_rx
    always @(posedge rx_clk[lane]) begin
      int kind;
      bit in_reset;
      bit clear;
      kind = int'(model_input[lane].kind);
      in_reset = !rx_reset_sync[lane][1];
      clear = !in_reset && rx_state[lane] == HANDSHAKE_STOP && rx_stop_age[lane] == 7 && rx_view2[lane][1];
      if (clear) begin
        model_wptr[lane] <= 0;
      end else if (!in_reset && !rx_state[lane][1] &&
                   (kind == WORD_DATA || kind == WORD_ALIGN ||
                    (kind == WORD_SKIP && model_wptr[lane] - model_rptr_rx2[lane] < 4))) begin
        model_buffer[lane][model_wptr[lane] % 8] <= model_input[lane];
        model_wptr[lane] <= model_wptr[lane] + 1;
      end
      model_input[lane] <= '{kind: 3'(lane_kind(lane_rx_ctrl[lane], lane_rx_data[lane], lane)),
                             index: lane_rx_index[lane]};

      // Handshake
      if (in_reset) begin
        rx_state[lane] <= HANDSHAKE_STOP;
        rx_state_sent[lane] <= HANDSHAKE_STOP;
        rx_stop_age[lane] <= 0;
        rx_view1[lane] <= 2'b00;
        rx_view2[lane] <= 2'b00;
        model_rptr_rx1[lane] <= 0;
        model_rptr_rx2[lane] <= 0;
      end else begin
        rx_state[lane] <= handshake_next(rx_state[lane], rx_view2[lane], rx_stop_age[lane] == 7);
        rx_state_sent[lane] <= rx_state[lane];
        if (rx_state[lane] != HANDSHAKE_STOP)
          rx_stop_age[lane] <= 0;
        else if (rx_stop_age[lane] < 7)
          rx_stop_age[lane] <= rx_stop_age[lane] + 1;
        rx_view1[lane] <= core_state_sent[lane];
        rx_view2[lane] <= rx_view1[lane];
        model_rptr_rx1[lane] <= model_rptr[lane];
        model_rptr_rx2[lane] <= model_rptr_rx1[lane];
      end
      rx_reset_sync[lane] <= {rx_reset_sync[lane][0], rst_rx_n[lane]};
    end
  end

  function automatic void model_flush();
    for (int lane = 0; lane < 4; lane++) begin
      model_fifo_count[lane] = 0;
      model_found[lane] = 0;
    end
    model_aligned = 0;
  endfunction

  function automatic void model_lose(input string reason);
    model_flush();
    model_losses++;
    model_loss_reason = reason;
  endfunction

  function automatic void model_push(input int lane, input model_word_t word);
    model_fifo[lane][(model_fifo_head[lane] + model_fifo_count[lane]) % FIFO_ROOM] = word;
    model_fifo_count[lane]++;
  endfunction

  always @(posedge core_clk) begin
    bit core_in_reset;
    bit running_fall;
    logic [1:0] next_state;
    bit all_held;
    bit all_align;
    bit any_align;
    bit new_align;
    bit overflow;
    int kind;
    int line;
    int skewed;
    model_word_t head;
    model_word_t word;

    // Write pointer synchronizers, buffer read and the core side of the
    // handshake. The core reset also clears rx_enable.
    core_in_reset = !core_reset_sync[1];
    if (core_in_reset)
      model_enabled = 0;
    running_fall = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (core_in_reset) begin
        model_wptr_core1[lane] <= 0;
        model_wptr_core2[lane] <= 0;
      end else begin
        model_wptr_core1[lane] <= model_wptr[lane];
        model_wptr_core2[lane] <= model_wptr_core1[lane];
      end
      if (!core_in_reset && core_state[lane] == HANDSHAKE_STOP && core_stop_age[lane] == 7 && core_view2[lane][1]) begin
        model_rptr[lane] <= 0;
        model_output[lane] <= '{kind: 3'(WORD_HOLE), index: '1};
      end else if (!core_in_reset && !core_state[lane][1] && model_wptr_core2[lane] != model_rptr[lane]) begin
        model_output[lane] <= model_buffer[lane][model_rptr[lane] % 8];
        model_rptr[lane] <= model_rptr[lane] + 1;
      end else begin
        model_output[lane] <= '{kind: 3'(WORD_HOLE), index: '1};
      end
      if (core_state[lane] == HANDSHAKE_RUN && rx_state[lane] == HANDSHAKE_RUN &&
          model_wptr[lane] - model_rptr[lane] > 8)
        fail($sformatf("bench model: elastic buffer of lane %0d overflows", lane));

      if (model_running_last[lane] && !model_running[lane])
        running_fall = 1;
      if (core_in_reset) begin
        core_state[lane] <= HANDSHAKE_STOP;
        core_state_sent[lane] <= HANDSHAKE_STOP;
        core_stop_age[lane] <= 0;
        core_view1[lane] <= 2'b00;
        core_view2[lane] <= 2'b00;
        model_running[lane] <= 0;
        model_running_last[lane] <= 0;
      end else begin
        next_state = handshake_next(core_state[lane], core_view2[lane], core_stop_age[lane] == 7);
        core_state[lane] <= next_state;
        core_state_sent[lane] <= core_state[lane];
        if (core_state[lane] != HANDSHAKE_STOP)
          core_stop_age[lane] <= 0;
        else if (core_stop_age[lane] < 7)
          core_stop_age[lane] <= core_stop_age[lane] + 1;
        core_view1[lane] <= rx_state_sent[lane];
        core_view2[lane] <= core_view1[lane];
        model_running[lane] <= next_state == HANDSHAKE_RUN;
        model_running_last[lane] <= model_running[lane];
      end
    end
    core_reset_sync <= {core_reset_sync[0], rst_core_n};

    // Pop from the FIFO contents held before this edge
    kind = WORD_HOLE;
    line = -1;
    if (!model_enabled) begin
      model_flush();
    end else begin
      all_held = 1;
      all_align = 1;
      any_align = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (model_fifo_count[lane] == 0) begin
          all_held = 0;
        end else begin
          head = model_fifo[lane][model_fifo_head[lane]];
          if (int'(head.kind) == WORD_ALIGN)
            any_align = 1;
          else
            all_align = 0;
        end
      end
      if (all_held && any_align && !all_align) begin
        model_lose("a pop with ALIGN on some lanes and data on others");
      end else if (all_held) begin
        head = model_fifo[0][model_fifo_head[0]];
        for (int lane = 0; lane < 4; lane++) begin
          if (!all_align && model_fifo[lane][model_fifo_head[lane]].index != head.index)
            fail("bench model: lanes popped words of different far-end indices");
          model_fifo_head[lane] = (model_fifo_head[lane] + 1) % FIFO_ROOM;
          model_fifo_count[lane]--;
        end
        if (all_align) begin
          kind = WORD_ALIGN;
          model_aligned = 1;
          model_align_pops++;
        end else begin
          kind = WORD_DATA;
          line = far_line[far_index(longint'(head.index))];
        end
      end

      // Writes from the buffer output registered at the previous edge
      new_align = 0;
      overflow = 0;
      for (int lane = 0; lane < 4; lane++) begin
        word = model_output[lane];
        if (int'(word.kind) == WORD_DATA || int'(word.kind) == WORD_ALIGN) begin
          if (!model_aligned && !model_found[lane]) begin
            if (int'(word.kind) == WORD_ALIGN) begin
              model_push(lane, word);
              model_found[lane] = 1;
              new_align = 1;
            end
          end else begin
            model_push(lane, word);
            if (model_fifo_count[lane] > deskew_depth + 3)
              overflow = 1;
          end
        end
      end
      if (overflow)
        model_lose("a write into a full deskew FIFO");
      else if (running_fall)
        model_lose("an elastic buffer left the running state");
      else if (!model_aligned && new_align && model_found[0] && model_found[1] &&
               model_found[2] && model_found[3]) begin
        skewed = -1;
        for (int lane = 0; lane < 4; lane++)
          if (model_fifo_count[lane] - 1 > deskew_depth)
            skewed = lane;
        if (skewed >= 0)
          model_lose($sformatf("lane %0d holds %0d words behind its ALIGN", skewed,
                               model_fifo_count[skewed] - 1));
      end
    end

    pop_kind[pop_index(cycle)] = kind;
    pop_line[pop_index(cycle)] = line;
    pop_optional[pop_index(cycle)] = model_optional;
    if (measure_from >= 0 && cycle >= measure_from && (measure_to < 0 || cycle < measure_to)) begin
      if (kind == WORD_DATA || kind == WORD_ALIGN)
        rx_moved++;
      if (kind == WORD_DATA)
        rx_payload++;
    end
  end

  //--------------------------------------------------------------------------
  // Fabric receive checker
  //--------------------------------------------------------------------------

  int     rx_latency = -1;
  longint rx_words_checked = 0;
  bit     checks_armed = 0;

  function automatic string rx_difference(input logic [583:0] seen, input logic [583:0] expected);
    for (int b = 0; b < 64; b++)
      if (seen[512 + b] != expected[512 + b] || seen[8*b +: 8] != expected[8*b +: 8])
        return $sformatf("fabric byte %0d is %s%02h, expected %s%02h", b,
                         seen[512 + b] ? "valid " : "invalid ", seen[8*b +: 8],
                         expected[512 + b] ? "valid " : "invalid ", expected[8*b +: 8]);
    return "the slot differs";
  endfunction

  always @(posedge core_clk) begin
    logic [583:0] seen;
    logic [583:0] expected;
    longint popped;
    int index;
    seen = {fab_rx_slot, fab_rx_valid, fab_rx_data};
    if (checks_armed) begin
      if (rx_latency < 0) begin
        if (seen != '0) begin
          for (int delay = 1; delay <= 8 && rx_latency < 0; delay++) begin
            popped = cycle - 1 - longint'(delay);
            index = pop_index(popped);
            if (popped >= 0 && pop_kind[index] == WORD_DATA && rx_expect[pop_line[index]] == seen)
              rx_latency = delay;
          end
          if (rx_latency < 0)
            fail($sformatf("fab_rx shows slot %0d, which matches no word popped in the last 8 cycles",
                           fab_rx_slot));
          else begin
            $display("[%s] receive latency measured: pop at edge %0d, fab_rx after edge %0d, %0d cycles",
                     test_name, cycle - 1 - longint'(rx_latency), cycle - 1, rx_latency);
            if (rx_latency != 4)
              fail($sformatf("receive latency is %0d cycles; the interface gives 4 from the deskew pop",
                             rx_latency));
            rx_words_checked++;
          end
        end
      end else begin
        popped = cycle - 1 - longint'(rx_latency);
        index = pop_index(popped);
        expected = (popped >= 0 && pop_kind[index] == WORD_DATA) ? rx_expect[pop_line[index]] : '0;
        // A word the model popped that never shows was a bubble of the design
        if (expected != '0 && seen == '0 && !pop_optional[index] && popped >= measure_from &&
            measure_from >= 0 && (measure_to < 0 || popped < measure_to))
          rx_lost++;
        if (seen != expected && !(pop_optional[index] && seen == '0))
          fail($sformatf("fab_rx after edge %0d: slot %0d, expected %s slot %0d: %s", cycle - 1,
                         fab_rx_slot, expected == '0 ? "nothing, not" : "word of",
                         expected[583:576], rx_difference(seen, expected)));
        else if (expected != '0 && seen == expected)
          rx_words_checked++;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Fabric transmit model
  //--------------------------------------------------------------------------

  typedef struct packed {
    longint sample_edge;
    int     slot;
    int     line;
  } fabric_word_t;

  fabric_word_t fabric_queue [$];
  int           fabric_round = 0;

  always @(posedge core_clk) begin
    int line;
    if (!checks_armed) begin
      fab_tx_data <= '0;
    end else if (fab_tx_ready) begin
      if (fab_tx_slot == 0)
        fabric_round++;
      if (int'(fab_tx_slot) >= slots)
        fail($sformatf("fab_tx_slot %0d is beyond the table length %0d", fab_tx_slot, slots));
      line = int'(fab_tx_slot) + 256 * (fabric_round % 4);
      fab_tx_data <= tx_fabric[line];
      fabric_queue.push_back('{sample_edge: cycle + 1, slot: int'(fab_tx_slot), line: line});
    end else begin
      if (fab_tx_slot != 0)
        fail($sformatf("fab_tx_slot is %0d while fab_tx_ready is low", fab_tx_slot));
      fab_tx_data <= {16{32'(cycle) ^ 32'h5A5A_A5A5}};
    end
  end

  //--------------------------------------------------------------------------
  // Far-end receiver: schedule, slot order, gathered bytes, our trace
  //--------------------------------------------------------------------------

  bit           link_running = 0;
  int           link_word_number = 0;
  int           link_slot = 0;
  int           tx_latency = -1;
  bit           link_stop_allowed = 0;
  bit           link_idle_allowed = 0;
  int           link_aligns = 0;
  longint       link_align_shown = -1;
  bit           link_first_after_align = 0;
  longint       link_words_checked = 0;
  logic [127:0] link_trace_word = '0;
  int           link_trace_count = 0;
  logic [127:0] link_received [$];
  bit           link_cut_pending = 0;
  logic [127:0] link_cut_word = '0;
  int           link_cut_bytes = 0;
  int           link_cuts = 0;
  int           link_cuts_resent = 0;
  longint       tx_moved = 0;
  longint       tx_payload = 0;

  function automatic int link_kind();
    int kinds [4];
    int ctrl_count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      kinds[lane] = lane_kind(lane_tx_ctrl[lane], lane_tx_data[lane], lane);
      if (lane_tx_ctrl[lane])
        ctrl_count++;
      if (kinds[lane] == WORD_IDLE && lane_tx_ctrl[lane] && lane_tx_data[lane] != 32'h7)
        return WORD_BAD;
    end
    if (ctrl_count == 0)
      return WORD_DATA;
    if (ctrl_count != 4 || kinds[1] != kinds[0] || kinds[2] != kinds[0] || kinds[3] != kinds[0])
      return WORD_BAD;
    return kinds[0];
  endfunction

  function automatic int link_expected_kind();
    if (link_word_number >= ALIGN_WORDS && link_slot == 0)
      return WORD_ALIGN;
    if (link_word_number % SKIP_WORDS == 0)
      return WORD_SKIP;
    return WORD_DATA;
  endfunction

  function automatic void link_no_fabric_due(input longint shown, input int kind);
    if (tx_latency >= 0 && fabric_queue.size() > 0 && fabric_queue[0].sample_edge + longint'(tx_latency) == shown) begin
      fail($sformatf("fabric word of slot %0d sampled at edge %0d was taken, but the link sent %s",
                     fabric_queue[0].slot, fabric_queue[0].sample_edge, kind_name(kind)));
      void'(fabric_queue.pop_front());
    end
  endfunction

  function automatic void link_trace_take(input logic [7:0] value);
    link_trace_word[8*link_trace_count +: 8] = value;
    link_trace_count++;
    if (link_trace_count < 16)
      return;
    link_trace_count = 0;
    if (link_cut_pending) begin
      logic [127:0] mask = (128'd1 << (8 * link_cut_bytes)) - 1;
      if ((link_trace_word & mask) != (link_cut_word & mask))
        fail($sformatf("the trace word cut by ALIGN after %0d bytes was not resent from byte 0",
                       link_cut_bytes));
      else if (link_trace_word[127:126] != 2'b00)
        link_cuts_resent++;
      link_cut_pending = 0;
    end
    if (link_trace_word[127:126] == 2'b01 || link_trace_word[127:126] == 2'b10) begin
      link_received.push_back(link_trace_word);
      if (far_trace_mode == FAR_TRACE_ECHO)
        far_echo.push_back(link_trace_word);
    end
  endfunction

  function automatic void link_trace_restart();
    if (link_trace_count > 0) begin
      link_cuts++;
      link_cut_pending = 1;
      link_cut_word = link_trace_word;
      link_cut_bytes = link_trace_count;
    end
    link_trace_count = 0;
  endfunction

  always @(posedge core_clk) begin
    int kind;
    int expected;
    int wrong_byte;
    longint shown;
    fabric_word_t entry;
    logic [127:0] word;
    kind = checks_armed ? link_kind() : WORD_IDLE;
    shown = cycle - 1;
    for (int lane = 0; lane < 4; lane++)
      word[32*lane +: 32] = lane_tx_data[lane];

    // Fabric words overdue on the link were lost
    while (tx_latency >= 0 && fabric_queue.size() > 0 &&
           fabric_queue[0].sample_edge + longint'(tx_latency) < shown) begin
      if (!link_stop_allowed)
        fail($sformatf("fabric word of slot %0d sampled at edge %0d never left on the link",
                       fabric_queue[0].slot, fabric_queue[0].sample_edge));
      void'(fabric_queue.pop_front());
    end

    if (measure_from >= 0 && shown >= measure_from && (measure_to < 0 || shown < measure_to)) begin
      if (kind == WORD_DATA || kind == WORD_SKIP || kind == WORD_ALIGN)
        tx_moved++;
      if (kind == WORD_DATA)
        tx_payload++;
    end

    case (kind)
      WORD_IDLE: begin
        if (link_running) begin
          if (link_stop_allowed || link_idle_allowed) begin
            link_running = 0;
            link_trace_count = 0;
            link_cut_pending = 0;
            if (link_stop_allowed)
              fabric_queue.delete();
          end else begin
            fail("the lanes sent IDLE while the transmit direction was running");
            link_running = 0;
          end
        end
        link_no_fabric_due(shown, kind);
      end

      WORD_ALIGN: begin
        if (link_running && link_expected_kind() != WORD_ALIGN)
          fail($sformatf("ALIGN sent at word %0d with the slot counter at %0d",
                         link_word_number, link_slot));
        if (link_running)
          link_trace_restart();
        else
          link_trace_count = 0;
        link_running = 1;
        link_word_number = 1;
        link_slot = 0;
        link_aligns++;
        link_align_shown = shown;
        link_first_after_align = 1;
        link_no_fabric_due(shown, kind);
      end

      WORD_SKIP: begin
        if (!link_running)
          fail("SKIP sent before the first ALIGN");
        else if (link_expected_kind() != WORD_SKIP)
          fail($sformatf("SKIP sent at word %0d, where the schedule gives %s", link_word_number,
                         kind_name(link_expected_kind())));
        link_word_number++;
        link_first_after_align = 0;
        link_no_fabric_due(shown, kind);
      end

      WORD_DATA: begin
        if (!link_running) begin
          fail("slot word sent before the first ALIGN after the direction started");
        end else begin
          expected = link_expected_kind();
          if (expected != WORD_DATA)
            fail($sformatf("slot word sent at word %0d, where the schedule gives %s",
                           link_word_number, kind_name(expected)));
          if (fabric_queue.size() == 0) begin
            fail($sformatf("slot word of slot %0d sent, but no fabric word was taken for it",
                           link_slot));
          end else begin
            entry = fabric_queue[0];
            if (tx_latency < 0) begin
              tx_latency = int'(shown - entry.sample_edge);
              $display("[%s] transmit latency measured: sampled at edge %0d, on the lanes after edge %0d, %0d cycles",
                       test_name, entry.sample_edge, shown, tx_latency);
              if (tx_latency != 4)
                fail($sformatf("transmit latency is %0d cycles; the interface gives 4", tx_latency));
            end
            if (link_first_after_align && entry.sample_edge + longint'(tx_latency) != link_align_shown + 1)
              fail("fab_tx_ready was high before the cycle that carries the first slot word after ALIGN");
            if (entry.sample_edge + longint'(tx_latency) != shown) begin
              fail($sformatf("slot word after edge %0d has no fabric word sampled %0d edges before",
                             shown, tx_latency));
            end else begin
              void'(fabric_queue.pop_front());
              if (entry.slot != link_slot)
                fail($sformatf("fab_tx_slot asked for slot %0d where the link sends slot %0d",
                               entry.slot, link_slot));
              wrong_byte = -1;
              for (int i = 0; i < 16; i++) begin
                if (!tx_table[link_slot][8*i+7])
                  link_trace_take(word[8*i +: 8]);
                else if (word[8*i +: 8] != tx_expect_link[entry.line][8*i +: 8] && wrong_byte < 0)
                  wrong_byte = i;
              end
              if (wrong_byte >= 0)
                fail($sformatf("slot %0d link byte %0d is %02h, expected %02h (line %0d)", link_slot,
                               wrong_byte, word[8*wrong_byte +: 8],
                               tx_expect_link[entry.line][8*wrong_byte +: 8], entry.line));
              link_words_checked++;
            end
          end
          link_slot = (link_slot == slots - 1) ? 0 : link_slot + 1;
          link_word_number++;
        end
        link_first_after_align = 0;
      end

      default: begin
        fail("the lanes carry an invalid or mixed control word");
        link_no_fabric_due(shown, kind);
      end
    endcase
  end

  //--------------------------------------------------------------------------
  // Probe and trigger drivers with their log
  //--------------------------------------------------------------------------

  int           probe_mode = PROBE_OFF;
  int           probe_gap = 16;
  int           burst_line = 0;
  longint       burst_first_edge = -1;
  logic [128:0] probe_log [PROBE_HISTORY];
  bit           probe_restart = 0;
  longint       probe_first_edge = -1;

  function automatic logic [127:0] change_words(input logic [127:0] value, input logic [7:0] mask);
    for (int w = 0; w < 8; w++)
      if (mask[w])
        value[16*w +: 16] = value[16*w +: 16] + 16'($urandom_range(1, 4095));
    return value;
  endfunction

  function automatic logic [7:0] random_mask(input int count);
    logic [7:0] mask = '0;
    while ($countones(mask) < count)
      mask[$urandom_range(7)] = 1'b1;
    return mask;
  endfunction

  always @(posedge core_clk) begin
    probe_log[probe_index(cycle)] = {probe_valid, probe_data};
    if (probe_valid && probe_restart) begin
      probe_first_edge = cycle;
      probe_restart = 0;
    end

    case (probe_mode)
      PROBE_SPARSE: begin
        probe_valid <= ($urandom_range(15) != 0);
        if ($urandom_range(probe_gap - 1) == 0)
          probe_data <= change_words(probe_data, random_mask($urandom_range(1, 3)));
      end
      PROBE_DENSE: begin
        probe_valid <= 1'b1;
        probe_data <= change_words(probe_data, random_mask($urandom_range(1, 8)));
      end
      PROBE_BURST: begin
        if (burst_line < burst_lines) begin
          if (burst_line == 0)
            burst_first_edge = cycle + 1;
          probe_valid <= probe_burst[burst_line][128];
          probe_data <= probe_burst[burst_line][127:0];
          trig_in <= probe_burst[burst_line][129];
          burst_line++;
        end else begin
          probe_valid <= 1'b0;
        end
      end
      PROBE_QUIET:
        probe_valid <= 1'b1;
      default:
        probe_valid <= 1'b0;
    endcase
  end

  //--------------------------------------------------------------------------
  // Resets and their output checks
  //--------------------------------------------------------------------------

  longint core_release_edge = -1;
  int     core_low_edges = 0;
  bit     core_reset_reported = 0;

  always @(posedge core_clk) begin
    if (rst_core_n) begin
      core_low_edges <= 0;
      core_reset_reported <= 0;
    end else begin
      core_low_edges <= core_low_edges + 1;
      if (core_low_edges >= 4 && !core_reset_reported) begin
        if (fab_tx_ready)
          fail("fab_tx_ready is high during the core reset");
        if ({fab_rx_slot, fab_rx_valid, fab_rx_data} != '0)
          fail("fab_rx_* are not zero during the core reset");
        if (link_kind() != WORD_IDLE)
          fail("the transmit lanes do not send IDLE during the core reset");
        if (fab_tx_ready || {fab_rx_slot, fab_rx_valid, fab_rx_data} != '0 || link_kind() != WORD_IDLE)
          core_reset_reported <= 1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // APB master
  //--------------------------------------------------------------------------

  // Signals change on the falling pclk edge, so the setup phase is sampled at
  // the first rising edge after the call. Verilator lets a task's write at a
  // rising edge reach the flops of that same edge, so a task never drives a
  // port at an edge that samples it. An APB reset abandons the access.
  task automatic apb_access(input bit write, input int address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done);
    int waits = 0;
    done = 0;
    error = 0;
    rdata = '0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = 16'(address);
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!done) begin
      @(posedge pclk);
      if (!rst_apb_n)
        break;
      if (apb_pready) begin
        done = 1;
        rdata = apb_prdata;
        error = apb_pslverr;
      end else if (++waits > 400) begin
        fail($sformatf("APB %s of %04h hangs: no apb_pready within 400 pclk cycles",
                       write ? "write" : "read", address));
        break;
      end
    end
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // A master that breaks APB3: address, direction and write data change with
  // the access phase and stay changed until apb_pready. Two idle pclk cycles
  // ahead let the handshake settle, so the bridge samples the first cycle.
  task automatic apb_access_moved(input bit write, input int address, input logic [31:0] wdata,
                                  input int moved_address, input logic [31:0] moved_wdata,
                                  output logic [31:0] rdata, output bit error);
    int waits = 0;
    error = 0;
    rdata = '0;
    wait_pclk(2);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = 16'(address);
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_pwrite = !write;
    apb_paddr = 16'(moved_address);
    apb_pwdata = moved_wdata;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (++waits > 400) begin
        fail($sformatf("APB access of %04h moved to %04h hangs", address, moved_address));
        break;
      end
    end
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(input int address, input logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    bit done;
    apb_access(1, address, value, ignored, error, done);
    if (done && error)
      fail($sformatf("APB write of %08h to %04h ended with an error", value, address));
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    bit error;
    bit done;
    apb_access(0, address, '0, value, error, done);
    if (done && error)
      fail($sformatf("APB read of %04h ended with an error", address));
  endtask

  task automatic write_entry(input int base, input int entry, input logic [127:0] value);
    for (int k = 0; k < 4; k++)
      reg_write(base + 16 * entry + 4 * k, value[32*k +: 32]);
  endtask

  task automatic read_entry(input int base, input int entry, output logic [127:0] value);
    for (int k = 0; k < 4; k++)
      reg_read(base + 16 * entry + 4 * k, value[32*k +: 32]);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  //--------------------------------------------------------------------------
  // Trace decoding
  //--------------------------------------------------------------------------

  longint time_offset = 0;
  bit     time_offset_known = 0;
  longint expected_trigger_edge = -1;

  typedef struct {
    int     records;
    int     samples;
    int     keys;
    int     overflows;
    int     overflow_total;
    int     triggers;
    longint trigger_edge;
    int     trigger_index;
    int     gaps;
    int     problems;
    longint last_edge;
    logic [127:0] value;
    bit     synced;
  } decode_result_t;

  function automatic int missed_samples(input longint from_edge, input longint to_edge,
                                        input logic [127:0] value, output longint first_missed);
    int missed = 0;
    logic [128:0] logged;
    first_missed = -1;
    for (longint edge_number = from_edge + 1; edge_number < to_edge; edge_number++) begin
      logged = probe_log[probe_index(edge_number)];
      if (logged[128] && logged[127:0] != value) begin
        missed++;
        if (first_missed < 0)
          first_missed = edge_number;
      end
    end
    return missed;
  endfunction

  function automatic void decode_problem(inout decode_result_t result, input string where,
                                         input string reason);
    result.problems++;
    if (result.problems <= 6)
      fail($sformatf("%s: %s", where, reason));
  endfunction

  function automatic bit sample_matches(inout decode_result_t result, input string where,
                                        input longint edge_number, input logic [127:0] value,
                                        input string record);
    logic [128:0] logged;
    if (edge_number < 0 || edge_number >= cycle || cycle - edge_number >= longint'(PROBE_HISTORY)) begin
      decode_problem(result, where, $sformatf("%s time maps to edge %0d, outside the probe log",
                                              record, edge_number));
      return 0;
    end
    logged = probe_log[probe_index(edge_number)];
    if (!logged[128]) begin
      decode_problem(result, where, $sformatf("%s at edge %0d, but probe_valid was low there",
                                              record, edge_number));
      return 0;
    end
    if (logged[127:0] != value) begin
      decode_problem(result, where, $sformatf("%s at edge %0d decodes to %032h, the probe had %032h",
                                              record, edge_number, value, logged[127:0]));
      return 0;
    end
    return 1;
  endfunction

  // Local records against the probe log. The stream starts at its first key
  // record unless from_start, where that key must be the first sample.
  // allow_gaps accepts the egress rule: after a skipped word the stream
  // resumes at a key record.
  function automatic decode_result_t decode_local(input logic [127:0] words [$], input string where,
                                                  input bit from_start, input bit allow_gaps);
    decode_result_t result;
    int i = 0;
    bit first_key = 1;
    bit overflow_pending = 0;
    int overflow_count = 0;
    int since_key = 0;
    logic [127:0] value = '0;
    longint last_edge = 0;
    result.records = 0;
    result.samples = 0;
    result.keys = 0;
    result.overflows = 0;
    result.overflow_total = 0;
    result.triggers = 0;
    result.trigger_edge = -1;
    result.trigger_index = -1;
    result.gaps = 0;
    result.problems = 0;
    result.last_edge = -1;
    result.value = '0;
    result.synced = 0;

    while (i < words.size()) begin
      logic [127:0] word = words[i];
      logic [127:0] tail = (i + 1 < words.size()) ? words[i + 1] : '0;
      int rtype = int'(word[124:122]);
      int length = 1;
      int count;
      int field;
      longint edge_number;
      longint first_missed;
      int missed;
      logic [127:0] next;
      bit justified;

      if (word[127:126] != 2'b01) begin
        if (result.synced && word[127:126] != 2'b10)
          decode_problem(result, where, $sformatf("word %0d has kind %b", i, word[127:126]));
        else if (result.synced)
          decode_problem(result, where, $sformatf("word %0d is a continuation without a first word", i));
        i++;
        continue;
      end
      if (rtype == 1 || (rtype == 0 && $countones(word[121:114]) > 6))
        length = 2;
      if (i + length > words.size())
        break;
      if (length == 2 && tail[127:126] != 2'b10) begin
        if (result.synced && !(allow_gaps && tail[127:126] == 2'b01 && tail[124:122] == 3'd1))
          decode_problem(result, where, $sformatf("record at word %0d lacks its continuation", i));
        else if (result.synced)
          result.gaps++;
        i++;
        continue;
      end
      if (!result.synced) begin
        if (rtype != 1) begin
          if (from_start)
            decode_problem(result, where, $sformatf("the stream starts with record type %0d, not a key",
                                                    rtype));
          i += length;
          continue;
        end
        result.synced = 1;
      end

      case (rtype)
        0: begin
          logic [7:0] bitmap = word[121:114];
          count = $countones(bitmap);
          edge_number = last_edge + longint'(word[113:98]);
          next = value;
          field = 0;
          if (bitmap == 0)
            decode_problem(result, where, $sformatf("sample record at word %0d has an empty bitmap", i));
          if (overflow_pending)
            decode_problem(result, where, "an overflow record is not followed by a key record");
          for (int w = 0; w < 8; w++)
            if (bitmap[w]) begin
              next[16*w +: 16] = (field < 6) ? word[97 - 16*field -: 16] : tail[124 - 16*(field - 6) -: 16];
              if (next[16*w +: 16] == value[16*w +: 16])
                decode_problem(result, where, $sformatf("sample record at word %0d names unchanged word %0d",
                                                        i, w));
              field++;
            end
          for (int f = count; f < 6; f++)
            if (word[97 - 16*f -: 16] != 0)
              decode_problem(result, where, $sformatf("sample record at word %0d has unused bits set", i));
          if (word[1:0] != 0 || (length == 2 && (tail[92:0] != 0 || (count == 7 && tail[108:93] != 0))))
            decode_problem(result, where, $sformatf("sample record at word %0d has unused bits set", i));
          missed = missed_samples(last_edge, edge_number, value, first_missed);
          if (missed > 0)
            decode_problem(result, where, $sformatf("%0d changed samples between edges %0d and %0d left no record, the first at edge %0d",
                                                    missed, last_edge, edge_number, first_missed));
          void'(sample_matches(result, where, edge_number, next, "sample record"));
          since_key++;
          if (since_key > 255)
            decode_problem(result, where, $sformatf("sample record %0d after a key record", since_key));
          value = next;
          last_edge = edge_number;
          result.samples++;
        end

        1: begin
          for (int w = 0; w < 5; w++)
            next[16*w +: 16] = word[89 - 16*w -: 16];
          for (int w = 5; w < 8; w++)
            next[16*w +: 16] = tail[124 - 16*(w - 5) -: 16];
          if (word[9:0] != 0 || tail[76:0] != 0)
            decode_problem(result, where, $sformatf("key record at word %0d has unused bits set", i));
          if (!time_offset_known) begin
            if (from_start && first_key && probe_first_edge >= 0) begin
              time_offset = probe_first_edge - longint'(word[121:90]);
              time_offset_known = 1;
              if (time_offset < core_release_edge || time_offset > core_release_edge + 4)
                fail($sformatf("%s: absolute time %0d at edge %0d counts from edge %0d, but the core left reset at edge %0d",
                               where, word[121:90], probe_first_edge, time_offset, core_release_edge));
            end else begin
              // Without the first sample, take the one offset after the core
              // reset release at which the key matches the probe log
              for (longint offset = core_release_edge; offset <= core_release_edge + 4; offset++)
                if (probe_log[probe_index(longint'(word[121:90]) + offset)] == {1'b1, next}) begin
                  if (time_offset_known)
                    decode_problem(result, where, "the key record matches the probe log at two time offsets");
                  time_offset = offset;
                  time_offset_known = 1;
                end
              if (!time_offset_known)
                decode_problem(result, where, "no time reference for the absolute time of a key record");
            end
          end
          edge_number = longint'(word[121:90]) + time_offset;
          if (first_key && from_start && edge_number != probe_first_edge)
            decode_problem(result, where, $sformatf("first key record is for edge %0d, the first sample was at edge %0d",
                                                    edge_number, probe_first_edge));
          if (!first_key) begin
            missed = missed_samples(last_edge, edge_number, value, first_missed);
            justified = overflow_pending || since_key >= 255 || edge_number - last_edge > 65535;
            if (overflow_pending && missed != overflow_count && !(overflow_count == 65535 && missed > 65535))
              decode_problem(result, where, $sformatf("overflow record counts %0d dropped samples, the probe log shows %0d between edges %0d and %0d",
                                                      overflow_count, missed, last_edge, edge_number));
            else if (!overflow_pending && missed > 0) begin
              if (allow_gaps)
                result.gaps++;
              else
                decode_problem(result, where, $sformatf("%0d changed samples between edges %0d and %0d left no record, the first at edge %0d",
                                                        missed, last_edge, edge_number, first_missed));
            end
            if (!justified && !allow_gaps)
              decode_problem(result, where, $sformatf("key record at word %0d after %0d samples, with no overflow and a delta of %0d",
                                                      i, since_key, edge_number - last_edge));
          end
          void'(sample_matches(result, where, edge_number, next, "key record"));
          value = next;
          last_edge = edge_number;
          since_key = 0;
          overflow_pending = 0;
          first_key = 0;
          result.keys++;
        end

        2: begin
          overflow_pending = 1;
          overflow_count = int'(word[121:106]);
          result.overflows++;
          result.overflow_total += overflow_count;
          if (word[105:0] != 0)
            decode_problem(result, where, $sformatf("overflow record at word %0d has unused bits set", i));
        end

        3: ;

        4: begin
          edge_number = longint'(word[121:90]) + time_offset;
          if (word[89:0] != 0)
            decode_problem(result, where, $sformatf("trigger record at word %0d has unused bits set", i));
          result.triggers++;
          result.trigger_edge = edge_number;
          result.trigger_index = i;
          if (expected_trigger_edge >= 0 && edge_number != expected_trigger_edge)
            decode_problem(result, where, $sformatf("trigger record gives edge %0d, the request was sampled at edge %0d",
                                                    edge_number, expected_trigger_edge));
        end

        default:
          decode_problem(result, where, $sformatf("word %0d has record type %0d", i, rtype));
      endcase
      result.records++;
      i += length;
    end
    result.last_edge = last_edge;
    result.value = value;
    if (!result.synced)
      decode_problem(result, where, "no key record to start decoding from");
    return result;
  endfunction

  // Every change after the last decoded record must still be in flight
  function automatic void check_tail(input decode_result_t result, input string where,
                                     input longint until_edge);
    longint first_missed;
    int missed = missed_samples(result.last_edge, until_edge, result.value, first_missed);
    if (missed > 0)
      fail($sformatf("%s: %0d changed samples after edge %0d never arrived, the first at edge %0d",
                     where, missed, result.last_edge, first_missed));
  endfunction

  // Downstream words against what the far end sent, with drop records
  function automatic void check_downstream(input logic [127:0] words [$], input string where);
    int position = -1;
    int dropped = 0;
    int next;
    logic [127:0] word;
    for (int i = 0; i < words.size(); i++) begin
      word = words[i];
      if (word[127:126] == 2'b01 && word[124:122] == 3'd3) begin
        dropped += int'(word[121:106]);
        continue;
      end
      if (position < 0) begin
        for (int j = 0; j < far_sent.size() && position < 0; j++)
          if (far_sent[j] == word)
            position = j;
        if (position < 0) begin
          fail($sformatf("%s: downstream word %0d (%032h) was never sent by the far end", where, i, word));
          return;
        end
      end else begin
        next = position + 1 + dropped;
        if (next >= far_sent.size() || far_sent[next] != word) begin
          fail($sformatf("%s: downstream word %0d (%032h) is not the far end's word %0d", where, i, word, next));
          return;
        end
        position = next;
      end
      dropped = 0;
    end
  endfunction

  // Our trace at the far end against the local words in the ring. It must be
  // an exact subsequence that starts, and resumes after every skip, at the
  // first word of a key record. Returns the number of resumptions.
  function automatic int check_egress(input logic [127:0] received [$], input logic [127:0] local_words [$],
                                      input string where);
    int position = 0;
    int resumes = 0;
    int found;
    for (int i = 0; i < received.size(); i++) begin
      found = -1;
      for (int j = position; j < local_words.size() && found < 0; j++)
        if (local_words[j] == received[i])
          found = j;
      if (found < 0) begin
        fail($sformatf("%s: far-end word %0d (%032h) is not among the local ring words from %0d on", where,
                       i, received[i], position));
        return resumes;
      end
      if (i == 0 || found != position) begin
        if (received[i][127:126] != 2'b01 || received[i][124:122] != 3'd1) begin
          fail($sformatf("%s: the far end's copy %s at local ring word %0d (%032h), not at the first word of a key record",
                         where, i == 0 ? "starts" : "resumes after a skip", found, received[i]));
          return resumes;
        end
        if (i > 0)
          resumes++;
      end
      position = found + 1;
    end
    return resumes;
  endfunction

  function automatic int drop_total(input logic [127:0] words [$]);
    int total = 0;
    foreach (words[i])
      if (words[i][127:126] == 2'b01 && words[i][124:122] == 3'd3)
        total += int'(words[i][121:106]);
    return total;
  endfunction

  //--------------------------------------------------------------------------
  // Ring readout
  //--------------------------------------------------------------------------

  logic [127:0] ring_local [$];
  int           ring_local_address [$];
  logic [127:0] ring_down [$];
  int           ring_trig_ptr = -1;
  int           ring_wptr = 0;
  bit           ring_wrapped = 0;

  task automatic read_ring_word(input int address, output logic [127:0] word);
    for (int k = 0; k < 4; k++)
      reg_read(RING_BASE + 16 * address + 4 * k, word[32*k +: 32]);
  endtask

  // Reads the newest `limit` words and splits them by source
  task automatic collect_ring(input int limit);
    logic [31:0] status;
    logic [31:0] value;
    logic [127:0] word;
    int count;
    int start;
    int address;
    ring_local.delete();
    ring_local_address.delete();
    ring_down.delete();
    read_status(status);
    if (int'(status[5:4]) == STATE_RUNNING || int'(status[5:4]) == STATE_TRIGGERED) begin
      fail($sformatf("ring readout skipped: the ring state is %0d", status[5:4]));
      return;
    end
    ring_wrapped = status[6];
    reg_read(REG_RING_WPTR, value);
    ring_wptr = int'(value[9:0]);
    reg_read(REG_TRIG_PTR, value);
    ring_trig_ptr = int'(value[9:0]);
    count = ring_wrapped ? 1024 : ring_wptr;
    if (count > limit)
      count = limit;
    start = (ring_wptr - count + 1024) % 1024;
    for (int i = 0; i < count; i++) begin
      address = (start + i) % 1024;
      read_ring_word(address, word);
      if (word[127:126] == 2'b00 || word[127:126] == 2'b11)
        fail($sformatf("ring word %0d has kind %b, which is never written", address, word[127:126]));
      else if (word[127:126] == 2'b01 && word[124:122] == 3'd3)
        ring_down.push_back(word & ~(128'd1 << 125));
      else if (word[125])
        ring_down.push_back(word & ~(128'd1 << 125));
      else begin
        ring_local.push_back(word);
        ring_local_address.push_back(address);
      end
    end
    $display("[%s] ring read: %0d words ending at %0d (%0d local, %0d downstream)%s", test_name, count,
             ring_wptr, ring_local.size(), ring_down.size(), ring_wrapped ? ", wrapped" : "");
  endtask

  //--------------------------------------------------------------------------
  // Sequencing tasks
  //--------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic reset_everything();
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      rst_rx_n[lane] = 1'b0;
    wait_cycles(6);
    checks_armed = 1;
    wait_pclk(4);
    #(2.0);
    rst_apb_n = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      rst_rx_n[lane] = 1'b1;
    #(0.25);
    rst_core_n = 1'b1;
    core_release_edge = cycle;
    wait_pclk(2);
  endtask

  task automatic read_id();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:8] != 24'h52_54_58)
      fail($sformatf("ID reads %08h, expected 525458 in bits 31:8", id));
    deskew_depth = int'(id[7:0]);
    if (deskew_depth < 4 || deskew_depth > 16)
      fail($sformatf("DESKEW_DEPTH %0d is outside 4 to 16", deskew_depth));
  endtask

  task automatic write_tables(input int count);
    logic [127:0] readback;
    for (int entry = 0; entry < count; entry++) begin
      write_entry(RX_TABLE_BASE, entry, rx_table[entry]);
      write_entry(TX_TABLE_BASE, entry, tx_table[entry]);
    end
    read_entry(RX_TABLE_BASE, count - 1, readback);
    if (readback != rx_table[count - 1])
      fail($sformatf("receive table entry %0d reads back %032h", count - 1, readback));
    read_entry(TX_TABLE_BASE, 0, readback);
    if (readback != tx_table[0])
      fail($sformatf("transmit table entry 0 reads back %032h", readback));
  endtask

  task automatic configure(input int slot_count, input int post_count);
    slots = slot_count;
    write_tables(slot_count);
    reg_write(REG_SLOTS, slot_count - 1);
    reg_write(REG_POST_COUNT, post_count);
  endtask

  // The model starts its ALIGN hunt once the write has completed, so the far
  // end must not send ALIGN before then.
  task automatic write_ctrl(input logic [31:0] value);
    if (!value[0]) begin
      model_optional = 1;
      reg_write(REG_CTRL, value);
      wait_cycles(4);
      model_enabled = 0;
      wait_cycles(12);
      model_optional = 0;
    end else begin
      reg_write(REG_CTRL, value);
      model_enabled = 1;
    end
  endtask

  task automatic wait_aligned(input string where);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[0] && polls < 400);
    if (!status[0])
      fail($sformatf("%s: STATUS.aligned did not set within %0d polls (far end sent %0d ALIGNs)",
                     where, polls, far_aligns));
    else if (!model_aligned)
      fail($sformatf("%s: STATUS.aligned is set but the bench model is not aligned", where));
  endtask

  task automatic wait_link_running(input string where);
    int waited = 0;
    while (!link_running && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (!link_running)
      fail($sformatf("%s: the transmitter did not start with ALIGN within 2000 cycles", where));
  endtask

  task automatic wait_eb_running(input string where);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[11:8] != 4'hF && polls < 200);
    if (status[11:8] != 4'hF)
      fail($sformatf("%s: elastic buffers not running after %0d polls, STATUS %08h", where, polls, status));
  endtask

  // The request is held from one falling edge to the next, so exactly one
  // rising edge samples it
  task automatic pulse_trigger();
    @(negedge core_clk);
    trig_in = 1'b1;
    if (expected_trigger_edge < 0)
      expected_trigger_edge = cycle;
    @(negedge core_clk);
    trig_in = 1'b0;
  endtask

  // The edge that samples the trigger request is the first with probe_valid low
  task automatic quiet_trigger();
    @(negedge core_clk);
    probe_mode = PROBE_OFF;
    @(negedge core_clk);
    trig_in = 1'b1;
    if (expected_trigger_edge < 0)
      expected_trigger_edge = cycle;
    @(negedge core_clk);
    trig_in = 1'b0;
  endtask

  task automatic wait_stopped(input string where, input int post_count);
    logic [31:0] status;
    logic [31:0] value;
    int polls = 0;
    int trig_ptr;
    int wptr;
    do begin
      read_status(status);
      polls++;
    end while (int'(status[5:4]) != STATE_STOPPED && polls < 600);
    if (int'(status[5:4]) != STATE_STOPPED) begin
      fail($sformatf("%s: the trigger window did not close, ring state %0d after %0d polls",
                     where, status[5:4], polls));
      return;
    end
    reg_read(REG_TRIG_PTR, value);
    trig_ptr = int'(value[9:0]);
    reg_read(REG_RING_WPTR, value);
    wptr = int'(value[9:0]);
    ring_wptr = wptr;
    ring_trig_ptr = trig_ptr;
    if ((wptr - trig_ptr + 1024) % 1024 != (post_count + 1) % 1024)
      fail($sformatf("%s: RING_WPTR %0d is not TRIG_PTR %0d + POST_COUNT %0d + 1",
                     where, wptr, trig_ptr, post_count));
  endtask

  // Starts capture afresh: the first local record is then a key record
  task automatic restart_capture(input logic [31:0] control);
    probe_mode = PROBE_OFF;
    wait_cycles(40);
    write_ctrl(control & ~(CTRL_CAPTURE | CTRL_PROBE));
    wait_cycles(40);
    expected_trigger_edge = -1;
    probe_first_edge = -1;
    write_ctrl(control);
    wait_cycles(2);
    probe_restart = 1;
  endtask

  // Core edges from the launch of a CTRL write to the edge at which it takes
  // effect, measured on the first soft trigger
  int soft_latency = -1;

  // CTRL write with soft_trigger set. Two idle pclk cycles ahead let the last
  // handshake return low, so the bridge launches the write at the first pclk
  // edge with apb_psel, and launch is the first core edge after that. A
  // positive trig_delay also pulses trig_in for edge launch + trig_delay.
  task automatic soft_trigger_write(input logic [31:0] control, input int trig_delay,
                                    output longint launch, output longint done_edge);
    logic [31:0] ignored;
    bit error;
    bit done;
    wait_pclk(2);
    fork
      apb_access(1, REG_CTRL, control | CTRL_SOFT, ignored, error, done);
      begin
        wait(apb_psel);
        @(posedge pclk);
        launch = cycle;
        if (trig_delay > 0) begin
          do
            @(negedge core_clk);
          while (cycle < launch + longint'(trig_delay));
          trig_in = 1'b1;
          @(negedge core_clk);
          trig_in = 1'b0;
        end
      end
    join
    done_edge = cycle;
    require(done && !error, $sformatf("CTRL write of %08h ended with an error", control | CTRL_SOFT));
  endtask

  // Local trigger records in the last ring readout, and the index of the first
  function automatic int ring_triggers(output int first);
    int count = 0;
    first = -1;
    foreach (ring_local[i])
      if (ring_local[i][127:126] == 2'b01 && ring_local[i][124:122] == 3'd4) begin
        if (first < 0)
          first = i;
        count++;
      end
    return count;
  endfunction

  task automatic check_trigger_record(input decode_result_t result, input string where);
    if (result.triggers != 1) begin
      fail($sformatf("%s: %0d local trigger records in the ring, expected exactly one", where,
                     result.triggers));
    end else if (ring_local_address[result.trigger_index] != ring_trig_ptr) begin
      fail($sformatf("%s: trigger record at ring address %0d, TRIG_PTR is %0d", where,
                     ring_local_address[result.trigger_index], ring_trig_ptr));
    end
  endtask

  task automatic check_counter(input int address, input string name, input int low, input int high,
                               input int shift);
    logic [31:0] value;
    int count;
    reg_read(address, value);
    count = int'((value >> shift) & 32'hFFFF);
    if (count < low || count > high)
      fail($sformatf("%s is %0d, expected %0d to %0d", name, count, low, high));
  endtask

  task automatic note(input string text);
    $display("[%s] edge %0d: %s", test_name, cycle, text);
  endtask

  task automatic require(input bit condition, input string reason);
    if (!condition)
      fail(reason);
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  task automatic bring_up(input string rx_set, input string tx_set, input int slot_count,
                          input int post_count, input logic [31:0] control);
    load_receive(rx_set, rx_set == "sparse" ? "mixed" : rx_set);
    load_transmit(tx_set, tx_set == "sparse" ? "mixed" : tx_set);
    reset_everything();
    read_id();
    configure(slot_count, post_count);
    write_ctrl(control);
    if (control[4])
      probe_restart = 1;
  endtask

  task automatic finish_link_checks(input string where);
    require(rx_words_checked > 0, $sformatf("%s: no fabric receive word was checked", where));
    require(link_words_checked > 0,
            $sformatf("%s: no transmitted slot word was checked", where));
  endtask

  task automatic report_figures();
    longint window = measure_to - measure_from;
    longint tx_lost = window - tx_moved;
    longint lost = rx_lost > tx_lost ? rx_lost : tx_lost;
    $display("[%s] window edges %0d to %0d: receive %0d words (%0d slot, %0d lost), transmit %0d words (%0d slot, %0d lost)",
             test_name, measure_from, measure_to, rx_moved, rx_payload, rx_lost, tx_moved, tx_payload,
             tx_lost);
    $display("FIGURE link_gbps %0.3f", 128.0 * (1.0 - real'(lost) / real'(window)));
    $display("FIGURE payload_gbps %0.3f", 128.0 * (real'(rx_payload) < real'(tx_payload) ?
                                                   real'(rx_payload) : real'(tx_payload)) / real'(window));
    $display("FIGURE rx_latency_cycles %0d", rx_latency);
    $display("FIGURE tx_latency_cycles %0d", tx_latency);
    if (rx_latency < 0 || tx_latency < 0)
      fail("a latency figure could not be measured");
  endtask

  // Sustained traffic in both directions, with trace both ways
  task automatic test_workload();
    logic [31:0] control = CTRL_RX | CTRL_TX | CTRL_CAPTURE | CTRL_FORWARD | CTRL_PROBE;
    decode_result_t local_result;
    decode_result_t egress_result;
    logic [31:0] value;
    int waited = 0;
    far_trace_mode = FAR_TRACE_OWN;
    bring_up("mixed", "mixed", 256, 64, control);
    probe_gap = 8;
    probe_mode = PROBE_SPARSE;
    restart_far_end(8);
    wait_aligned("workload");
    wait_link_running("workload");
    wait_cycles(200);

    @(negedge core_clk);
    measure_from = cycle;
    while ((model_align_pops < 2 || link_aligns < 2) && waited < 40000) begin
      wait_cycles(100);
      waited += 100;
    end
    wait_cycles(300);
    @(negedge core_clk);
    measure_to = cycle;
    wait_cycles(6);
    require(model_align_pops >= 2 && link_aligns >= 2,
            "workload: the window did not cross a periodic ALIGN in both directions");
    report_figures();

    // The far end's copy of our trace, complete once the egress has drained
    probe_mode = PROBE_OFF;
    wait_cycles(600);
    reg_read(REG_EGRESS_SKIPS, value);
    egress_result = decode_local(link_received, "workload, trace at the far end", 1, value[15:0] != 0);
    if (egress_result.gaps > 0 && value[15:0] == 0)
      fail("workload: the far end's copy of our trace has gaps, but EGRESS_SKIPS is 0");
    if (value[15:0] == 0)
      check_tail(egress_result, "workload, trace at the far end", cycle - 1);
    require(link_received.size() > 0, "workload: no trace word reached the far end");

    // A fresh capture keeps the readout short and starts it with a key record
    restart_capture(control);
    probe_mode = PROBE_SPARSE;
    wait_cycles(100);
    pulse_trigger();
    wait_stopped("workload", 64);
    probe_mode = PROBE_OFF;
    collect_ring(1024);
    local_result = decode_local(ring_local, "workload ring, local", 1, 0);
    check_trigger_record(local_result, "workload ring");
    check_downstream(ring_down, "workload ring, downstream");
    require(ring_down.size() > 0, "workload: no downstream word reached the ring");
    finish_link_checks("workload");
  endtask

  // Table of 200 slots across three ALIGNs
  task automatic test_slots200();
    int waited = 0;
    bring_up("mixed", "mixed", 200, 16, CTRL_RX | CTRL_TX);
    restart_far_end(8);
    wait_aligned("slots200");
    wait_link_running("slots200");
    while ((model_align_pops < 3 || link_aligns < 3) && waited < 60000) begin
      wait_cycles(200);
      waited += 200;
    end
    wait_cycles(400);
    require(model_align_pops >= 3 && link_aligns >= 3,
            $sformatf("slots200: %0d receive and %0d transmit ALIGNs, expected three each",
                      model_align_pops, link_aligns));
    require(rx_words_checked > 2 * 16000, $sformatf("slots200: only %0d receive words checked",
                                                     rx_words_checked));
    finish_link_checks("slots200");
  endtask

  // Our trace echoed back by the far end
  task automatic test_echo();
    logic [31:0] control = CTRL_RX | CTRL_TX | CTRL_CAPTURE | CTRL_FORWARD | CTRL_PROBE;
    decode_result_t local_result;
    far_trace_mode = FAR_TRACE_ECHO;
    bring_up("mixed", "mixed", 32, 48, control);
    probe_gap = 24;
    probe_mode = PROBE_SPARSE;
    restart_far_end(8);
    wait_aligned("echo");
    wait_cycles(1500);
    pulse_trigger();
    wait_stopped("echo", 48);
    probe_mode = PROBE_OFF;
    wait_cycles(600);
    collect_ring(1024);
    require(!ring_wrapped, "echo: the ring wrapped, so not every record can be counted");
    local_result = decode_local(ring_local, "echo ring, local", 1, 0);
    check_trigger_record(local_result, "echo ring");
    check_downstream(ring_down, "echo ring, downstream");
    void'(decode_local(link_received, "echo, trace at the far end", 1, 0));
    check_counter(REG_EGRESS_SKIPS, "EGRESS_SKIPS", 0, 0, 0);
    for (int i = 0; i < ring_local.size() && i < link_received.size(); i++)
      if (link_received[i] != ring_local[i]) begin
        fail($sformatf("echo: trace word %0d at the far end differs from local ring word %0d", i, i));
        break;
      end
    require(ring_down.size() > 0, "echo: no echoed word reached the ring");
    require(far_sent.size() <= link_received.size(),
            "echo: the far end sent back more words than it received");
    finish_link_checks("echo");
  endtask

  // Idle far end with free receive bytes
  task automatic test_idle_far();
    logic [31:0] control = CTRL_RX | CTRL_TX | CTRL_CAPTURE | CTRL_FORWARD | CTRL_PROBE;
    decode_result_t local_result;
    far_trace_mode = FAR_TRACE_IDLE;
    bring_up("sparse", "mixed", 32, 64, control);
    probe_gap = 8;
    probe_mode = PROBE_SPARSE;
    restart_far_end(8);
    wait_aligned("idle_far");
    wait_cycles(700);
    pulse_trigger();
    wait_stopped("idle_far", 64);
    probe_mode = PROBE_OFF;
    collect_ring(1024);
    local_result = decode_local(ring_local, "idle_far ring, local", 1, 0);
    check_trigger_record(local_result, "idle_far ring");
    require(ring_down.size() == 0,
            $sformatf("idle_far: %0d words reached the ring from an idle far end", ring_down.size()));
    check_counter(REG_OVERFLOWS, "OVERFLOWS downstream count", 0, 0, 16);
    require(link_received.size() > 0, "idle_far: none of our trace reached the far end");
    finish_link_checks("idle_far");
  endtask

  // Forwarding with no free transmit bytes: the egress fills and skips
  task automatic test_no_free_tx();
    logic [31:0] control = CTRL_RX | CTRL_TX | CTRL_CAPTURE | CTRL_FORWARD | CTRL_PROBE;
    decode_result_t local_result;
    far_trace_mode = FAR_TRACE_IDLE;
    bring_up("mixed", "design", 32, 64, control);
    probe_gap = 8;
    probe_mode = PROBE_SPARSE;
    restart_far_end(8);
    wait_aligned("no_free_tx");
    wait_cycles(700);
    pulse_trigger();
    wait_stopped("no_free_tx", 64);
    probe_mode = PROBE_OFF;
    collect_ring(1024);
    local_result = decode_local(ring_local, "no_free_tx ring, local", 1, 0);
    check_trigger_record(local_result, "no_free_tx ring");
    require(ring_down.size() == 0, "no_free_tx: downstream words in the ring from an idle far end");
    require(link_received.size() == 0, "no_free_tx: trace left on a table with no free bytes");
    check_counter(REG_EGRESS_SKIPS, "EGRESS_SKIPS", ring_local.size() - 16, 65535, 0);
    finish_link_checks("no_free_tx");
  endtask

  // Burst against its records, then overflow and a wrapped ring, then a
  // downstream flood
  task automatic test_overflow();
    logic [31:0] control = CTRL_RX | CTRL_TX | CTRL_CAPTURE | CTRL_PROBE;
    logic [31:0] flood_control = control | CTRL_FORWARD;
    decode_result_t burst_result;
    decode_result_t wrap_result;
    logic [31:0] value;
    logic [127:0] expected;
    longint base_time;
    int mismatches = 0;
    int dropped;
    int resumes;
    far_trace_mode = FAR_TRACE_IDLE;
    load_probe_case("burst");
    bring_up("mixed", "mixed", 16, 100, control);
    restart_far_end(8);
    wait_aligned("overflow");
    probe_restart = 0;

    // Burst phase
    restart_capture(control);
    probe_restart = 0;
    burst_line = 0;
    probe_mode = PROBE_BURST;
    while (burst_line < burst_lines)
      wait_cycles(50);
    probe_first_edge = burst_first_edge;
    wait_cycles(400);
    write_ctrl(control & ~CTRL_CAPTURE);
    collect_ring(1024);
    burst_result = decode_local(ring_local, "burst ring", 1, 0);
    base_time = burst_first_edge - time_offset;
    if (ring_local.size() != burst_records)
      fail($sformatf("burst: ring holds %0d local words, records_burst has %0d",
                     ring_local.size(), burst_records));
    for (int i = 0; i < burst_records && i < ring_local.size(); i++) begin
      expected = records_burst[i];
      if (expected[127:126] == 2'b01 && (expected[124:122] == 3'd1 || expected[124:122] == 3'd4))
        expected[121:90] = expected[121:90] + 32'(base_time);
      if (ring_local[i] != expected) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("burst: ring word %0d is %032h, records_burst gives %032h", i,
                         ring_local[i], expected));
      end
    end
    require(burst_result.overflows > 0, "burst: no overflow record in the ring");

    // Dense phase until the ring wraps, then the trigger window
    restart_capture(control);
    probe_mode = PROBE_DENSE;
    wait_cycles(2000);
    pulse_trigger();
    wait_stopped("overflow", 100);
    probe_mode = PROBE_OFF;
    collect_ring(160);
    require(ring_wrapped, "overflow: STATUS.wrapped is not set after 1,950 dense cycles");
    wrap_result = decode_local(ring_local, "overflow ring, wrapped", 0, 0);
    check_trigger_record(wrap_result, "overflow ring");
    require(wrap_result.overflows > 0, "overflow: no overflow record in the wrapped ring");
    reg_read(REG_OVERFLOWS, value);
    if (int'(value[15:0]) < wrap_result.overflow_total)
      fail($sformatf("OVERFLOWS counts %0d samples, the ring's overflow records alone give %0d",
                     value[15:0], wrap_result.overflow_total));

    // Downstream flood. Nearly every receive byte carries far-end trace while
    // dense probes keep the merge alternating, so both the downstream FIFO
    // and the egress overflow.
    far_enable = 0;
    write_ctrl(CTRL_TX);
    varied_receive_table(16);
    for (int entry = 0; entry < 16; entry++)
      write_entry(RX_TABLE_BASE, entry, rx_table[entry]);
    far_trace_mode = FAR_TRACE_OWN;
    far_trace_gap = 4;
    write_ctrl(flood_control & ~(CTRL_CAPTURE | CTRL_PROBE));
    restart_far_end(8);
    wait_aligned("overflow, flood");
    link_received.delete();
    restart_capture(flood_control);
    far_trace_gap = 0;
    probe_mode = PROBE_DENSE;
    wait_cycles(300);

    // A slower far end lets the last drop record through
    probe_mode = PROBE_OFF;
    far_trace_gap = 4;
    wait_cycles(100);
    write_ctrl(flood_control & ~CTRL_CAPTURE);
    collect_ring(1024);
    require(!ring_wrapped, "flood: the ring wrapped, so not every drop record can be counted");
    void'(decode_local(ring_local, "flood ring, local", 1, 0));
    check_downstream(ring_down, "flood ring, downstream");
    dropped = drop_total(ring_down);
    reg_read(REG_OVERFLOWS, value);
    require(int'(value[31:16]) == dropped,
            $sformatf("flood: OVERFLOWS counts %0d downstream words dropped, the ring's drop records give %0d",
                      value[31:16], dropped));
    require(dropped > 32, $sformatf("flood: only %0d downstream words dropped", dropped));
    resumes = check_egress(link_received, ring_local, "flood, trace at the far end");
    reg_read(REG_EGRESS_SKIPS, value);
    require(int'(value[15:0]) == ring_local.size() - link_received.size(),
            $sformatf("flood: EGRESS_SKIPS is %0d, but %0d of %0d local ring words never reached the far end",
                      value[15:0], ring_local.size() - link_received.size(), ring_local.size()));
    require(resumes > 0, "flood: the egress never skipped and resumed");
    note($sformatf("flood: %0d downstream words dropped, egress resumed %0d times", dropped, resumes));
    finish_link_checks("overflow");
  endtask

  // Trigger at the edge of the fit rule. Probes at full rate, with all eight
  // words changed, fill the local FIFO by one word a cycle, and trig_in comes
  // at an edge whose sample needs exactly the room left beside the trigger
  // record. The ring must hold that sample, as the model's ring words do. The
  // far end must send no trace, so that the merge takes a local word in every
  // cycle.
  task automatic trigger_fit_captures(input logic [31:0] control);
    string kinds [2] = '{"key", "sample"};
    string where;
    decode_result_t result;
    logic [127:0] expected;
    longint base_time;
    int trigger_index;
    int mismatches;
    reg_write(REG_POST_COUNT, 3);
    foreach (kinds[k]) begin
      where = {"trigger_fit, ", kinds[k]};
      load_probe_case({"trigger_", kinds[k]});
      restart_capture(control);
      probe_restart = 0;
      burst_line = 0;
      probe_mode = PROBE_BURST;
      while (burst_line < burst_lines)
        wait_cycles(10);
      probe_first_edge = burst_first_edge;
      expected_trigger_edge = burst_first_edge + burst_trigger_line;
      wait_stopped(where, 3);
      probe_mode = PROBE_OFF;
      collect_ring(1024);
      result = decode_local(ring_local, where, 1, 0);
      check_trigger_record(result, where);

      // Word by word against the model, from the trigger record on
      base_time = burst_first_edge - time_offset;
      trigger_index = -1;
      mismatches = 0;
      if (ring_local.size() != burst_records)
        fail($sformatf("%s: ring holds %0d local words, the model writes %0d", where, ring_local.size(),
                       burst_records));
      for (int i = 0; i < burst_records && i < ring_local.size(); i++) begin
        expected = records_burst[i];
        if (expected[127:126] == 2'b01 && (expected[124:122] == 3'd1 || expected[124:122] == 3'd4))
          expected[121:90] = expected[121:90] + 32'(base_time);
        if (expected[127:126] == 2'b01 && expected[124:122] == 3'd4)
          trigger_index = i;
        if (ring_local[i] != expected) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("%s: ring word %0d (%s) is %032h, the model writes %032h", where, i,
                           trigger_index < 0 ? "before the trigger record"
                                             : $sformatf("trigger record + %0d", i - trigger_index),
                           ring_local[i], expected));
        end
      end
      note($sformatf("%s: trig_in at edge %0d, %0d ring words, %0d differ from the model", where,
                     expected_trigger_edge, ring_local.size(), mismatches));
    end
  endtask

  // Skew of DESKEW_DEPTH words, then one more
  task automatic test_skew();
    logic [31:0] status;
    logic [31:0] control = CTRL_RX | CTRL_TX;
    int losses;
    bring_up("mixed", "mixed", 16, 16, control);
    lane_skew = '{0, deskew_depth, deskew_depth / 2, 1};
    restart_far_end(8);
    wait_aligned("skew");
    wait_cycles(400);
    read_status(status);
    require(status[0] && !status[1], $sformatf("skew %0d: STATUS %08h after alignment", deskew_depth, status));
    losses = model_losses;

    // Two holes on the late lane
    rx_pause[1] = 2;
    wait_cycles(400);
    read_status(status);
    require(status[0] && !status[1], $sformatf("skew %0d with two holes on the late lane: STATUS %08h",
                                                deskew_depth, status));
    require(model_losses == losses, $sformatf("bench model lost alignment: %s", model_loss_reason));

    // A third hole overflows the FIFO of lane 0 alone
    rx_pause[1] = 1;
    wait_cycles(100);
    read_status(status);
    require(status[1] && !status[0],
            $sformatf("skew %0d with three holes on the late lane: STATUS %08h, expected align_lost and not aligned",
                      deskew_depth, status));
    require(model_losses > losses, "bench model did not flag the third hole on the late lane");

    // One word more than DESKEW_DEPTH
    write_ctrl(CTRL_TX);
    far_enable = 0;
    wait_cycles(40);
    lane_offset[1] = lane_offset[1] + 3;
    lane_skew[1] = deskew_depth + 1;
    reg_write(REG_STATUS, 32'h6);
    read_status(status);
    require(!status[1], "STATUS.align_lost did not clear on a write of 1");
    losses = model_losses;
    write_ctrl(control);
    far_enable = 1;
    wait_cycles(300);
    read_status(status);
    require(status[1] && !status[0], $sformatf("skew %0d: STATUS %08h, expected align_lost and not aligned",
                                               deskew_depth + 1, status));
    require(model_losses > losses, "bench model did not flag the skew of DESKEW_DEPTH + 1");
    finish_link_checks("skew");
  endtask

  task automatic rx_lane_reset(input int lane, input int periods);
    logic [31:0] status;
    bit error;
    bit done;
    note($sformatf("rst_rx%0d_n low for %0d periods", lane, periods));
    model_optional = 1;
    rst_rx_n[lane] = 1'b0;
    #(rx_period * periods);
    rst_rx_n[lane] = 1'b1;
    apb_access(0, REG_STATUS, '0, status, error, done);
    require(done && !error, $sformatf("APB read right after rst_rx%0d_n ended with an error", lane));
    wait_cycles(30);
    model_flush();
    model_optional = 0;
    wait_eb_running($sformatf("rst_rx%0d_n", lane));
    read_status(status);
    require(status[1], $sformatf("STATUS.align_lost not set by rst_rx%0d_n, STATUS %08h", lane, status));
    reg_write(REG_STATUS, 32'h2);
    restart_far_end(8);
    wait_aligned($sformatf("after rst_rx%0d_n", lane));
    wait_cycles(300);
  endtask

  task automatic rx_lane_pulse(input int lane, input int periods);
    rst_rx_n[lane] = 1'b0;
    #(rx_period * periods);
    rst_rx_n[lane] = 1'b1;
  endtask

  // Short resets of one lane's receive side, a second one `gap` core cycles
  // after the first if gap is not negative, with the far end's ALIGN sent
  // `offset` ns after the first is asserted. The bench model follows the
  // handshake, so it knows whether the lane is writing again when the ALIGN
  // arrives and whether the lanes align on it.
  task automatic rx_reset_align(input int lane, input int periods, input int gap, input real offset);
    logic [31:0] status;
    note($sformatf("rst_rx%0d_n low for %0d periods%s, ALIGN sent %0.1f ns after it", lane, periods,
                   gap < 0 ? "" : $sformatf(" twice, %0d cycles apart", gap), offset));
    far_enable = 0;
    wait_cycles(20);
    fork
      begin
        rx_lane_pulse(lane, periods);
        if (gap >= 0) begin
          #(core_period * gap);
          rx_lane_pulse(lane, periods);
        end
      end
      begin
        #(offset);
        far_enable = 1;
      end
    join
    wait_cycles(80);
    read_status(status);
    if (status[0] != model_aligned)
      fail($sformatf("STATUS.aligned is %0d after the ALIGN that followed rst_rx%0d_n, the lane model gives %0d",
                     status[0], lane, model_aligned));
    if (model_aligned) begin
      note("the lanes aligned on that ALIGN");
    end else begin
      note("the lane missed that ALIGN, so the far end sends another");
      restart_far_end(8);
      wait_aligned($sformatf("after rst_rx%0d_n and a missed ALIGN", lane));
    end
    reg_write(REG_STATUS, 32'h2);
    wait_cycles(50);
  endtask

  task automatic core_reset(input int periods, input logic [31:0] control);
    note($sformatf("rst_core_n low for %0d periods", periods));
    model_optional = 1;
    link_stop_allowed = 1;
    @(posedge pclk);
    #(2.0);
    rst_core_n = 1'b0;
    #(core_period * periods);
    rst_core_n = 1'b1;
    core_restart(control);
  endtask

  // Checks and link bring-up once rst_core_n has been released
  task automatic core_restart(input logic [31:0] control);
    logic [31:0] value;
    logic [127:0] entry;
    bit error;
    bit done;
    core_release_edge = cycle;
    time_offset_known = 0;
    apb_access(0, REG_CTRL, '0, value, error, done);
    require(done && !error, "APB read right after rst_core_n ended with an error");
    require(value == 0, $sformatf("CTRL reads %08h after the core reset", value));
    wait_cycles(30);
    model_enabled = 0;
    model_flush();
    model_optional = 0;
    require(!link_running, "the transmitter did not stop during the core reset");
    link_stop_allowed = 0;
    read_entry(RX_TABLE_BASE, 3, entry);
    require(entry == rx_table[3], "receive table entry 3 changed across the core reset");
    wait_eb_running("core reset");
    reg_write(REG_SLOTS, slots - 1);
    write_ctrl(control);
    wait_link_running("after rst_core_n");
    restart_far_end(8);
    wait_aligned("after rst_core_n");
    wait_cycles(300);
  endtask

  // The shortest legal core reset, three periods from `phase` ns after a
  // core edge, while every cycle carries a changed sample. With trigger_late
  // the trigger request is sampled at the last edge before the reset acts.
  // The next capture must open with a key record for a sample taken after
  // capture was enabled again, timed from the release, with nothing from
  // before the reset.
  task automatic probe_core_reset(input real phase, input int lead, input bit trigger_late,
                                  input logic [31:0] control);
    logic [31:0] trace_control = control | CTRL_CAPTURE | CTRL_PROBE;
    logic [127:0] first;
    decode_result_t result;
    longint enable_from;
    longint enable_to;
    longint first_edge;
    string where = $sformatf("resets, capture after rst_core_n at %0.2f ns", phase);
    string trigger_note = "";

    if (trigger_late)
      trigger_note = ", trigger request at the last edge before it acts";
    restart_capture(trace_control);
    probe_mode = PROBE_DENSE;
    wait_cycles(lead);
    note($sformatf("rst_core_n low for 3 periods from %0.2f ns after an edge, in dense probe traffic%s", phase,
                   trigger_note));
    model_optional = 1;
    link_stop_allowed = 1;
    @(posedge core_clk);
    #(phase);
    rst_core_n = 1'b0;
    fork
      begin
        #(3.0 * core_period);
        rst_core_n = 1'b1;
      end
      if (trigger_late) begin
        @(posedge core_clk);
        @(negedge core_clk);
        trig_in = 1'b1;
        @(negedge core_clk);
        trig_in = 1'b0;
      end
    join
    core_restart(control);

    // Capture again with the probes still changing every cycle
    enable_from = cycle;
    write_ctrl(trace_control);
    enable_to = cycle;
    wait_cycles(10);
    probe_mode = PROBE_OFF;
    wait_cycles(40);
    write_ctrl(control);
    collect_ring(1024);
    if (ring_local.size() == 0) begin
      fail($sformatf("%s: no local record reached the ring", where));
      return;
    end
    first = ring_local[0];
    require(first[127:126] == 2'b01 && first[124:122] == 3'd1,
            $sformatf("%s: the first local ring word is %032h, not the first word of a key record", where, first));
    result = decode_local(ring_local, where, 0, 0);
    if (time_offset_known) begin
      first_edge = longint'(first[121:90]) + time_offset;
      require(first_edge > enable_from && first_edge <= enable_to,
              $sformatf("%s: the first key record is for edge %0d, outside the CTRL write from edge %0d to %0d",
                        where, first_edge, enable_from, enable_to));
    end
    require(result.triggers == 0, $sformatf("%s: %0d trigger records, and no trigger was requested since the reset",
                                            where, result.triggers));
    require(result.samples > 0, $sformatf("%s: no sample record after the first key record", where));
  endtask

  // Transmit restart after a core reset alone and after tx_enable toggles
  task automatic test_tx_restart();
    logic [31:0] control = CTRL_RX | CTRL_TX;
    int aligns;
    far_trace_mode = FAR_TRACE_IDLE;
    bring_up("mixed", "mixed", 16, 16, control);
    restart_far_end(8);
    wait_aligned("tx_restart");
    wait_cycles(300);
    aligns = link_aligns;
    core_reset(10, control);
    require(link_aligns == aligns + 1, "tx_restart: the transmitter did not restart with one ALIGN");

    // tx_enable cleared and set again: every word taken still leaves
    note("tx_enable cleared");
    link_idle_allowed = 1;
    reg_write(REG_CTRL, CTRL_RX);
    wait_cycles(40);
    require(!link_running, "tx_restart: the lanes did not go IDLE after tx_enable cleared");
    link_idle_allowed = 0;
    aligns = link_aligns;
    reg_write(REG_CTRL, control);
    wait_link_running("after tx_enable set");
    wait_cycles(300);
    require(link_aligns == aligns + 1, "tx_restart: the transmitter did not restart with ALIGN");
    finish_link_checks("tx_restart");
  endtask

  // Resets in mid-traffic
  task automatic test_resets();
    logic [31:0] control = CTRL_RX | CTRL_TX;
    real align_offsets [8] = '{11.0, 12.0, 13.0, 14.0, 15.0, 17.0, 20.0, 24.0};
    far_trace_mode = FAR_TRACE_IDLE;
    bring_up("mixed", "mixed", 32, 16, control);
    restart_far_end(8);
    wait_aligned("resets");
    wait_cycles(300);
    rx_lane_reset(1, 3);
    rx_lane_reset(3, 60);
    foreach (align_offsets[i])
      rx_reset_align(0, 3, -1, align_offsets[i]);
    rx_reset_align(0, 4, 6, 30.0);
    rx_reset_align(0, 3, 12, 34.0);
    core_reset(3, control);
    core_reset(50, control);

    // Shortest core reset in dense probe traffic, at four phases
    probe_core_reset(0.15, 40, 0, control);
    probe_core_reset(0.40, 75, 1, control);
    probe_core_reset(0.65, 120, 0, control);
    probe_core_reset(0.90, 33, 1, control);

    // Lane 0 reset inside a core reset, and another just after one
    fork
      core_reset(6, control);
      begin
        @(negedge rst_core_n);
        #(2.5);
        rx_lane_pulse(0, 8);
      end
    join
    fork
      core_reset(4, control);
      begin
        @(posedge rst_core_n);
        #(3.5);
        rx_lane_pulse(0, 3);
      end
    join
    require(link_aligns >= 3, "resets: the transmitter did not restart after each core reset");
    finish_link_checks("resets");
  endtask

  // One APB read of ID with the core reset asserted at a given phase
  task automatic apb_under_reset(input real delay, input real width, input bit must_fail);
    logic [31:0] data;
    bit error;
    bit done;
    @(posedge pclk);
    fork
      apb_access(0, REG_ID, '0, data, error, done);
      begin
        if (delay >= 0.0) begin
          #(delay);
          rst_core_n = 1'b0;
          #(width);
          rst_core_n = 1'b1;
        end
      end
    join
    if (!done)
      fail($sformatf("APB read with the core reset %0.1f ns into it did not complete", delay));
    else if (error && data != 0)
      fail($sformatf("APB read cut by the core reset returned %08h with its error", data));
    else if (!error && data[31:8] != 24'h52_54_58)
      fail($sformatf("APB read with the core reset %0.1f ns into it returned %08h without an error",
                     delay, data));
    else if (must_fail && !error)
      fail($sformatf("APB read during the core reset (%0.1f ns) ended without an error", delay));
    wait(rst_core_n);
    wait_pclk(2);
  endtask

  int sweep_offsets = 0;
  int sweep_errors = 0;
  int sweep_served = 0;

  function automatic bit all_parts_set(input logic [127:0] word);
    return word[31:0] != 0 && word[63:32] != 0 && word[95:64] != 0 && word[127:96] != 0;
  endfunction

  // Read of one part of a 128-bit word at `base`, with rst_core_n asserted
  // `offset` core periods after the first pclk edge with apb_psel, or not at
  // all for a negative offset. The part moves with the offset. `length` gives
  // the core periods from that edge to the end of the access.
  task automatic read_with_core_reset(input string what, input int base, input logic [127:0] word,
                                      input int offset, input int width, output int length);
    int part = offset < 0 ? 0 : offset % 4;
    logic [31:0] expected = word[32*part +: 32];
    logic [31:0] data;
    realtime started;
    realtime ended;
    bit error;
    bit done;

    // Two idle pclk cycles let the last handshake return low, so the bridge
    // launches the read at the first edge with apb_psel, which is offset 0.
    wait_pclk(2);
    fork
      begin
        apb_access(0, base + 4 * part, '0, data, error, done);
        ended = $realtime;
      end
      begin
        wait(apb_psel);
        @(posedge pclk);
        started = $realtime;
        if (offset >= 0) begin
          #(core_period * offset);
          rst_core_n = 1'b0;
          #(core_period * width);
          rst_core_n = 1'b1;
        end
      end
    join
    length = int'($ceil((ended - started) / core_period));
    if (offset < 0) begin
      require(done && !error && data == expected,
              $sformatf("%s part %0d without a core reset: error %0d, data %08h, expected %08h", what,
                        part, error, data, expected));
      return;
    end

    // Error with zero data, or the right data
    sweep_offsets++;
    if (!done)
      fail($sformatf("%s part %0d, core reset of %0d periods at offset %0d: the access did not complete",
                     what, part, width, offset));
    else if (error && data != 0)
      fail($sformatf("%s part %0d, core reset of %0d periods at offset %0d: error with data %08h", what,
                     part, width, offset, data));
    else if (!error && data != expected)
      fail($sformatf("%s part %0d, core reset of %0d periods at offset %0d: data %08h without an error, expected %08h",
                     what, part, width, offset, data, expected));
    if (done && error)
      sweep_errors++;
    else if (done)
      sweep_served++;

    // Next access undisturbed
    wait(rst_core_n);
    wait_pclk(2);
    apb_access(0, base + 4 * part, '0, data, error, done);
    require(done && !error && data == expected,
            $sformatf("%s part %0d after a core reset at offset %0d: error %0d, data %08h, expected %08h",
                      what, part, offset, error, data, expected));
  endtask

  // A core reset at every core cycle of the read and a few beyond its end,
  // at the shortest legal width and a long one. The reset clears CTRL and
  // keeps table and ring contents, so capture stays stopped and both
  // directions disabled, and every read remains legal without setup between
  // offsets.
  task automatic sweep_core_reset(input string what, input int base, input logic [127:0] word);
    int widths [2] = '{3, 20};
    int length;
    require(all_parts_set(word), $sformatf("%s is %032h, whose zero part hides a zero answer", what, word));
    read_with_core_reset(what, base, word, -1, 0, length);
    foreach (widths[i])
      for (int offset = 0; offset <= length + 4; offset++) begin
        int ignored;
        read_with_core_reset(what, base, word, offset, widths[i], ignored);
      end
  endtask

  // Core reset across APB accesses, and the register error rules
  task automatic test_apb_reset();
    logic [31:0] data;
    logic [127:0] entry;
    logic [127:0] staged;
    logic [127:0] kept;
    logic [127:0] written;
    logic [127:0] ring_sample;
    int ring_written;
    int ring_address;
    bit error;
    bit done;
    real delays [6] = '{0.5, 4.0, 9.0, 13.0, 21.0, 37.0};
    bring_up("mixed", "mixed", 8, 16, 32'h0);

    // Access entirely inside the reset
    rst_core_n = 1'b0;
    wait_cycles(20);
    apb_access(0, REG_ID, '0, data, error, done);
    require(done && error && data == 0,
            $sformatf("APB read during the core reset: done %0d, error %0d, data %08h", done, error, data));
    apb_access(1, REG_SLOTS, 32'h55, data, error, done);
    require(done && error, "APB write during the core reset did not end with an error");
    rst_core_n = 1'b1;
    wait_pclk(3);

    // Reset at several phases of a read
    foreach (delays[i]) begin
      apb_under_reset(delays[i], 4.0 * core_period, 0);
      apb_under_reset(delays[i], 40.0 * core_period, 0);
    end

    // Reset across a write. A write that ends with an error changed nothing,
    // and the reset clears SLOTS in any case; without an error the write may
    // also have landed after the reset.
    for (int phase = 0; phase < 5; phase++) begin
      @(posedge pclk);
      fork
        apb_access(1, REG_SLOTS, 32'hA5, data, error, done);
        begin
          #(11.0 + 6.0 * phase);
          rst_core_n = 1'b0;
          #(5.0 * core_period);
          rst_core_n = 1'b1;
        end
      join
      require(done, $sformatf("APB write cut by the core reset at phase %0d did not complete", phase));
      wait(rst_core_n);
      wait_pclk(2);
      reg_read(REG_SLOTS, data);
      require(data == 0 || (!error && data == 32'hA5),
              $sformatf("SLOTS reads %08h after a write that %s and a core reset", data,
                        error ? "ended with an error" : "completed"));
    end

    // Known ring content from a short capture
    reg_write(REG_CTRL, CTRL_CAPTURE | CTRL_PROBE);
    probe_mode = PROBE_DENSE;
    wait_cycles(400);
    probe_mode = PROBE_OFF;
    wait_cycles(40);
    reg_write(REG_CTRL, 32'h0);
    reg_read(REG_RING_WPTR, data);
    ring_written = int'(data[9:0]);
    require(ring_written > 320,
            $sformatf("only %0d ring words written by the capture before the reset sweep", ring_written));

    // The word under test lies in bank 1 and has no zero part, so a read of
    // bank 0, a read of address 0 where the write pointer rests after the
    // reset, or a zero answer without an error all show as wrong data.
    ring_address = 300;
    read_ring_word(ring_address, ring_sample);
    while (!all_parts_set(ring_sample) && ring_address < ring_written - 1) begin
      ring_address++;
      read_ring_word(ring_address, ring_sample);
    end
    read_ring_word(ring_address - 256, entry);
    require(all_parts_set(ring_sample) && ring_sample != entry,
            $sformatf("ring word %0d is %032h, with a zero part or equal to its bank 0 twin", ring_address,
                      ring_sample));
    read_ring_word(0, entry);
    require(ring_sample != entry && entry[127:126] == 2'b01 && entry[124:122] == 3'd1,
            $sformatf("ring word 0 is %032h, not a key record distinct from word %0d", entry, ring_address));
    require(rx_table[3] != rx_table[0] && tx_table[5] != tx_table[0],
            "table entries under test equal entry 0, so a read at the slot counter would go unseen");

    // Core reset at every cycle of a ring and a table read
    sweep_core_reset($sformatf("ring word %0d", ring_address), RING_BASE + 16 * ring_address, ring_sample);
    sweep_core_reset("receive table entry 3", RX_TABLE_BASE + 16 * 3, rx_table[3]);
    sweep_core_reset("transmit table entry 5", TX_TABLE_BASE + 16 * 5, tx_table[5]);
    $display("[%s] core reset sweep: %0d offsets, %0d ended with an error, %0d with data", test_name,
             sweep_offsets, sweep_errors, sweep_served);
    core_release_edge = cycle;

    // APB reset during an access, then an access in the first pclk cycle
    @(posedge pclk);
    fork
      apb_access(0, REG_ID, '0, data, error, done);
      begin
        #(13.0);
        rst_apb_n = 1'b0;
      end
    join
    wait_pclk(4);
    #(1.0);
    rst_apb_n = 1'b1;
    apb_access(0, REG_ID, '0, data, error, done);
    require(done && !error && data[31:8] == 24'h52_54_58,
            $sformatf("APB read in the first pclk cycle after rst_apb_n: done %0d, error %0d, data %08h",
                      done, error, data));
    reg_write(REG_SLOTS, 32'h07);
    reg_read(REG_SLOTS, data);
    require(data == 32'h07, $sformatf("SLOTS reads %08h after writing 7", data));

    // Unlisted addresses and read-only registers
    apb_access(0, 'h0024, '0, data, error, done);
    require(error && data == 0, "read of unlisted address 0024 did not end with an error and 0");
    apb_access(1, 'h3000, 32'h1234, data, error, done);
    require(error, "write to unlisted address 3000 did not end with an error");
    apb_access(1, REG_ID, 32'h0, data, error, done);
    require(!error, "write to the ID register ended with an error");
    reg_read(REG_ID, data);
    require(data[31:8] == 24'h52_54_58, "ID changed after a write");

    // Table access while its direction runs
    reg_write(REG_CTRL, CTRL_RX);
    apb_access(1, RX_TABLE_BASE + 16 * 2 + 12, 32'hFFFF_FFFF, data, error, done);
    require(error, "receive table write while receive is enabled did not end with an error");
    apb_access(0, RX_TABLE_BASE + 16 * 2, '0, data, error, done);
    require(error && data == 0, "receive table read while receive is enabled did not end with an error and 0");
    reg_write(REG_CTRL, 32'h0);
    read_entry(RX_TABLE_BASE, 2, entry);
    require(entry == rx_table[2], "receive table entry 2 changed by a refused write");

    // Ring access while capture runs
    reg_write(REG_CTRL, CTRL_CAPTURE);
    apb_access(0, RING_BASE + 16 * 5, '0, data, error, done);
    require(error && data == 0, "ring read while capture runs did not end with an error and 0");
    reg_write(REG_CTRL, 32'h0);
    apb_access(1, RING_BASE, 32'h1, data, error, done);
    require(error, "ring write did not end with an error");

    // Staging words outlive other accesses, and either table commits them
    staged = {$urandom, $urandom, $urandom, $urandom};
    for (int k = 0; k < 3; k++)
      reg_write(RX_TABLE_BASE + 16 * 100 + 4 * k, staged[32*k +: 32]);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_POST_COUNT, 32'h155);
    reg_write(REG_SLOTS, 32'h07);
    reg_read(REG_ID, data);
    reg_read(REG_STATUS, data);
    read_entry(TX_TABLE_BASE, 0, entry);
    reg_write(RX_TABLE_BASE + 16 * 100 + 12, staged[127:96]);
    read_entry(RX_TABLE_BASE, 100, entry);
    require(entry == staged, $sformatf("receive table entry 100 reads %032h, staged as %032h with other accesses between",
                                       entry, staged));
    staged = {$urandom, $urandom, $urandom, $urandom};
    for (int k = 0; k < 3; k++)
      reg_write(RX_TABLE_BASE + 16 * 101 + 4 * k, staged[32*k +: 32]);
    reg_write(TX_TABLE_BASE + 16 * 101 + 12, staged[127:96]);
    read_entry(TX_TABLE_BASE, 101, entry);
    require(entry == staged, $sformatf("transmit table entry 101 reads %032h, staged through the receive table as %032h",
                                       entry, staged));

    // Accesses whose address, direction and write data move after sampling
    reg_write(REG_SLOTS, 32'h21);
    reg_write(REG_POST_COUNT, 32'h0C4);
    apb_access_moved(1, REG_SLOTS, 32'h5A, REG_POST_COUNT, 32'h3A5, data, error);
    require(!error, "write of SLOTS moved to a read of POST_COUNT ended with an error");
    reg_read(REG_SLOTS, data);
    require(data == 32'h5A, $sformatf("SLOTS reads %08h after a write of 5A that moved to POST_COUNT", data));
    reg_read(REG_POST_COUNT, data);
    require(data == 32'h0C4, $sformatf("POST_COUNT reads %08h, changed by a write of SLOTS that moved to it", data));
    apb_access_moved(0, REG_POST_COUNT, '0, REG_SLOTS, 32'hE7, data, error);
    require(!error && data == 32'h0C4,
            $sformatf("read of POST_COUNT moved to a write of SLOTS returned %08h, error %0d", data, error));
    reg_read(REG_SLOTS, data);
    require(data == 32'h5A, $sformatf("SLOTS reads %08h, written by a read of POST_COUNT that moved to it", data));

    // The same for a transmit table entry, each word moved to the next entry
    kept = {$urandom, $urandom, $urandom, $urandom};
    written = ~kept;
    write_entry(TX_TABLE_BASE, 41, kept);
    for (int k = 0; k < 4; k++) begin
      apb_access_moved(1, TX_TABLE_BASE + 16 * 40 + 4 * k, written[32*k +: 32],
                       TX_TABLE_BASE + 16 * 41 + 4 * k, kept[32*k +: 32] ^ 32'h0F0F_0F0F, data, error);
      require(!error, $sformatf("write of transmit table entry 40 word %0d, moved to entry 41, ended with an error",
                                k));
    end
    apb_access_moved(0, TX_TABLE_BASE + 16 * 40 + 4, '0, TX_TABLE_BASE + 16 * 41 + 12, 32'hDEAD_BEEF, data, error);
    require(!error && data == written[63:32],
            $sformatf("read of transmit table entry 40 word 1, moved to a write of entry 41 word 3, returned %08h, error %0d",
                      data, error));
    read_entry(TX_TABLE_BASE, 40, entry);
    require(entry == written, $sformatf("transmit table entry 40 reads %032h, written as %032h by moved accesses",
                                        entry, written));
    read_entry(TX_TABLE_BASE, 41, entry);
    require(entry == kept, $sformatf("transmit table entry 41 reads %032h, kept as %032h while accesses moved to it",
                                     entry, kept));
  endtask

  // Trace words cut by ALIGN, three slots with one free byte each
  task automatic test_align_cut();
    logic [31:0] control = CTRL_RX | CTRL_TX | CTRL_CAPTURE | CTRL_FORWARD | CTRL_PROBE;
    decode_result_t egress_result;
    int waited = 0;
    far_trace_mode = FAR_TRACE_IDLE;
    bring_up("mixed", "sparse", 3, 16, control);
    probe_gap = 24;
    probe_mode = PROBE_SPARSE;
    restart_far_end(8);
    wait_aligned("align_cut");
    wait_link_running("align_cut");
    while (link_word_number < ALIGN_WORDS - 300 && waited < 30000) begin
      wait_cycles(100);
      waited += 100;
    end

    // Keep the egress busy across the ALIGN
    probe_gap = 12;
    while (link_aligns < 2 && waited < 32000) begin
      wait_cycles(20);
      waited += 20;
    end
    probe_gap = 24;
    wait_cycles(400);
    probe_mode = PROBE_OFF;
    wait_cycles(1200);
    require(link_aligns >= 2, "align_cut: no periodic ALIGN on the transmit side");
    require(link_cuts_resent > 0,
            $sformatf("align_cut: no trace word was cut by ALIGN (%0d cuts, all idle)", link_cuts));
    check_counter(REG_EGRESS_SKIPS, "EGRESS_SKIPS", 0, 0, 0);
    egress_result = decode_local(link_received, "align_cut, trace at the far end", 1, 0);
    check_tail(egress_result, "align_cut, trace at the far end", cycle - 1);
    finish_link_checks("align_cut");
  endtask

  // A capture that runs with probe_enable clear until a soft trigger write
  // sets it. Samples are then taken from the edge after the write's edge, so
  // the first key record pins that edge apart from the trigger record.
  // trig_in is pulsed trig_lead edges ahead of the write's edge, or at the
  // same edge for 0, and the trigger record must carry the earlier request.
  task automatic soft_trigger_capture(input string where, input logic [31:0] control, input int trig_lead);
    logic [127:0] key;
    longint launch;
    longint done_edge;
    longint write_edge;
    longint trigger_edge;
    longint key_edge;
    int first;
    int count;
    if (soft_latency - trig_lead < 1) begin
      fail($sformatf("%s: no usable write latency (%0d edges) to place trig_in", where, soft_latency));
      return;
    end
    reg_write(REG_POST_COUNT, 8);
    probe_mode = PROBE_OFF;
    wait_cycles(40);
    write_ctrl(control & ~(CTRL_CAPTURE | CTRL_PROBE));
    wait_cycles(40);
    write_ctrl(control & ~CTRL_PROBE);
    expected_trigger_edge = -1;
    probe_mode = PROBE_QUIET;
    soft_trigger_write(control, soft_latency - trig_lead, launch, done_edge);
    probe_mode = PROBE_SPARSE;
    wait_stopped(where, 8);
    probe_mode = PROBE_OFF;
    collect_ring(1024);

    write_edge = launch + longint'(soft_latency);
    count = ring_triggers(first);
    if (count != 1 || first != 0 || ring_local.size() < 2) begin
      fail($sformatf("%s: %0d local trigger records, the first at local word %0d of %0d, expected one leading the ring",
                     where, count, first, ring_local.size()));
      return;
    end
    require(ring_local_address[0] == ring_trig_ptr,
            $sformatf("%s: trigger record at ring address %0d, TRIG_PTR is %0d", where, ring_local_address[0],
                      ring_trig_ptr));
    trigger_edge = longint'(ring_local[0][121:90]) + time_offset;
    key = ring_local[1];
    key_edge = longint'(key[121:90]) + time_offset;
    require(key[127:126] == 2'b01 && key[124:122] == 3'd1,
            $sformatf("%s: local word after the trigger record is %032h, not a key record", where, key));
    require(key_edge == write_edge + 1,
            $sformatf("%s: first sample at edge %0d, but the write was launched at edge %0d and takes %0d edges",
                      where, key_edge, launch, soft_latency));
    require(trigger_edge == write_edge - longint'(trig_lead),
            $sformatf("%s: trigger record gives edge %0d, trig_in was sampled at edge %0d and the write took effect at edge %0d",
                      where, trigger_edge, write_edge - longint'(trig_lead), key_edge - 1));
    void'(decode_local(ring_local, where, 0, 0));
  endtask

  // Trigger with a full local FIFO, then with the probes going quiet, then
  // the soft trigger
  task automatic test_trigger();
    logic [31:0] control = CTRL_RX | CTRL_TX | CTRL_CAPTURE | CTRL_PROBE;
    logic [127:0] last_word;
    logic [31:0] status;
    logic [31:0] value;
    longint launch;
    longint done_edge;
    longint ignored_launch;
    longint ignored_done;
    bit error;
    bit done;
    decode_result_t result;
    far_trace_mode = FAR_TRACE_FILE;
    check_far_framing();
    bring_up("trace", "trace", 16, 32, control);
    restart_far_end(8);
    wait_aligned("trigger");

    // Full local FIFO
    restart_capture(control);
    probe_mode = PROBE_DENSE;
    wait_cycles(80);
    pulse_trigger();
    wait_cycles(3);
    pulse_trigger();
    wait_stopped("trigger, full FIFO", 32);
    probe_mode = PROBE_OFF;
    collect_ring(1024);
    result = decode_local(ring_local, "trigger ring, full FIFO", 1, 0);
    check_trigger_record(result, "trigger ring, full FIFO");
    check_downstream(ring_down, "trigger ring, full FIFO, downstream");

    // Probes quiet from the trigger cycle, downstream words close the window
    reg_write(REG_POST_COUNT, 40);
    restart_capture(control);
    probe_gap = 4;
    probe_mode = PROBE_SPARSE;
    wait_cycles(80);
    quiet_trigger();
    wait_stopped("trigger, quiet probes", 40);
    collect_ring(1024);
    result = decode_local(ring_local, "trigger ring, quiet probes", 1, 0);
    check_trigger_record(result, "trigger ring, quiet probes");
    check_downstream(ring_down, "trigger ring, quiet probes, downstream");
    require(ring_down.size() > 0, "trigger: no downstream word reached the ring");

    // With POST_COUNT at 0 the trigger record is the last word written
    reg_write(REG_POST_COUNT, 0);
    restart_capture(control);
    probe_mode = PROBE_SPARSE;
    wait_cycles(100);
    pulse_trigger();
    wait_stopped("trigger, POST_COUNT 0", 0);
    probe_mode = PROBE_OFF;
    read_ring_word((ring_wptr + 1023) % 1024, last_word);
    require(last_word[127:126] == 2'b01 && last_word[124:122] == 3'd4 && !last_word[125],
            $sformatf("trigger: with POST_COUNT 0 the last ring word is %032h, not the trigger record",
                      last_word));

    // Soft trigger. The far end sends no more trace, so the rings hold local
    // words only and stay short, and the probes alone close each window.
    far_trace_mode = FAR_TRACE_IDLE;
    reg_write(REG_POST_COUNT, 16);
    probe_mode = PROBE_OFF;
    wait_cycles(40);
    write_ctrl(control & ~(CTRL_CAPTURE | CTRL_PROBE));
    wait_cycles(40);
    expected_trigger_edge = -1;
    probe_first_edge = -1;

    // In the write that starts capture
    soft_trigger_write(control, 0, ignored_launch, ignored_done);
    wait_cycles(2);
    probe_restart = 1;
    probe_gap = 8;
    probe_mode = PROBE_SPARSE;
    wait_cycles(60);
    read_status(status);
    require(int'(status[5:4]) == STATE_RUNNING,
            $sformatf("soft trigger: ring state %0d after a soft trigger in the write that starts capture",
                      status[5:4]));

    // While running, and again inside its window. The probes pause after
    // the first write so that the window is still open for the second.
    soft_trigger_write(control, 0, launch, done_edge);
    probe_mode = PROBE_OFF;
    read_status(status);
    require(int'(status[5:4]) == STATE_TRIGGERED,
            $sformatf("soft trigger: ring state %0d after a soft trigger while running", status[5:4]));
    soft_trigger_write(control, 0, ignored_launch, ignored_done);
    read_status(status);
    require(int'(status[5:4]) == STATE_TRIGGERED,
            $sformatf("soft trigger: ring state %0d after a second soft trigger in the window", status[5:4]));
    reg_read(REG_CTRL, value);
    require(value == control, $sformatf("soft trigger: CTRL reads %08h after a write of %08h", value,
                                        control | CTRL_SOFT));
    probe_mode = PROBE_SPARSE;
    wait_stopped("soft trigger", 16);
    probe_mode = PROBE_OFF;
    collect_ring(1024);
    result = decode_local(ring_local, "soft trigger ring", 1, 0);
    check_trigger_record(result, "soft trigger ring");

    // The write's edge cannot be seen from the APB side, so the record is
    // only bounded by the access here. The captures below pin it exactly.
    if (result.triggers == 1) begin
      require(result.trigger_edge >= launch && result.trigger_edge <= done_edge,
              $sformatf("soft trigger: trigger record gives edge %0d, outside the CTRL write from edge %0d to %0d",
                        result.trigger_edge, launch, done_edge));
      soft_latency = int'(result.trigger_edge - launch);
      note($sformatf("soft trigger taken %0d edges after the CTRL write was launched", soft_latency));
    end

    // With trig_in at the same edge, and with trig_in pending from the edge before
    soft_trigger_capture("soft trigger with trig_in", control, 0);
    soft_trigger_capture("soft trigger with trig_in pending", control, 1);

    // During a core reset. POST_COUNT resets to 0, and with the probes off
    // and no far-end trace nothing else reaches the ring, so a trigger that
    // got through would leave one word and a stopped ring once capture runs.
    note("CTRL write with soft_trigger during a core reset");
    model_optional = 1;
    link_stop_allowed = 1;
    @(posedge pclk);
    #(2.0);
    rst_core_n = 1'b0;
    wait_cycles(20);
    apb_access(1, REG_CTRL, control | CTRL_SOFT, value, error, done);
    require(done && error, "soft trigger: CTRL write during the core reset did not end with an error");
    rst_core_n = 1'b1;
    core_restart(control);
    read_status(status);
    require(int'(status[5:4]) == STATE_RUNNING,
            $sformatf("soft trigger: ring state %0d after a soft trigger during the core reset", status[5:4]));
    reg_read(REG_RING_WPTR, value);
    require(value[9:0] == 0, $sformatf("soft trigger: RING_WPTR %0d after a soft trigger during the core reset",
                                       value[9:0]));

    // Trigger records at the edge of the fit rule
    trigger_fit_captures(control);
    finish_link_checks("trigger");
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin : main
    string name;
    bit common_phase;
    if ($value$plusargs("test=%s", name))
      test_name = name;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("far_ppm=%d", far_ppm));
    void'($urandom(seed));
    rx_period = core_period * (1.0 - real'(far_ppm) * 1.0e-6);

    // Lane phases are kept off the 200 fs grid of the two periods, so a
    // receive edge never coincides with a core edge. Even and odd lanes take
    // two phases, which keeps neighbours wandering against each other at half
    // the simulated events of four. The skew run puts all lanes on one clock,
    // as the interface's skew rule assumes, and so do the runs about trace and
    // APB.
    common_phase = test_name inside {"skew", "overflow", "idle_far", "no_free_tx", "apb_reset"};
    rx_phase[0] = 1.0e-6 * (200 * $urandom_range(250, 4750) + 57);
    rx_phase[1] = common_phase ? rx_phase[0] : 1.0e-6 * (200 * $urandom_range(250, 4750) + 57);
    rx_phase[2] = rx_phase[0];
    rx_phase[3] = rx_phase[1];
    $display("[%s] seed %0d, core period %0.4f ns, receive period %0.5f ns (far end %0d ppm)", test_name,
             seed, core_period, rx_period, far_ppm);

    fork
      run_core_clock();
      run_pclk();
      run_rx_clock(0);
      run_rx_clock(1);
      run_rx_clock(2);
      run_rx_clock(3);
    join_none

    case (test_name)
      "workload":    test_workload();
      "slots200":    test_slots200();
      "echo":        test_echo();
      "idle_far":    test_idle_far();
      "no_free_tx":  test_no_free_tx();
      "tx_restart":  test_tx_restart();
      "overflow":    test_overflow();
      "skew":        test_skew();
      "resets":      test_resets();
      "apb_reset":   test_apb_reset();
      "align_cut":   test_align_cut();
      "trigger":     test_trigger();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
