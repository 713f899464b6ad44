// Four-state check of the outputs after reset

`timescale 1ns/100fs

module xcheck_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real RX_PERIOD = 39.996;
  localparam real RESET_NS = 200.0;
  localparam int PROGRESS_STEP = 100;

  logic        clk_core = 1'b0;
  logic [3:0]  rx_clk = '0;
  logic        rst_n = 1'b1;
  int          cycles;

  logic [31:0] m_axis_pl_tdata;
  logic [3:0]  m_axis_pl_tkeep;
  logic        m_axis_pl_tlast;
  logic        m_axis_pl_tvalid;
  logic [63:0] m_axis_desc_tdata;
  logic        m_axis_desc_tvalid;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_phase;
  logic [15:0] scan_out;

  // Run the core clock and four receive clocks of unrelated phase
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  for (genvar port = 0; port < 4; port++) begin : g_rx_clock
    initial begin
      #(3.0 + 7.7 * port);
      forever #(RX_PERIOD / 2) rx_clk[port] = ~rx_clk[port];
    end
  end

  naos_ppe dut (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .rx_clk0            (rx_clk[0]),
    .mii0_rxd           (4'd0),
    .mii0_rx_dv         (1'b0),
    .mii0_rx_er         (1'b0),
    .rx_clk1            (rx_clk[1]),
    .mii1_rxd           (4'd0),
    .mii1_rx_dv         (1'b0),
    .mii1_rx_er         (1'b0),
    .rx_clk2            (rx_clk[2]),
    .mii2_rxd           (4'd0),
    .mii2_rx_dv         (1'b0),
    .mii2_rx_er         (1'b0),
    .rx_clk3            (rx_clk[3]),
    .mii3_rxd           (4'd0),
    .mii3_rx_dv         (1'b0),
    .mii3_rx_er         (1'b0),
    .m_axis_pl_tdata    (m_axis_pl_tdata),
    .m_axis_pl_tkeep    (m_axis_pl_tkeep),
    .m_axis_pl_tlast    (m_axis_pl_tlast),
    .m_axis_pl_tvalid   (m_axis_pl_tvalid),
    .m_axis_pl_tready   (1'b1),
    .m_axis_desc_tdata  (m_axis_desc_tdata),
    .m_axis_desc_tvalid (m_axis_desc_tvalid),
    .m_axis_desc_tready (1'b1),
    .s_axil_awaddr      (16'd0),
    .s_axil_awvalid     (1'b0),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (32'd0),
    .s_axil_wstrb       (4'd0),
    .s_axil_wvalid      (1'b0),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (1'b1),
    .s_axil_araddr      (16'd0),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (1'b1),
    .s_axil_phase       (s_axil_phase),
    .scan_in            (16'd0),
    .scan_out           (scan_out)
  );

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL: +cycles=N is required");
      $finish;
    end

    // Assert rst_n for five receive clock periods, then release it between edges
    #2.0;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    $display("PROGRESS rst_n released at %0.1f ns", $realtime);

    // Sample every output in the middle of each clk_core cycle
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk_core);
      $display("SAMPLE %0d m_axis_pl_tvalid=%b m_axis_pl_tlast=%b m_axis_pl_tkeep=%b m_axis_pl_tdata=%b",
               cycle, m_axis_pl_tvalid, m_axis_pl_tlast, m_axis_pl_tkeep, m_axis_pl_tdata,
               " m_axis_desc_tvalid=%b m_axis_desc_tdata=%b", m_axis_desc_tvalid, m_axis_desc_tdata,
               " s_axil_awready=%b s_axil_wready=%b s_axil_bvalid=%b s_axil_bresp=%b",
               s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
               " s_axil_arready=%b s_axil_rvalid=%b s_axil_rresp=%b s_axil_rdata=%b",
               s_axil_arready, s_axil_rvalid, s_axil_rresp, s_axil_rdata,
               " s_axil_phase=%b scan_out=%b", s_axil_phase, scan_out);
      if (cycle % PROGRESS_STEP == 0) begin
        $display("PROGRESS cycle %0d of %0d", cycle, cycles);
      end
    end
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
