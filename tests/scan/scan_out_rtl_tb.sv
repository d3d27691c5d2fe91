// Four-state check of the scan outputs of the RTL: loddon_itr drives every
// scan_out bit low (Design for test in the specification, scan_out in the
// interface note), from time zero, in reset, in functional use and with
// scan_en and scan_mode high. A bit that is unknown, floating or high at any
// change or at any sampled cycle is a failure. Chains exist only in the
// stitched netlist, so this bench runs on the RTL alone.
`timescale 1ns / 1ps

module scan_out_rtl_tb;

  // CLOCKS AND RESETS
  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;

  always begin
    #0.588 core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #0.588 core_clk = 1'b0;
  end

  // INPUTS
  reg [511:0] m_axi_rdata = 512'd0;
  reg [1:0]   m_axi_rresp = 2'b00;
  reg         m_axi_rlast = 1'b0;
  reg         m_axi_rvalid = 1'b0;
  reg         m_axi_arready = 1'b0;
  reg         m_axi_awready = 1'b0;
  reg         m_axi_wready = 1'b0;
  reg [1:0]   m_axi_bresp = 2'b00;
  reg         m_axi_bvalid = 1'b0;
  reg         fence_req_valid = 1'b0;
  reg [39:0]  fence_req_addr = 40'd0;
  reg [255:0] key_share0 = 256'd0;
  reg [255:0] key_share1 = 256'd0;
  reg         key_valid = 1'b0;
  reg [11:0]  s_axil_awaddr = 12'd0;
  reg         s_axil_awvalid = 1'b0;
  reg [31:0]  s_axil_wdata = 32'd0;
  reg [3:0]   s_axil_wstrb = 4'd0;
  reg         s_axil_wvalid = 1'b0;
  reg         s_axil_bready = 1'b1;
  reg [11:0]  s_axil_araddr = 12'd0;
  reg         s_axil_arvalid = 1'b0;
  reg         s_axil_rready = 1'b1;
  reg         scan_en = 1'b0;
  reg         scan_mode = 1'b0;
  reg [15:0]  scan_in = 16'd0;

  // OUTPUTS
  wire [39:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire         m_axi_arvalid;
  wire         m_axi_rready;
  wire [39:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire         m_axi_awvalid;
  wire [511:0] m_axi_wdata;
  wire         m_axi_wlast;
  wire         m_axi_wvalid;
  wire         m_axi_bready;
  wire         fence_req_ready;
  wire         fence_rsp_valid;
  wire [1:0]   fence_rsp_verdict;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  wire         irq;
  wire [15:0]  scan_out;

  loddon_itr dut (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .fence_req_valid   (fence_req_valid),
    .fence_req_ready   (fence_req_ready),
    .fence_req_addr    (fence_req_addr),
    .fence_rsp_valid   (fence_rsp_valid),
    .fence_rsp_verdict (fence_rsp_verdict),
    .key_share0        (key_share0),
    .key_share1        (key_share1),
    .key_valid         (key_valid),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // LANE COUNT UNDER TEST
`ifdef ITR_LANES
  localparam integer Lanes = `ITR_LANES;
`else
  localparam integer Lanes = 1;
`endif

  integer failures = 0;
  integer checked = 0;
  integer changes = 0;
  integer waited = 0;
  reg [8*24-1:0] phase = "time zero";

  task report(input [8*16-1:0] how);
    begin
      failures = failures + 1;
      if (failures <= 20)
        $display("SCAN_OUT FAIL at %0.3f ns (%0s, %0s): scan_out %b", $realtime, phase, how, scan_out);
    end
  endtask

  // Every change of scan_out after time zero is a failure unless it ends low.
  always @(scan_out) begin
    changes = changes + 1;
    if (scan_out !== 16'h0000)
      report("change");
  end

  task check_cycle;
    begin
      @(negedge core_clk);
      checked = checked + 1;
      if (scan_out !== 16'h0000)
        report("cycle");
    end
  endtask

  // SEQUENCE
  initial begin
    #0.1;
    checked = checked + 1;
    if (scan_out !== 16'h0000)
      report("start");

    phase = "reset";
    repeat (16)
      check_cycle;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    phase = "idle";
    repeat (64)
      check_cycle;

    phase = "fence queries";
    repeat (64) begin
      check_cycle;
      fence_req_valid = 1'b1;
      fence_req_addr = {$random, $random};
    end
    fence_req_valid = 1'b0;

    phase = "ID read";
    s_axil_araddr = 12'h000;
    s_axil_arvalid = 1'b1;
    while (s_axil_rvalid !== 1'b1 && waited < 32) begin
      check_cycle;
      waited = waited + 1;
    end
    s_axil_arvalid = 1'b0;
    repeat (8)
      check_cycle;
    if (waited >= 32) begin
      failures = failures + 1;
      $display("SCAN_OUT FAIL: no answer to the ID read within 32 cycles");
    end

    phase = "scan_en high";
    scan_en = 1'b1;
    repeat (32) begin
      check_cycle;
      scan_in = $random;
    end
    scan_en = 1'b0;

    // scan_mode rises only after a core reset.
    phase = "core reset";
    core_rst_n = 1'b0;
    repeat (8)
      check_cycle;
    phase = "shift";
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (64) begin
      check_cycle;
      scan_in = $random;
    end
    phase = "capture";
    scan_en = 1'b0;
    repeat (8)
      check_cycle;

    $display("scan_out at LANES = %0d: %0d samples, %0d changes", Lanes, checked, changes);
    if (failures == 0)
      $display("scan_out check done: low in every sample and after every change at LANES = %0d", Lanes);
    else
      $display("SCAN_OUT FAIL: %0d failures in %0d samples at LANES = %0d", failures, checked, Lanes);
    $finish;
  end

endmodule
