// AXI4-Lite master on clk_core

  logic awready_seen;
  logic wready_seen;
  logic bvalid_seen;
  logic [1:0] bresp_seen;
  logic arready_seen;
  logic rvalid_seen;
  logic [1:0] rresp_seen;
  logic [31:0] rdata_seen;
  bit axi_failed = 1'b0;
  int writes = 0;
  int reads = 0;

  // Return just after the next clk_cfg edge, with the slave outputs that it sampled
  task automatic cfg_edge();
    logic phase;
    do begin
      @(negedge clk_core);
      phase = s_axil_phase;
      awready_seen = s_axil_awready;
      wready_seen = s_axil_wready;
      bvalid_seen = s_axil_bvalid;
      bresp_seen = s_axil_bresp;
      arready_seen = s_axil_arready;
      rvalid_seen = s_axil_rvalid;
      rresp_seen = s_axil_rresp;
      rdata_seen = s_axil_rdata;
      @(posedge clk_core);
    end while (phase !== 1'b1);
    #1.0;
  endtask

  task automatic axil_write_strobe(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   input logic [1:0] expected);
    int edges;
    if (axi_failed) return;
    cfg_edge();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    edges = 0;
    do begin
      cfg_edge();
      if (s_axil_awvalid && awready_seen === 1'b1) s_axil_awvalid = 1'b0;
      if (s_axil_wvalid && wready_seen === 1'b1) s_axil_wvalid = 1'b0;
      edges++;
    end while (bvalid_seen !== 1'b1 && edges < AXI_TIMEOUT_EDGES);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    writes++;
    if (bvalid_seen !== 1'b1) begin
      $display("ERROR write to %04h got no response in %0d clk_cfg edges", address, AXI_TIMEOUT_EDGES);
      axi_failed = 1'b1;
    end else if (bresp_seen !== expected) begin
      $display("ERROR write to %04h answered %b, expected %b", address, bresp_seen, expected);
    end
  endtask

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data);
    axil_write_strobe(address, data, 4'hF, RESP_OKAY);
  endtask

  task automatic axil_read(input logic [15:0] address, input logic [1:0] expected);
    int edges;
    if (axi_failed) return;
    cfg_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    edges = 0;
    do begin
      cfg_edge();
      if (s_axil_arvalid && arready_seen === 1'b1) s_axil_arvalid = 1'b0;
      edges++;
    end while (rvalid_seen !== 1'b1 && edges < AXI_TIMEOUT_EDGES);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    reads++;
    if (rvalid_seen !== 1'b1) begin
      $display("ERROR read of %04h got no response in %0d clk_cfg edges", address, AXI_TIMEOUT_EDGES);
      axi_failed = 1'b1;
    end else if (rresp_seen !== expected) begin
      $display("ERROR read of %04h answered %b, expected %b", address, rresp_seen, expected);
    end
  endtask
