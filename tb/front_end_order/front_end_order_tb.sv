// Receive clock stops in event order

`timescale 1ns/100fs

module front_end_order_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real RX_PERIOD = 39.996;
  localparam real RESET_NS = 200.0;
  localparam int PORTS = 4;
  localparam int COUNTERS = 5;
  localparam int SCENARIOS = 200;
  localparam int NIBBLES = 1024;
  localparam int WORDS = 512;
  localparam int AXI_TIMEOUT_EDGES = 400;
  localparam int DELIVERY_TICKS = 600;

  // register map
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_BRANCH = 16'h0600;
  localparam logic [15:0] REG_COUNTER = 16'h0800;
  localparam logic [15:0] REG_UCODE_ADDR = 16'h0A00;
  localparam logic [15:0] REG_UCODE_DATA_LO = 16'h0A04;
  localparam logic [15:0] REG_UCODE_DATA_HI = 16'h0A08;
  localparam logic [15:0] REG_UCODE_CMD = 16'h0A0C;
  localparam logic [7:0] START = 8'h40;

  localparam logic [1:0] RESP_OKAY = 2'd0;

  // scenario kinds and frame roles
  localparam int IDLE_STOP = 0;
  localparam int CUT_STOP = 1;
  localparam int CLOSE_STOPS = 2;
  localparam int ROLE_CUT = 0;
  localparam int ROLE_FIRST = 1;
  localparam int ROLE_SECOND = 2;
  localparam logic [7:0] MARKER = 8'hA5;

  logic        clk_core = 1'b0;
  logic [3:0]  rx_clk = '0;
  logic        rst_n = 1'b1;
  int          cycle = 0;

  logic [3:0]  mii_rxd [PORTS];
  logic [3:0]  mii_rx_dv = '0;

  logic [31:0] m_axis_pl_tdata;
  logic [3:0]  m_axis_pl_tkeep;
  logic        m_axis_pl_tlast;
  logic        m_axis_pl_tvalid;
  logic        m_axis_pl_tready = 1'b1;
  logic [63:0] m_axis_desc_tdata;
  logic        m_axis_desc_tvalid;
  logic        m_axis_desc_tready = 1'b1;
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        s_axil_phase;
  logic [15:0] scan_out;

  naos_ppe dut (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .rx_clk0            (rx_clk[0]),
    .mii0_rxd           (mii_rxd[0]),
    .mii0_rx_dv         (mii_rx_dv[0]),
    .mii0_rx_er         (1'b0),
    .rx_clk1            (rx_clk[1]),
    .mii1_rxd           (mii_rxd[1]),
    .mii1_rx_dv         (mii_rx_dv[1]),
    .mii1_rx_er         (1'b0),
    .rx_clk2            (rx_clk[2]),
    .mii2_rxd           (mii_rxd[2]),
    .mii2_rx_dv         (mii_rx_dv[2]),
    .mii2_rx_er         (1'b0),
    .rx_clk3            (rx_clk[3]),
    .mii3_rxd           (mii_rxd[3]),
    .mii3_rx_dv         (mii_rx_dv[3]),
    .mii3_rx_er         (1'b0),
    .m_axis_pl_tdata    (m_axis_pl_tdata),
    .m_axis_pl_tkeep    (m_axis_pl_tkeep),
    .m_axis_pl_tlast    (m_axis_pl_tlast),
    .m_axis_pl_tvalid   (m_axis_pl_tvalid),
    .m_axis_pl_tready   (m_axis_pl_tready),
    .m_axis_desc_tdata  (m_axis_desc_tdata),
    .m_axis_desc_tvalid (m_axis_desc_tvalid),
    .m_axis_desc_tready (m_axis_desc_tready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_phase       (s_axil_phase),
    .scan_in            (16'd0),
    .scan_out           (scan_out)
  );

  // Run the core clock
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  always @(posedge clk_core) if (rst_n === 1'b1) cycle = cycle + 1;

  // AXI4-Lite master on clk_core
  `include "axil_master.svh"

  // repeatable random numbers, one sequence per port
  logic [31:0] random_state [PORTS];

  function automatic int draw(input int port, input int low, input int high);
    logic [31:0] value;
    value = random_state[port];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[port] = value;
    return low + int'(value % 32'(high - low + 1));
  endfunction

  // frames

  // Each frame carries its port, scenario and role in its source address, and
  // its other bytes follow from those, so the stream sink can rebuild it.
  function automatic logic [7:0] frame_byte(input int port, input int scenario, input int role, input int length,
                                            input int index);
    logic [47:0] station;
    station = 48'h02_00_5E_10_20_30;
    if (index < 6) return station[47 - 8 * index -: 8];
    case (index)
      6: return MARKER;
      7: return 8'(port);
      8: return 8'(scenario);
      9: return 8'(role);
      10: return 8'(length);
      11: return 8'(length >> 8);
      12: return 8'h88;
      13: return 8'hB5;
      default: return 8'(index * 37 + scenario * 11 + role * 101 + port * 53);
    endcase
  endfunction

  // Each entry is {rx_dv, rxd}, played one per rx_clk cycle.
  logic [4:0] nibble [PORTS][NIBBLES];
  int         nibble_count [PORTS];
  int         nibble_next [PORTS];

  // Load a frame with preamble and FCS into the port's nibble buffer
  task automatic load_frame(input int port, input int scenario, input int role, input int length);
    logic [31:0] crc;
    logic [7:0] value;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 16; i++) nibble[port][i] = {1'b1, i == 15 ? 4'hD : 4'h5};
    for (int i = 0; i < length; i++) begin
      if (i < length - 4) begin
        value = frame_byte(port, scenario, role, length, i);
        crc = crc ^ {24'd0, value};
        for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end else begin
        value = ~crc[8 * (i - length + 4) +: 8];
      end
      nibble[port][16 + 2 * i] = {1'b1, value[3:0]};
      nibble[port][17 + 2 * i] = {1'b1, value[7:4]};
    end
    nibble_count[port] = 16 + 2 * length;
    nibble_next[port] = 0;
  endtask

  // MII ports

  // Rising edges since the last restart
  int edges [PORTS];

  // Change the pins on the falling edge and leave the clock high
  task automatic tick(input int port, input logic dv, input logic [3:0] data);
    rx_clk[port] = 1'b0;
    mii_rx_dv[port] = dv;
    mii_rxd[port] = data;
    #(RX_PERIOD / 2);
    rx_clk[port] = 1'b1;
    edges[port]++;
    #(RX_PERIOD / 2);
  endtask

  task automatic idle(input int port, input int count);
    repeat (count) tick(port, 1'b0, 4'h0);
  endtask

  task automatic play(input int port, input int count);
    for (int i = 0; i < count && nibble_next[port] < nibble_count[port]; i++) begin
      tick(port, nibble[port][nibble_next[port]][4], nibble[port][nibble_next[port]][3:0]);
      nibble_next[port]++;
    end
  endtask

  // Hold the clock at the level for the time given, with the pins idle
  task automatic stop_clock(input int port, input bit high, input int length_ns);
    if (!high) rx_clk[port] = 1'b0;
    mii_rx_dv[port] = 1'b0;
    mii_rxd[port] = 4'h0;
    #(real'(length_ns));
    edges[port] = 0;
  endtask

  // stream sink

  logic [31:0] word_data [WORDS];
  logic [3:0]  word_keep [WORDS];
  int          word_count = 0;
  int          frames_streamed = 0;
  int          descriptors = 0;
  int          delivered [PORTS][SCENARIOS][3];
  bit          pl_seen = 1'b0;
  bit          desc_seen = 1'b0;

  // Rebuild the frame from its source address and compare every word
  task automatic check_frame();
    logic [7:0] head [12];
    int port;
    int scenario;
    int role;
    int length;
    int stored;
    int mismatches;
    logic [31:0] data;
    logic [3:0] keep;
    for (int i = 0; i < 12; i++) head[i] = word_count > i / 4 ? word_data[i / 4][8 * (i % 4) +: 8] : 8'h00;
    port = head[7];
    scenario = head[8];
    role = head[9];
    length = {head[11], head[10]};
    if (word_count < 3 || head[6] !== MARKER || port >= PORTS || scenario >= SCENARIOS || role > ROLE_SECOND) begin
      $display("ERROR [%0.1f ns] a frame of %0d words carries no known source address", $realtime, word_count);
      return;
    end
    stored = length - 4;
    mismatches = 0;
    if (word_count != (stored + 3) / 4) mismatches++;
    for (int w = 0; w < word_count && w < (stored + 3) / 4; w++) begin
      for (int lane = 0; lane < 4; lane++) begin
        keep[lane] = 4 * w + lane < stored;
        data[8 * lane +: 8] = keep[lane] ? frame_byte(port, scenario, role, length, 4 * w + lane) : 8'h00;
      end
      if (word_keep[w] !== keep || (word_data[w] & {{8{keep[3]}}, {8{keep[2]}}, {8{keep[1]}}, {8{keep[0]}}}) !== data)
        mismatches++;
    end
    delivered[port][scenario][role]++;
    $display("DELIVERED port=%0d scenario=%0d role=%0d words=%0d at=%0.1f", port, scenario, role, word_count,
             $realtime);
    if (mismatches != 0)
      $display("ERROR [%0.1f ns] port %0d scenario %0d role %0d: %0d of %0d words differ", $realtime, port, scenario,
               role, mismatches, word_count);
  endtask

  always @(negedge clk_core) begin
    pl_seen = m_axis_pl_tvalid === 1'b1;
    desc_seen = m_axis_desc_tvalid === 1'b1;
  end

  always @(posedge clk_core) begin
    if (desc_seen) descriptors++;
    if (pl_seen) begin
      if (word_count < WORDS) begin
        word_data[word_count] = m_axis_pl_tdata;
        word_keep[word_count] = m_axis_pl_tkeep;
      end
      word_count++;
      if (m_axis_pl_tlast === 1'b1) begin
        frames_streamed++;
        check_frame();
        word_count = 0;
      end
    end
  end

  // counters

  logic [31:0] counter [PORTS][COUNTERS];
  bit          counter_request [PORTS];
  bit          programmed = 1'b0;

  // Read a port's five counters whenever it asks
  initial begin : counter_reader
    for (int port = 0; port < PORTS; port++) counter_request[port] = 1'b0;
    wait (programmed);
    forever begin
      @(posedge clk_core);
      for (int port = 0; port < PORTS; port++) begin
        if (counter_request[port]) begin
          for (int c = 0; c < COUNTERS; c++) begin
            axil_read(REG_COUNTER + 16'(32 * port + 4 * c), RESP_OKAY);
            counter[port][c] = rdata_seen;
          end
          counter_request[port] = 1'b0;
        end
      end
    end
  end

  // Keep the clock running while the reader works
  task automatic read_counters(input int port);
    counter_request[port] = 1'b1;
    while (counter_request[port]) tick(port, 1'b0, 4'h0);
  endtask

  // scenarios

  int scenario_kind [PORTS][SCENARIOS];
  int scenario_level [PORTS][SCENARIOS];
  int scenario_edges [PORTS][SCENARIOS];
  int scenario_total [PORTS];
  int window_repeats = 2;
  int close_repeats = 2;
  int seed = 1;
  int ports_done = 0;

  // Deal every kind, level and edge count to the ports in turn, moving on by
  // one port every four scenarios so that each port meets every kind and level
  task automatic plan_scenarios();
    int slot;
    slot = 0;
    for (int port = 0; port < PORTS; port++) scenario_total[port] = 0;
    for (int r = 0; r < window_repeats; r++) begin
      for (int k = 2; k <= 15; k++) begin
        for (int kind = IDLE_STOP; kind <= CUT_STOP; kind++) begin
          for (int level = 0; level < 2; level++) begin
            add_scenario((slot + slot / PORTS) % PORTS, kind, level, k);
            slot++;
          end
        end
      end
    end
    for (int r = 0; r < close_repeats; r++) begin
      for (int n = 1; n <= 10; n++) begin
        for (int level = 0; level < 2; level++) begin
          add_scenario((slot + slot / PORTS) % PORTS, CLOSE_STOPS, level, n);
          slot++;
        end
      end
    end
  endtask

  task automatic add_scenario(input int port, input int kind, input int level, input int count);
    int index;
    index = scenario_total[port];
    if (index >= SCENARIOS) begin
      $display("ERROR more than %0d scenarios on port %0d", SCENARIOS, port);
      return;
    end
    scenario_kind[port][index] = kind;
    scenario_level[port][index] = level;
    scenario_edges[port][index] = count;
    scenario_total[port]++;
  endtask

  // Run one scenario and report what came out and what was counted
  task automatic run_scenario(input int port, input int s);
    logic [31:0] counted_before [COUNTERS];
    int kind;
    bit high;
    int count;
    int stop_ns;
    int second_stop_ns;
    int cut_bytes;
    int first_edge;
    int waited;

    kind = scenario_kind[port][s];
    high = scenario_level[port][s];
    count = scenario_edges[port][s];
    for (int c = 0; c < COUNTERS; c++) counted_before[c] = counter[port][c];
    idle(port, draw(port, 24, 40));
    second_stop_ns = 0;
    first_edge = 0;

    // Start a frame and cut it a few bytes after its delimiter
    cut_bytes = draw(port, 5, 25);
    if (kind == CUT_STOP) load_frame(port, s, ROLE_CUT, draw(port, 200, 400));
    if (kind == CLOSE_STOPS) load_frame(port, s, ROLE_CUT, draw(port, 200, 300));
    if (kind != IDLE_STOP) play(port, 16 + 2 * cut_bytes);

    if (kind == CLOSE_STOPS) begin

      // Stop twice with the frame's nibbles in between and after
      stop_ns = draw(port, 300, 800);
      stop_clock(port, high, stop_ns);
      play(port, count);
      second_stop_ns = draw(port, 300, 800);
      stop_clock(port, high, second_stop_ns);
      play(port, NIBBLES);
      idle(port, 30);
      load_frame(port, s, ROLE_SECOND, draw(port, 64, 100));
      play(port, NIBBLES);
    end else begin

      // Stop, then start the first frame at the chosen edge
      stop_ns = draw(port, 200, 2000);
      stop_clock(port, high, stop_ns);
      idle(port, count - 1);
      load_frame(port, s, ROLE_FIRST, draw(port, 64, 100));
      play(port, 1);
      first_edge = edges[port];
      play(port, NIBBLES);
      idle(port, 30);
      load_frame(port, s, ROLE_SECOND, draw(port, 64, 100));
      play(port, NIBBLES);
    end

    // Wait for the last frame, then read the counters
    waited = 0;
    while (delivered[port][s][ROLE_SECOND] == 0 && waited < DELIVERY_TICKS) begin
      tick(port, 1'b0, 4'h0);
      waited++;
    end
    idle(port, 20);
    read_counters(port);
    $display("SCENARIO port=%0d index=%0d kind=%0s level=%0s stop_ns=%0d second_stop_ns=%0d count=%0d edge=%0d",
             port, s, kind == IDLE_STOP ? "idle" : kind == CUT_STOP ? "cut" : "close", high ? "high" : "low",
             stop_ns, second_stop_ns, count, first_edge,
             " cut=%0d first=%0d second=%0d", delivered[port][s][ROLE_CUT], delivered[port][s][ROLE_FIRST],
             delivered[port][s][ROLE_SECOND],
             " rx_frames=%0d fcs_errors=%0d length_errors=%0d overflow_drops=%0d link_drops=%0d",
             counter[port][0] - counted_before[0], counter[port][1] - counted_before[1], counter[port][2] - counted_before[2],
             counter[port][3] - counted_before[3], counter[port][4] - counted_before[4]);
  endtask

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    initial begin
      edges[port] = 0;
      mii_rxd[port] = 4'h0;
      #(3.0 + 7.7 * port);
      while (!programmed) tick(port, 1'b0, 4'h0);
      read_counters(port);
      for (int s = 0; s < scenario_total[port]; s++) run_scenario(port, s);
      $display("PROGRESS port %0d: %0d scenarios done at %0.1f us", port, scenario_total[port], $realtime / 1000.0);
      ports_done++;
      forever tick(port, 1'b0, 4'h0);
    end
  end

  // stimulus

  initial begin : stimulus
    void'($value$plusargs("window_repeats=%d", window_repeats));
    void'($value$plusargs("close_repeats=%d", close_repeats));
    void'($value$plusargs("seed=%d", seed));
    for (int port = 0; port < PORTS; port++) begin
      random_state[port] = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9) ^ (32'(port + 1) << 20);
      for (int s = 0; s < SCENARIOS; s++) for (int role = 0; role < 3; role++) delivered[port][s][role] = 0;
    end
    plan_scenarios();
    $display("PROGRESS %0d, %0d, %0d and %0d scenarios on ports 0 to 3, seed %0d", scenario_total[0],
             scenario_total[1], scenario_total[2], scenario_total[3], seed);

    // Assert rst_n for five receive clock periods, then release it between edges
    #2.0;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (400) @(posedge clk_core);

    // Run every word at START and stream every frame
    axil_write(REG_UCODE_ADDR, {24'd0, START});
    axil_write(REG_UCODE_DATA_LO, 32'd0);
    axil_write(REG_UCODE_DATA_HI, 32'd0);
    axil_write(REG_UCODE_CMD, 32'd1);
    axil_write(REG_BRANCH, 32'd0);
    axil_write(REG_BRANCH + 16'd4, {1'b1, 15'd0, START, START});
    axil_write(REG_CTRL, {16'd0, START, 7'd0, 1'b1});
    $display("PROGRESS engine programmed at cycle %0d", cycle);
    programmed = 1'b1;

    wait (ports_done == PORTS || axi_failed);
    repeat (400) @(posedge clk_core);
    $display("DONE frames=%0d descriptors=%0d cycles=%0d", frames_streamed, descriptors, cycle);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    int limit_us;
    limit_us = 3000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(1000.0 * real'(limit_us));
    $display("ERROR the run did not finish in %0d us", limit_us);
    $finish;
  end

endmodule
