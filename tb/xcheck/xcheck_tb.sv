// Four-state check of the outputs

`timescale 1ns/100fs

module xcheck_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real RX_PERIOD = 39.996;
  localparam real RESET_NS = 200.0;
  localparam int PROGRESS_STEP = 2000;
  localparam int QUIET_CYCLES = 400;
  localparam int PORTS = 4;
  localparam int NIBBLES = 8192;
  localparam int FRAME_BYTES = 2048;
  localparam int GAP_NIBBLES = 24;
  localparam int AXI_TIMEOUT_EDGES = 400;
  localparam int DRAIN_LIMIT = 40000;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_FIELD_CFG = 16'h0100;
  localparam logic [15:0] REG_FIELD_VALUE = 16'h0140;
  localparam logic [15:0] REG_MATCH = 16'h0200;
  localparam logic [15:0] REG_BRANCH = 16'h0600;
  localparam logic [15:0] REG_COUNTER = 16'h0800;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_UCODE_ADDR = 16'h0A00;
  localparam logic [15:0] REG_UCODE_DATA_LO = 16'h0A04;
  localparam logic [15:0] REG_UCODE_DATA_HI = 16'h0A08;
  localparam logic [15:0] REG_UCODE_CMD = 16'h0A0C;
  localparam logic [15:0] REG_CONN_ADDR = 16'h0A10;
  localparam logic [15:0] REG_CONN_DATA_LO = 16'h0A14;
  localparam logic [15:0] REG_CONN_DATA_HI = 16'h0A18;
  localparam logic [15:0] REG_CONN_CMD = 16'h0A1C;
  localparam int MATCH_ENTRIES = 16;
  localparam int BRANCH_ENTRIES = 16;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // microcode word
  localparam logic [63:0] CONN_REQ = 64'h1 << 8;
  localparam logic [63:0] CSUM_IP = 64'h1 << 9;
  localparam logic [63:0] CSUM_L4 = 64'h1 << 10;
  localparam logic [63:0] RULE_ARM = 64'h1 << 11;
  localparam logic [63:0] PFLAG = 64'h1 << 12;
  localparam logic [63:0] CLASS_SET = 64'h1 << 13;
  localparam logic [63:0] QUEUE_SET = 64'h1 << 14;

  // unit flags
  localparam logic [15:0] FLAG_VLAN = 16'h0001;
  localparam logic [15:0] FLAG_ET_IPV4 = 16'h0002;
  localparam logic [15:0] FLAG_IP_TCP = 16'h0010;
  localparam logic [15:0] FLAG_IP_UDP = 16'h0020;
  localparam logic [15:0] FLAG_IP_OPTIONS = 16'h0040;
  localparam logic [15:0] FLAG_IP_FRAGMENT = 16'h0080;

  // end-of-frame flags
  localparam logic [7:0] EOF_IP_OK = 8'h01;
  localparam logic [7:0] EOF_L4_OK = 8'h04;
  localparam logic [7:0] EOF_CONN_HIT = 8'h10;
  localparam logic [7:0] EOF_CONN_IN_ORDER = 8'h20;
  localparam logic [7:0] EOF_MATCH_HIT = 8'h40;

  // program layout
  localparam logic [7:0] START = 8'h40;
  localparam logic [7:0] TAGGED_WORD = START + 8'd10;
  localparam logic [7:0] TCP_WORD = START + 8'd11;
  localparam logic [7:0] UDP_WORD = START + 8'd12;
  localparam logic [7:0] IPV4_WORD = START + 8'd13;
  localparam logic [7:0] OTHER_WORD = START + 8'd14;
  localparam logic [7:0] IDLE_WORD = START + 8'd15;

  // stations
  localparam logic [47:0] STATION = 48'h02_00_5E_10_20_30;
  localparam logic [47:0] BROADCAST = 48'hFF_FF_FF_FF_FF_FF;
  localparam logic [47:0] MULTICAST = 48'h01_00_5E_00_00_FB;
  localparam logic [11:0] WATCHED_VLAN = 12'd100;

  logic        clk_core = 1'b0;
  logic [3:0]  rx_clk = '0;
  logic        rst_n = 1'b1;
  int          cycles;
  int          cycle = 0;

  logic [3:0]  mii_rxd [PORTS];
  logic [3:0]  mii_rx_dv = '0;
  logic [3:0]  mii_rx_er = '0;

  logic [31:0] m_axis_pl_tdata;
  logic [3:0]  m_axis_pl_tkeep;
  logic        m_axis_pl_tlast;
  logic        m_axis_pl_tvalid;
  logic        m_axis_pl_tready = 1'b0;
  logic [63:0] m_axis_desc_tdata;
  logic        m_axis_desc_tvalid;
  logic        m_axis_desc_tready = 1'b0;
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
    .mii0_rx_er         (mii_rx_er[0]),
    .rx_clk1            (rx_clk[1]),
    .mii1_rxd           (mii_rxd[1]),
    .mii1_rx_dv         (mii_rx_dv[1]),
    .mii1_rx_er         (mii_rx_er[1]),
    .rx_clk2            (rx_clk[2]),
    .mii2_rxd           (mii_rxd[2]),
    .mii2_rx_dv         (mii_rx_dv[2]),
    .mii2_rx_er         (mii_rx_er[2]),
    .rx_clk3            (rx_clk[3]),
    .mii3_rxd           (mii_rxd[3]),
    .mii3_rx_dv         (mii_rx_dv[3]),
    .mii3_rx_er         (mii_rx_er[3]),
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

  // repeatable random bytes
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // MII ports

  // Each entry is {rx_dv, rx_er, rxd}, played one per rx_clk cycle once
  // traffic_on is set.
  logic [5:0] wire_nibble [PORTS][NIBBLES];
  int         wire_fill [PORTS];
  int         wire_next [PORTS];
  bit         traffic_on = 1'b0;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      wire_fill[port] = 0;
      wire_next[port] = 0;
      mii_rxd[port] = 4'h0;
    end
  end

  // Run four receive clocks of unrelated phase and change the pins on the falling edge
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    initial begin
      #(3.0 + 7.7 * port);
      forever begin
        rx_clk[port] = 1'b1;
        #(RX_PERIOD / 2);
        rx_clk[port] = 1'b0;
        if (traffic_on && wire_next[port] < wire_fill[port]) begin
          {mii_rx_dv[port], mii_rx_er[port], mii_rxd[port]} = wire_nibble[port][wire_next[port]];
          wire_next[port] = wire_next[port] + 1;
        end else begin
          {mii_rx_dv[port], mii_rx_er[port], mii_rxd[port]} = 6'b0;
        end
        #(RX_PERIOD / 2);
      end
    end
  end

  // frames

  logic [7:0] frame [FRAME_BYTES];
  int         frame_length;
  int         ip_start;
  int         frames_sent = 0;
  int         frames_expected = 0;
  int         words_expected = 0;

  function automatic logic [31:0] crc32(input int length);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      crc = crc ^ {24'd0, frame[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] byte_sum(input int first, input int count);
    logic [31:0] sum;
    sum = '0;
    for (int i = 0; i < count; i += 2) begin
      sum = sum + {16'd0, frame[first + i], i + 1 < count ? frame[first + i + 1] : 8'd0};
    end
    return sum;
  endfunction

  function automatic logic [15:0] fold(input logic [31:0] sum);
    logic [31:0] value;
    value = sum;
    while (value[31:16] != 0) value = {16'd0, value[15:0]} + {16'd0, value[31:16]};
    return ~value[15:0];
  endfunction

  task automatic put16(input int offset, input logic [15:0] value);
    frame[offset] = value[15:8];
    frame[offset + 1] = value[7:0];
  endtask

  task automatic put32(input int offset, input logic [31:0] value);
    put16(offset, value[31:16]);
    put16(offset + 2, value[15:0]);
  endtask

  // Write the MAC header and fill the rest of the frame with random bytes
  task automatic start_frame(input logic [47:0] destination, input bit with_tag, input logic [11:0] vlan_id,
                             input logic [15:0] ethertype);
    logic [31:0] draw;
    for (int i = 0; i < FRAME_BYTES; i++) begin
      draw = random32();
      frame[i] = draw[15:8];
    end
    for (int i = 0; i < 6; i++) frame[i] = destination[47 - 8 * i -: 8];
    put32(6, 32'h024E_5000);
    put16(10, 16'h0007);
    ip_start = 14;
    if (with_tag) begin
      put16(12, 16'h8100);
      put16(14, {4'h0, vlan_id});
      ip_start = 18;
    end
    put16(ip_start - 2, ethertype);
  endtask

  task automatic build_plain(input logic [47:0] destination, input bit with_tag, input logic [11:0] vlan_id,
                             input logic [15:0] ethertype, input int length);
    start_frame(destination, with_tag, vlan_id, ethertype);
    frame_length = length;
  endtask

  // Build an IPv4 frame with TCP, UDP or ICMP and set both checksums
  task automatic build_ip(input logic [47:0] destination, input bit with_tag, input logic [11:0] vlan_id,
                          input logic [7:0] protocol, input int header_words, input logic [31:0] source_ip,
                          input logic [31:0] destination_ip, input logic [31:0] ports,
                          input logic [31:0] sequence_number, input int data_bytes);
    int l4_start;
    int l4_header;
    int total;
    logic [31:0] sum;

    start_frame(destination, with_tag, vlan_id, 16'h0800);
    l4_start = ip_start + 4 * header_words;
    l4_header = protocol == 8'd6 ? 20 : 8;
    total = 4 * header_words + l4_header + data_bytes;

    // IPv4 header
    frame[ip_start] = {4'h4, 4'(header_words)};
    frame[ip_start + 1] = 8'h00;
    put16(ip_start + 2, 16'(total));
    put16(ip_start + 6, 16'h4000);
    frame[ip_start + 8] = 8'd64;
    frame[ip_start + 9] = protocol;
    put16(ip_start + 10, 16'h0000);
    put32(ip_start + 12, source_ip);
    put32(ip_start + 16, destination_ip);
    for (int i = 20; i < 4 * header_words; i++) frame[ip_start + i] = 8'h01;
    put16(ip_start + 10, fold(byte_sum(ip_start, 4 * header_words)));

    // TCP, UDP or ICMP header
    put32(l4_start, ports);
    if (protocol == 8'd6) begin
      put32(l4_start + 4, sequence_number);
      frame[l4_start + 12] = 8'h50;
      frame[l4_start + 13] = 8'h18;
      put16(l4_start + 16, 16'h0000);
      put16(l4_start + 18, 16'h0000);
      sum = byte_sum(ip_start + 12, 8) + {24'd0, protocol} + 32'(total - 4 * header_words);
      put16(l4_start + 16, fold(sum + byte_sum(l4_start, total - 4 * header_words)));
    end else if (protocol == 8'd17) begin
      put16(l4_start + 4, 16'(total - 4 * header_words));
      put16(l4_start + 6, 16'h0000);
      sum = byte_sum(ip_start + 12, 8) + {24'd0, protocol} + 32'(total - 4 * header_words);
      put16(l4_start + 6, fold(sum + byte_sum(l4_start, total - 4 * header_words)));
    end else begin
      put16(l4_start, 16'h0800);
      put16(l4_start + 2, 16'h0000);
      put16(l4_start + 2, fold(byte_sum(l4_start, total - 4 * header_words)));
    end
    frame_length = ip_start + total + 4;
    if (frame_length < 64) frame_length = 64;
  endtask

  // Queue the frame on a port with preamble, FCS and gap
  // error_nibble >= 0 raises rx_er on that nibble of the frame bytes.
  task automatic send_frame(input int port, input bit bad_fcs, input int error_nibble);
    logic [31:0] fcs;
    int stored;

    fcs = crc32(frame_length - 4);
    if (bad_fcs) fcs = fcs ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++) frame[frame_length - 4 + i] = fcs[8 * i +: 8];
    if (wire_fill[port] + 2 * frame_length + 16 + GAP_NIBBLES > NIBBLES) begin
      $display("ERROR port %0d: wire memory full", port);
      return;
    end

    for (int i = 0; i < 16; i++) begin
      wire_nibble[port][wire_fill[port] + i] = {2'b10, i == 15 ? 4'hD : 4'h5};
    end
    wire_fill[port] += 16;
    for (int i = 0; i < frame_length; i++) begin
      wire_nibble[port][wire_fill[port]] = {1'b1, 2 * i == error_nibble, frame[i][3:0]};
      wire_nibble[port][wire_fill[port] + 1] = {1'b1, 2 * i + 1 == error_nibble, frame[i][7:4]};
      wire_fill[port] += 2;
    end
    for (int i = 0; i < GAP_NIBBLES; i++) wire_nibble[port][wire_fill[port] + i] = 6'b0;
    wire_fill[port] += GAP_NIBBLES;

    // Count the frames that the engine must stream
    frames_sent++;
    if (!bad_fcs && error_nibble < 0 && frame_length >= 64 && frame_length <= 1522) begin
      stored = frame_length - 4 > 1520 ? 1520 : frame_length - 4;
      frames_expected++;
      words_expected += (stored + 3) / 4;
    end
  endtask

  // connections

  // Each TCP frame of a connection carries the connection's addresses and ports,
  // so it hashes to the entry that the bench writes for it.
  localparam int CONNECTIONS = 4;

  logic [31:0] conn_source [CONNECTIONS];
  logic [31:0] conn_destination [CONNECTIONS];
  logic [31:0] conn_ports [CONNECTIONS];
  logic [31:0] conn_first_sequence [CONNECTIONS];
  logic [31:0] conn_next_sequence [CONNECTIONS];

  initial begin
    for (int c = 0; c < CONNECTIONS; c++) begin
      conn_source[c] = {8'd10, 8'd0, 8'(c), 8'd1};
      conn_destination[c] = {8'd10, 8'd1, 8'd0, 8'(2 + c)};
      conn_ports[c] = {16'(4000 + 17 * c), 16'd502};
      conn_first_sequence[c] = 32'h1000_0000 * (c + 1) + 32'h0000_1234;
      conn_next_sequence[c] = conn_first_sequence[c];
    end
  end

  function automatic logic [8:0] conn_index(input int c);
    logic [95:0] tuple;
    logic [8:0] index;
    tuple = {conn_source[c], conn_destination[c], conn_ports[c]};
    index = {3'b000, tuple[95:90]};
    for (int slice = 0; slice < 10; slice++) index = index ^ tuple[9 * slice +: 9];
    return index;
  endfunction

  function automatic logic [23:0] conn_tag(input int c);
    logic [95:0] tuple;
    tuple = {conn_source[c], conn_destination[c], conn_ports[c]};
    return tuple[23:0] ^ tuple[47:24] ^ tuple[71:48] ^ tuple[95:72];
  endfunction

  task automatic send_tcp(input int port, input int c, input bit with_tag, input logic [11:0] vlan_id,
                          input int data_bytes, input int sequence_offset, input bit bad_l4);
    build_ip(STATION, with_tag, vlan_id, 8'd6, 5, conn_source[c], conn_destination[c], conn_ports[c],
             conn_next_sequence[c] + sequence_offset, data_bytes);
    if (bad_l4) frame[ip_start + 40] = ~frame[ip_start + 40];
    conn_next_sequence[c] = conn_next_sequence[c] + sequence_offset + data_bytes;
    send_frame(port, 1'b0, -1);
  endtask

  task automatic send_udp(input int port, input logic [47:0] destination, input bit with_tag,
                          input logic [11:0] vlan_id, input int data_bytes, input bit bad_l4);
    build_ip(destination, with_tag, vlan_id, 8'd17, 5, 32'h0A00_0901, 32'h0A01_0009, 32'h1388_13C4, 32'd0,
             data_bytes);
    if (bad_l4) frame[ip_start + 28] = ~frame[ip_start + 28];
    send_frame(port, 1'b0, -1);
  endtask

  task automatic send_icmp(input int port, input bit with_tag, input logic [11:0] vlan_id, input int data_bytes,
                           input bit bad_ip);
    build_ip(STATION, with_tag, vlan_id, 8'd1, 5, 32'h0A00_0A01, 32'h0A01_000A, 32'h0000_0001, 32'd0,
             data_bytes);
    if (bad_ip) frame[ip_start + 10] = ~frame[ip_start + 10];
    send_frame(port, 1'b0, -1);
  endtask

  // Lay out the frames of every port
  // The mix reaches every descriptor field: both checksum results, connection
  // hit, miss, in order and out of order, match hits, VLAN tags, and the frames
  // that are skipped for a bad FCS, rx_er or a length error.
  task automatic build_traffic();
    send_tcp(0, 0, 1'b0, 12'd0, 40, 0, 1'b0);
    send_udp(0, STATION, 1'b0, 12'd0, 30, 1'b0);
    send_tcp(0, 0, 1'b0, 12'd0, 100, 0, 1'b0);
    build_plain(STATION, 1'b0, 12'd0, 16'h88B5, 90);
    send_frame(0, 1'b0, -1);
    send_tcp(0, 0, 1'b0, 12'd0, 24, 1000, 1'b0);
    build_plain(STATION, 1'b0, 12'd0, 16'h88B5, 70);
    send_frame(0, 1'b1, -1);
    send_icmp(0, 1'b0, 12'd0, 36, 1'b1);
    send_tcp(0, 0, 1'b0, 12'd0, 300, 0, 1'b0);

    send_tcp(1, 1, 1'b1, WATCHED_VLAN, 60, 0, 1'b0);
    build_plain(BROADCAST, 1'b0, 12'd0, 16'h0806, 64);
    send_frame(1, 1'b0, -1);
    send_udp(1, MULTICAST, 1'b1, 12'd7, 50, 1'b1);
    build_plain(STATION, 1'b0, 12'd0, 16'h88B5, 40);
    send_frame(1, 1'b0, -1);
    send_tcp(1, 2, 1'b0, 12'd0, 80, 0, 1'b0);
    build_ip(STATION, 1'b0, 12'd0, 8'd6, 6, 32'h0A00_0B01, 32'h0A01_000B, 32'h0FA0_01F6, 32'h5555_0000, 64);
    send_frame(1, 1'b0, -1);
    send_udp(1, STATION, 1'b0, 12'd0, 120, 1'b0);
    build_plain(48'h02_11_22_33_44_55, 1'b0, 12'd0, 16'h88B5, 100);
    send_frame(1, 1'b0, -1);

    build_ip(STATION, 1'b0, 12'd0, 8'd17, 5, 32'h0A00_0901, 32'h0A01_0009, 32'h1388_13C4, 32'd0, 44);
    send_frame(2, 1'b0, 61);
    send_tcp(2, 3, 1'b0, 12'd0, 48, 0, 1'b0);
    build_plain(STATION, 1'b1, 12'd5, 16'h88B5, 80);
    send_frame(2, 1'b0, -1);
    send_tcp(2, 3, 1'b0, 12'd0, 72, 0, 1'b1);
    send_icmp(2, 1'b1, WATCHED_VLAN, 20, 1'b0);
    send_udp(2, STATION, 1'b0, 12'd0, 200, 1'b0);
    send_tcp(2, 3, 1'b1, 12'd9, 36, 0, 1'b0);

    // Port 3 carries over 2 KB so that its ring reads cross into the second macro.
    send_udp(3, STATION, 1'b0, 12'd0, 26, 1'b0);
    send_tcp(3, 1, 1'b0, 12'd0, 52, 0, 1'b0);
    send_icmp(3, 1'b0, 12'd0, 64, 1'b0);
    send_udp(3, STATION, 1'b1, WATCHED_VLAN, 90, 1'b0);
    build_ip(STATION, 1'b0, 12'd0, 8'd6, 5, conn_source[2], conn_destination[2], conn_ports[2], 32'd0, 40);
    send_frame(3, 1'b1, -1);
    send_udp(3, STATION, 1'b0, 12'd0, 200, 1'b0);
    build_plain(STATION, 1'b0, 12'd0, 16'h86DD, 1518);
    send_frame(3, 1'b0, -1);
  endtask

  // stream sinks

  logic [31:0] ready_state = 32'h1357_9BDF;
  bit          pl_seen = 1'b0;
  bit          desc_seen = 1'b0;
  int          words_received = 0;
  int          frames_received = 0;

  always @(negedge clk_core) begin
    pl_seen = m_axis_pl_tvalid === 1'b1;
    desc_seen = m_axis_desc_tvalid === 1'b1;
  end

  // Count the handshakes, then draw tready for the next cycle
  // The descriptor stream is held off for 48 of every 512 cycles so that its
  // FIFO fills and the read side waits for a free entry.
  always @(posedge clk_core) begin
    if (pl_seen && m_axis_pl_tready) words_received++;
    if (desc_seen && m_axis_desc_tready) frames_received++;
    #1.0;
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    m_axis_pl_tready = ready_state[1:0] != 2'b00;
    m_axis_desc_tready = ready_state[4] && cycle % 512 >= 48;
  end

  // AXI4-Lite master on clk_core
  `include "axil_master.svh"

  // programming

  task automatic write_ucode(input logic [7:0] address, input logic [63:0] word);
    axil_write(REG_UCODE_ADDR, {24'd0, address});
    axil_write(REG_UCODE_DATA_LO, word[31:0]);
    axil_write(REG_UCODE_DATA_HI, word[63:32]);
    axil_write(REG_UCODE_CMD, 32'd1);
  endtask

  task automatic write_branch(input int entry, input logic [7:0] address, input logic [7:0] target,
                              input logic [15:0] mask, input logic [15:0] value);
    axil_write(REG_BRANCH + 16'(16 * entry), {mask, value});
    axil_write(REG_BRANCH + 16'(16 * entry + 4), {1'b1, 15'd0, target, address});
  endtask

  task automatic write_conn(input logic [8:0] index, input logic [63:0] entry);
    axil_write(REG_CONN_ADDR, {23'd0, index});
    axil_write(REG_CONN_DATA_LO, entry[31:0]);
    axil_write(REG_CONN_DATA_HI, entry[63:32]);
    axil_write(REG_CONN_CMD, 32'd1);
  endtask

  function automatic logic [63:0] rule(input logic [7:0] mask, input logic [7:0] value, input logic [3:0] hit,
                                       input logic [3:0] miss);
    return RULE_ARM | {24'd0, miss, hit, value, mask, 16'd0};
  endfunction

  function automatic logic [63:0] class_queue(input logic [7:0] class_code, input logic [3:0] queue);
    return CLASS_SET | QUEUE_SET | {12'd0, queue, class_code, 40'd0};
  endfunction

  // Program fields, match entries, branches, microcode and connections
  // The microcode and the connection table are not cleared by reset, and an
  // unwritten word read by a frame would put X into its descriptor. Every
  // microcode word that the program counter can reach is written, and so is
  // the table entry of every connection that a TCP frame looks up. The rings
  // need nothing, because a ring word is read only after a frame wrote it.
  task automatic program_engine();
    logic [63:0] word;

    // fields 0 to 3 for the connection, 4 the EtherType, 5 the destination
    for (int f = 0; f < 4; f++) axil_write(REG_FIELD_CFG + 16'(4 * f), {19'd0, 1'b1, 2'd0, 2'd3, 1'b0, 7'(26 + 4 * f)});
    axil_write(REG_FIELD_CFG + 16'd16, {19'd0, 1'b1, 2'd0, 2'd1, 1'b0, 7'd12});
    axil_write(REG_FIELD_CFG + 16'd20, {19'd0, 1'b0, 2'd0, 2'd3, 1'b0, 7'd0});

    // entry 5 the station's non-IP frames, entry 9 IPv4 on the watched VLAN
    axil_write(REG_MATCH + 16'(32 * 5), STATION[31:0]);
    axil_write(REG_MATCH + 16'(32 * 5 + 4), {16'd0, STATION[47:32]});
    axil_write(REG_MATCH + 16'(32 * 5 + 8), 32'hFFFF_FFFF);
    axil_write(REG_MATCH + 16'(32 * 5 + 12), 32'h0000_FFFF);
    axil_write(REG_MATCH + 16'(32 * 5 + 20), 32'hFFFF_88B5);
    axil_write(REG_MATCH + 16'(32 * 5 + 24), 32'd1);
    axil_write(REG_MATCH + 16'(32 * 9 + 16), {4'd0, 12'hFFF, 4'd0, WATCHED_VLAN});
    axil_write(REG_MATCH + 16'(32 * 9 + 20), 32'hFFFF_0800);
    axil_write(REG_MATCH + 16'(32 * 9 + 24), 32'd1);

    // branch table
    write_branch(0, START + 8'd9, TCP_WORD, FLAG_VLAN | FLAG_IP_TCP | FLAG_IP_OPTIONS | FLAG_IP_FRAGMENT, FLAG_IP_TCP);
    write_branch(1, START + 8'd9, UDP_WORD, FLAG_VLAN | FLAG_IP_UDP | FLAG_IP_OPTIONS | FLAG_IP_FRAGMENT, FLAG_IP_UDP);
    write_branch(2, START + 8'd9, IPV4_WORD, FLAG_VLAN | FLAG_ET_IPV4, FLAG_ET_IPV4);
    write_branch(3, START + 8'd9, OTHER_WORD, FLAG_VLAN, 16'd0);
    write_branch(4, TAGGED_WORD, TCP_WORD, FLAG_IP_TCP | FLAG_IP_OPTIONS | FLAG_IP_FRAGMENT, FLAG_IP_TCP);
    write_branch(5, TAGGED_WORD, UDP_WORD, FLAG_IP_UDP | FLAG_IP_OPTIONS | FLAG_IP_FRAGMENT, FLAG_IP_UDP);
    write_branch(6, TAGGED_WORD, IPV4_WORD, FLAG_ET_IPV4, FLAG_ET_IPV4);
    write_branch(7, TAGGED_WORD, OTHER_WORD, 16'd0, 16'd0);
    write_branch(8, TCP_WORD, IDLE_WORD, 16'd0, 16'd0);
    write_branch(9, UDP_WORD, IDLE_WORD, 16'd0, 16'd0);
    write_branch(10, IPV4_WORD, IDLE_WORD, 16'd0, 16'd0);
    write_branch(11, OTHER_WORD, IDLE_WORD, 16'd0, 16'd0);
    write_branch(12, IDLE_WORD, IDLE_WORD, 16'd0, 16'd0);

    // microcode from START to the idle word
    for (int k = 0; k < 10; k++) begin
      word = '0;
      if (k == 0) word[7:0] = 8'h20;
      if (k == 3 || k == 4) word[7:0] = 8'h10;
      if (k >= 6) word[7:0] = 8'h0F;
      write_ucode(START + 8'(k), word);
    end
    write_ucode(TAGGED_WORD, 64'h0F);
    write_ucode(TCP_WORD, 64'h0F | CONN_REQ | CSUM_IP | CSUM_L4 | class_queue(8'h11, 4'd1)
                | rule(EOF_IP_OK | EOF_L4_OK | EOF_CONN_HIT | EOF_CONN_IN_ORDER,
                       EOF_IP_OK | EOF_L4_OK | EOF_CONN_HIT | EOF_CONN_IN_ORDER, 4'd1, 4'd9));
    write_ucode(UDP_WORD, CSUM_IP | CSUM_L4 | PFLAG | class_queue(8'h12, 4'd2)
                | rule(EOF_IP_OK | EOF_L4_OK, EOF_IP_OK | EOF_L4_OK, 4'd2, 4'd10));
    write_ucode(IPV4_WORD, CSUM_IP | CLASS_SET | {16'd0, 8'h13, 40'd0}
                | rule(EOF_IP_OK | EOF_MATCH_HIT, EOF_IP_OK | EOF_MATCH_HIT, 4'd3, 4'd11));
    write_ucode(OTHER_WORD, PFLAG | class_queue(8'h14, 4'd4) | rule(EOF_MATCH_HIT, EOF_MATCH_HIT, 4'd4, 4'd12));
    write_ucode(IDLE_WORD, 64'h0);

    // connections: 0 tracked, 1 out of order, 2 not valid, 3 tracked
    write_conn(conn_index(0), {2'b00, 1'b1, 1'b1, 4'd5, conn_first_sequence[0], conn_tag(0)});
    write_conn(conn_index(1), {2'b00, 1'b0, 1'b1, 4'd6, conn_first_sequence[1] + 32'd77, conn_tag(1)});
    write_conn(conn_index(2), {2'b00, 1'b1, 1'b0, 4'd3, conn_first_sequence[2], conn_tag(2)});
    write_conn(conn_index(3), {2'b00, 1'b1, 1'b1, 4'd7, conn_first_sequence[3], conn_tag(3)});
  endtask

  // Read back through the live paths while frames stream
  task automatic read_while_streaming(input int round);
    axil_read(REG_STATUS, RESP_OKAY);
    axil_read(REG_FIELD_VALUE + 16'(4 * (round % 8)), RESP_OKAY);
    axil_read(REG_COUNTER + 16'(32 * (round % 4)), RESP_OKAY);
    if (round % 4 == 1) begin
      axil_write(REG_UCODE_ADDR, {24'd0, TCP_WORD});
      axil_write(REG_UCODE_CMD, 32'd2);
      axil_read(REG_UCODE_DATA_LO, RESP_OKAY);
      axil_read(REG_UCODE_DATA_HI, RESP_OKAY);
    end
    if (round % 4 == 3) begin
      axil_write(REG_CONN_ADDR, {23'd0, conn_index(round / 4 % CONNECTIONS)});
      axil_write(REG_CONN_CMD, 32'd2);
      axil_read(REG_CONN_DATA_LO, RESP_OKAY);
      axil_read(REG_CONN_DATA_HI, RESP_OKAY);
    end
  endtask

  // Read every register of the map, and two addresses outside it
  task automatic read_map();
    for (int a = 0; a < 16; a += 4) axil_read(16'(a), RESP_OKAY);
    axil_read(16'h0010, RESP_DECERR);
    for (int f = 0; f < 8; f++) axil_read(REG_FIELD_CFG + 16'(4 * f), RESP_OKAY);
    for (int f = 0; f < 8; f++) axil_read(REG_FIELD_VALUE + 16'(4 * f), RESP_OKAY);
    for (int e = 0; e < MATCH_ENTRIES; e++) begin
      for (int i = 0; i < 7; i++) axil_read(REG_MATCH + 16'(32 * e + 4 * i), RESP_OKAY);
    end
    for (int t = 0; t < BRANCH_ENTRIES; t++) begin
      axil_read(REG_BRANCH + 16'(16 * t), RESP_OKAY);
      axil_read(REG_BRANCH + 16'(16 * t + 4), RESP_OKAY);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 5; c++) axil_read(REG_COUNTER + 16'(32 * p + 4 * c), RESP_OKAY);
    end
    for (int a = 0; a < 32; a += 4) axil_read(REG_UCODE_ADDR + 16'(a), RESP_OKAY);
    axil_read(16'h3000, RESP_DECERR);
  endtask

  // stimulus
  bit stimulus_done = 1'b0;

  initial begin : stimulus
    int round;
    int drain_start;

    build_traffic();
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    repeat (QUIET_CYCLES) @(posedge clk_core);

    // Release the frames, which wait in the rings until RUN is set
    traffic_on = 1'b1;
    $display("PROGRESS traffic released at cycle %0d: %0d frames, %0d to stream in %0d words",
             cycle, frames_sent, frames_expected, words_expected);
    program_engine();

    // Write a read-only register, a partial word and an unmapped address
    axil_write(REG_ID, 32'hFFFF_FFFF);
    axil_write_strobe(REG_FIELD_CFG + 16'd28, 32'h0000_0001, 4'h3, RESP_SLVERR);
    axil_write_strobe(16'h3000, 32'h0000_0001, 4'hF, RESP_DECERR);
    axil_write(REG_CTRL, {16'd0, START, 7'd0, 1'b1});
    $display("PROGRESS engine programmed and running at cycle %0d, %0d register writes", cycle, writes);

    // Read while the frames stream, until every frame has left
    round = 0;
    drain_start = cycle;
    while (!axi_failed && (frames_received < frames_expected || words_received < words_expected
                           || wire_next[0] < wire_fill[0] || wire_next[1] < wire_fill[1]
                           || wire_next[2] < wire_fill[2] || wire_next[3] < wire_fill[3])
           && cycle - drain_start < DRAIN_LIMIT) begin
      read_while_streaming(round);
      round++;
    end
    repeat (200) @(posedge clk_core);
    $display("PROGRESS traffic done at cycle %0d: %0d of %0d descriptors, %0d of %0d payload words",
             cycle, frames_received, frames_expected, words_received, words_expected);
    if (frames_received != frames_expected || words_received != words_expected) begin
      $display("ERROR the engine streamed %0d descriptors and %0d payload words, expected %0d and %0d",
               frames_received, words_received, frames_expected, words_expected);
    end

    // Read the map once the engine is idle
    read_map();
    $display("PROGRESS register map read at cycle %0d, %0d reads and %0d writes in all", cycle, reads, writes);
    stimulus_done = 1'b1;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR +cycles=N is required");
      $finish;
    end

    // Assert rst_n for five receive clock periods, then release it between edges
    #2.0;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    $display("PROGRESS rst_n released at %0.1f ns", $realtime);

    // Sample every output in the middle of each clk_core cycle until the stimulus ends
    for (int sample = 1; sample <= cycles; sample++) begin
      @(negedge clk_core);
      $display("SAMPLE %0d m_axis_pl_tvalid=%b m_axis_pl_tlast=%b m_axis_pl_tkeep=%b m_axis_pl_tdata=%b",
               sample, m_axis_pl_tvalid, m_axis_pl_tlast, m_axis_pl_tkeep, m_axis_pl_tdata,
               " m_axis_desc_tvalid=%b m_axis_desc_tdata=%b", m_axis_desc_tvalid, m_axis_desc_tdata,
               " s_axil_awready=%b s_axil_wready=%b s_axil_bvalid=%b s_axil_bresp=%b",
               s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
               " s_axil_arready=%b s_axil_rvalid=%b s_axil_rresp=%b s_axil_rdata=%b",
               s_axil_arready, s_axil_rvalid, s_axil_rresp, s_axil_rdata,
               " s_axil_phase=%b scan_out=%b", s_axil_phase, scan_out);
      if (sample % PROGRESS_STEP == 0) $display("PROGRESS cycle %0d", sample);
      if (stimulus_done) begin
        $display("DONE %0d", sample);
        $finish;
      end
    end
    $display("ERROR the stimulus did not finish in %0d cycles", cycles);
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
