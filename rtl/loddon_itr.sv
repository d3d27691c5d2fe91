// Loddon-ITR integrity-tree rebuild engine.
module loddon_itr #(
  parameter int LANES = `ifdef ITR_LANES `ITR_LANES `else 1 `endif
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // AXI4 MASTER
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [511:0] m_axi_wdata,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // FENCE QUERY
  input  logic         fence_req_valid,
  output logic         fence_req_ready,
  input  logic [39:0]  fence_req_addr,
  output logic         fence_rsp_valid,
  output logic [1:0]   fence_rsp_verdict,

  // KEY SIDELOAD
  input  logic [255:0] key_share0,
  input  logic [255:0] key_share1,
  input  logic         key_valid,

  // AXI4-LITE SLAVE
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // RESETS
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic core_rst_delayed_n;

  itr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  itr_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // CONFIGURATION DOMAIN
  logic         cmd_toggle;
  logic [2:0]   cmd_code;
  logic         cfg_zero;
  logic         cfg_old_tree;
  logic [39:0]  cfg_region_base;
  logic [3:0]   cfg_height;
  logic [319:0] cfg_level_base;
  logic [10:0]  cfg_fence_guard;
  logic [1:0]   fence_below;
  logic [1:0]   fence_above;
  logic         shadow_seq;
  logic [39:0]  shadow_base;
  logic [40:0]  shadow_end;
  logic         released;

  logic         job_busy;
  logic         job_done;
  logic         job_error;
  logic [3:0]   job_error_code;
  logic [3:0]   cmd_error_code;
  logic         cmd_reject_toggle;
  logic         done_toggle;
  logic         error_toggle;
  logic         key_toggle;
  logic         key_valid_state;
  logic         key_busy;
  logic [63:0]  root;
  logic [31:0]  node_count;
  logic         job_seq_toggle;
  logic         fence_active;
  logic [39:0]  job_region_base;
  logic [40:0]  job_region_end;
  logic [3:0]   job_height;
  logic         job_old_tree;
  logic [40:0]  claim_limit;

  itr_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                (cfg_clk),
    .rst_n              (cfg_rst_sync_n),
    .core_rst_n         (core_rst_sync_n),
    .core_rst_n_delayed (core_rst_delayed_n),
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
    .irq                (irq),
    .cmd_toggle         (cmd_toggle),
    .cmd_code           (cmd_code),
    .cfg_zero           (cfg_zero),
    .cfg_old_tree       (cfg_old_tree),
    .cfg_region_base    (cfg_region_base),
    .cfg_height         (cfg_height),
    .cfg_level_base     (cfg_level_base),
    .cfg_fence_guard    (cfg_fence_guard),
    .fence_below        (fence_below),
    .fence_above        (fence_above),
    .job_busy           (job_busy),
    .job_done           (job_done),
    .job_error          (job_error),
    .job_error_code     (job_error_code),
    .cmd_error_code     (cmd_error_code),
    .cmd_reject_toggle  (cmd_reject_toggle),
    .done_toggle        (done_toggle),
    .error_toggle       (error_toggle),
    .key_toggle         (key_toggle),
    .key_valid_state    (key_valid_state),
    .key_busy           (key_busy),
    .root               (root),
    .node_count         (node_count),
    .job_seq_toggle     (job_seq_toggle),
    .job_region_base    (job_region_base),
    .job_region_end     (job_region_end),
    .job_height         (job_height),
    .shadow_seq         (shadow_seq),
    .shadow_base        (shadow_base),
    .shadow_end         (shadow_end),
    .released           (released)
  );

  // COMMAND CROSSING
  logic cmd_start;
  logic cmd_abort;
  logic cmd_key_load;
  logic cmd_key_clear;

  itr_cmd_receiver u_cmd_receiver (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .cfg_rst_n     (cfg_rst_sync_n),
    .cmd_toggle    (cmd_toggle),
    .cmd_code      (cmd_code),
    .cmd_start     (cmd_start),
    .cmd_abort     (cmd_abort),
    .cmd_key_load  (cmd_key_load),
    .cmd_key_clear (cmd_key_clear),
    .rst_n_delayed (core_rst_delayed_n)
  );

  // FENCE TRACKER
  itr_fence_tracker u_fence_tracker (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .fence_req_valid   (fence_req_valid),
    .fence_req_ready   (fence_req_ready),
    .fence_req_addr    (fence_req_addr),
    .fence_rsp_valid   (fence_rsp_valid),
    .fence_rsp_verdict (fence_rsp_verdict),
    .fence_active      (fence_active),
    .job_seq_toggle    (job_seq_toggle),
    .job_region_base   (job_region_base),
    .job_region_end    (job_region_end),
    .job_height        (job_height),
    .job_old_tree      (job_old_tree),
    .claim_limit       (claim_limit),
    .shadow_seq        (shadow_seq),
    .shadow_base       (shadow_base),
    .shadow_end        (shadow_end),
    .released          (released),
    .fence_below       (fence_below),
    .fence_above       (fence_above)
  );

  // CORE
  itr_core #(
    .LANES (LANES)
  ) u_core (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .cmd_start         (cmd_start),
    .cmd_abort         (cmd_abort),
    .cmd_key_load      (cmd_key_load),
    .cmd_key_clear     (cmd_key_clear),
    .cfg_zero          (cfg_zero),
    .cfg_old_tree      (cfg_old_tree),
    .cfg_region_base   (cfg_region_base),
    .cfg_height        (cfg_height),
    .cfg_level_base    (cfg_level_base),
    .cfg_fence_guard   (cfg_fence_guard),
    .key_share0        (key_share0),
    .key_share1        (key_share1),
    .key_valid         (key_valid),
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
    .job_busy          (job_busy),
    .job_done          (job_done),
    .job_error         (job_error),
    .job_error_code    (job_error_code),
    .cmd_error_code    (cmd_error_code),
    .cmd_rejected      (),
    .cmd_reject_toggle (cmd_reject_toggle),
    .done_toggle       (done_toggle),
    .error_toggle      (error_toggle),
    .key_toggle        (key_toggle),
    .key_valid_state   (key_valid_state),
    .key_busy          (key_busy),
    .root              (root),
    .node_count        (node_count),
    .job_seq_toggle    (job_seq_toggle),
    .fence_active      (fence_active),
    .job_region_base   (job_region_base),
    .job_region_end    (job_region_end),
    .job_height        (job_height),
    .job_old_tree      (job_old_tree),
    .claim_limit       (claim_limit)
  );

endmodule
