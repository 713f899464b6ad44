// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int MAX_CYCLES = 16384;
  localparam int PROGRESS_STEP = 250;

  logic        clock = 1'b0;
  logic        rst_n = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] stimulus [0:MAX_CYCLES-1];
  string       stimulus_file;
  int          cycles;

  // Run every clock at the tester rate, in phase
  always #(PERIOD / 2) clock = ~clock;

  naos_ppe dut (
    .clk_core           (clock),
    .rst_n              (rst_n),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .rx_clk0            (clock),
    .mii0_rxd           (4'd0),
    .mii0_rx_dv         (1'b0),
    .mii0_rx_er         (1'b0),
    .rx_clk1            (clock),
    .mii1_rxd           (4'd0),
    .mii1_rx_dv         (1'b0),
    .mii1_rx_er         (1'b0),
    .rx_clk2            (clock),
    .mii2_rxd           (4'd0),
    .mii2_rx_dv         (1'b0),
    .mii2_rx_er         (1'b0),
    .rx_clk3            (clock),
    .mii3_rxd           (4'd0),
    .mii3_rx_dv         (1'b0),
    .mii3_rx_er         (1'b0),
    .m_axis_pl_tdata    (),
    .m_axis_pl_tkeep    (),
    .m_axis_pl_tlast    (),
    .m_axis_pl_tvalid   (),
    .m_axis_pl_tready   (1'b0),
    .m_axis_desc_tdata  (),
    .m_axis_desc_tvalid (),
    .m_axis_desc_tready (1'b0),
    .s_axil_awaddr      (16'd0),
    .s_axil_awvalid     (1'b0),
    .s_axil_awready     (),
    .s_axil_wdata       (32'd0),
    .s_axil_wstrb       (4'd0),
    .s_axil_wvalid      (1'b0),
    .s_axil_wready      (),
    .s_axil_bresp       (),
    .s_axil_bvalid      (),
    .s_axil_bready      (1'b0),
    .s_axil_araddr      (16'd0),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (),
    .s_axil_rdata       (),
    .s_axil_rresp       (),
    .s_axil_rvalid      (),
    .s_axil_rready      (1'b0),
    .s_axil_phase       (),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL: +stimulus=FILE and +cycles=N are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("FAIL: +cycles=%0d is outside 1 to %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);

    // Reset through the synchronizer bypass
    @(negedge clock);
    rst_n = 1'b0;
    repeat (2) @(negedge clock);
    rst_n = 1'b1;
    $display("PROGRESS reset released at %0t ps", $time);

    // Sample each chain end mid-cycle, then present the next bit for the coming edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = stimulus[cycle];
      if (cycle > 0 && cycle % PROGRESS_STEP == 0) begin
        $display("PROGRESS cycle %0d of %0d", cycle, cycles);
      end
    end
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
