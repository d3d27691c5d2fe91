// Core pipeline: job control, loader, lanes, assembler, buffers and AXI4 master.
module itr_core #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // COMMANDS AND CONFIGURATION
  input  logic         cmd_start,
  input  logic         cmd_abort,
  input  logic         cmd_key_load,
  input  logic         cmd_key_clear,
  input  logic         cfg_zero,
  input  logic         cfg_old_tree,
  input  logic [39:0]  cfg_region_base,
  input  logic [3:0]   cfg_height,
  input  logic [319:0] cfg_level_base,
  input  logic [10:0]  cfg_fence_guard,

  // KEY SIDELOAD
  input  logic [255:0] key_share0,
  input  logic [255:0] key_share1,
  input  logic         key_valid,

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

  // STATUS
  output logic         job_busy,
  output logic         job_done,
  output logic         job_error,
  output logic [3:0]   job_error_code,
  output logic [3:0]   cmd_error_code,
  output logic         cmd_rejected,
  output logic         cmd_reject_toggle,
  output logic         done_toggle,
  output logic         error_toggle,
  output logic         key_toggle,
  output logic         key_valid_state,
  output logic         key_busy,
  output logic [63:0]  root,
  output logic [31:0]  node_count,

  // FENCE
  output logic         job_seq_toggle,
  output logic         fence_active,
  output logic [39:0]  job_region_base,
  output logic [40:0]  job_region_end,
  output logic [3:0]   job_height,
  output logic         job_old_tree,
  output logic [40:0]  claim_limit
);

  // JOB CONTROL
  logic         hash_key_load;
  logic [255:0] hash_key;
  logic         hash_key_clear;
  logic         hash_key_busy;
  logic         hash_key_ready;
  logic         hash_busy;
  logic         job_init;
  logic         job_zero;
  logic [319:0] job_level_base;
  logic         walk_enable;
  logic         group_ready;
  logic         group_free;
  logic         loader_idle;
  logic         assembler_idle;
  logic [6:0]   hashed_count;
  logic [6:0]   written_count;
  logic [191:0] entry_levels;
  logic         node_done;
  logic         root_valid;
  logic [63:0]  root_digest;

  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [39:0]  rd_req_addr;
  logic [2:0]   rd_req_slot;
  logic         stg_wr_valid;
  logic [5:0]   stg_wr_line;
  logic [511:0] stg_wr_data;
  logic         rd_group_done;
  logic         wr_req_valid;
  logic         wr_req_ready;
  logic [39:0]  wr_req_addr;
  logic         wr_req_zero;
  logic [5:0]   wr_req_entry;
  logic         wb_rd_req;
  logic [5:0]   wb_rd_entry;
  logic         wb_rd_gnt;
  logic [511:0] wb_rd_data;
  logic         wr_entry_sent;
  logic [5:0]   wr_sent_entry;
  logic         stop;
  logic         rd_outstanding;
  logic         wr_outstanding;
  logic         rd_error;
  logic         wr_error;
  logic         writes_pending;

  itr_job_ctrl u_job_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .hash_key_load     (hash_key_load),
    .hash_key          (hash_key),
    .hash_key_clear    (hash_key_clear),
    .hash_key_busy     (hash_key_busy),
    .hash_key_ready    (hash_key_ready),
    .hash_busy         (hash_busy),
    .job_init          (job_init),
    .job_zero          (job_zero),
    .job_level_base    (job_level_base),
    .walk_enable       (walk_enable),
    .group_ready       (group_ready),
    .group_free        (group_free),
    .loader_idle       (loader_idle),
    .assembler_idle    (assembler_idle),
    .hashed_count      (hashed_count),
    .written_count     (written_count),
    .entry_levels      (entry_levels),
    .node_done         (node_done),
    .root_valid        (root_valid),
    .root_digest       (root_digest),
    .rd_req_valid      (rd_req_valid),
    .rd_req_ready      (rd_req_ready),
    .rd_req_addr       (rd_req_addr),
    .rd_req_slot       (rd_req_slot),
    .rd_group_done     (rd_group_done),
    .wr_req_valid      (wr_req_valid),
    .wr_req_ready      (wr_req_ready),
    .wr_req_addr       (wr_req_addr),
    .wr_req_zero       (wr_req_zero),
    .wr_req_entry      (wr_req_entry),
    .wr_entry_sent     (wr_entry_sent),
    .wr_sent_entry     (wr_sent_entry),
    .stop              (stop),
    .rd_outstanding    (rd_outstanding),
    .wr_outstanding    (wr_outstanding),
    .rd_error          (rd_error),
    .wr_error          (wr_error),
    .writes_pending    (writes_pending),
    .job_busy          (job_busy),
    .job_done          (job_done),
    .job_error         (job_error),
    .job_error_code    (job_error_code),
    .cmd_error_code    (cmd_error_code),
    .cmd_rejected      (cmd_rejected),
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

  // NODE LOADER
  logic         stg_rd;
  logic [5:0]   stg_rd_line;
  logic [511:0] stg_rd_data;
  logic         loader_wb_rd;
  logic [5:0]   loader_wb_entry;
  logic         node_push;
  logic [3:0]   node_level;
  logic [5:0]   node_slot;
  logic         node_staged;
  logic         msg_valid;
  logic         msg_ready;
  logic [583:0] msg_block;

  itr_node_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (job_init),
    .kill          (hash_key_clear),
    .enable        (walk_enable),
    .zero          (job_zero),
    .region_base   (job_region_base),
    .level_base    (job_level_base),
    .group_ready   (group_ready),
    .group_free    (group_free),
    .stg_busy      (stg_wr_valid),
    .stg_rd        (stg_rd),
    .stg_rd_line   (stg_rd_line),
    .stg_rd_data   (stg_rd_data),
    .entry_levels  (entry_levels),
    .written_count (written_count),
    .wb_rd         (loader_wb_rd),
    .wb_rd_entry   (loader_wb_entry),
    .wb_rd_data    (wb_rd_data),
    .hashed_count  (hashed_count),
    .node_push     (node_push),
    .node_level    (node_level),
    .node_slot     (node_slot),
    .node_staged   (node_staged),
    .msg_valid     (msg_valid),
    .msg_ready     (msg_ready),
    .msg_block     (msg_block),
    .idle          (loader_idle)
  );

  // HASH LANES
  logic        digest_valid;
  logic [63:0] digest;

  itr_hash_unit #(
    .LANES (LANES)
  ) u_hash (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .msg_valid    (msg_valid),
    .msg_ready    (msg_ready),
    .msg_block    (msg_block),
    .digest_valid (digest_valid),
    .digest       (digest),
    .key_load     (hash_key_load),
    .key          (hash_key),
    .key_clear    (hash_key_clear),
    .key_busy     (hash_key_busy),
    .key_ready    (hash_key_ready),
    .busy         (hash_busy)
  );

  // LEVEL ASSEMBLER
  logic [1:0]   lb_ce;
  logic         lb_we;
  logic [7:0]   lb_addr;
  logic [63:0]  lb_wdata;
  logic [127:0] lb_rdata;
  logic         asm_wb_req;
  logic         asm_wb_half;
  logic [5:0]   asm_wb_entry;
  logic [255:0] asm_wb_data;
  logic         asm_wb_gnt;
  logic         leaf_write;

  itr_level_assembler u_assembler (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (job_init),
    .kill          (hash_key_clear),
    .height        (job_height),
    .node_push     (node_push),
    .node_level    (node_level),
    .node_slot     (node_slot),
    .node_staged   (node_staged),
    .digest_valid  (digest_valid),
    .digest        (digest),
    .lb_ce         (lb_ce),
    .lb_we         (lb_we),
    .lb_addr       (lb_addr),
    .lb_wdata      (lb_wdata),
    .lb_rdata      (lb_rdata),
    .wb_wr_req     (asm_wb_req),
    .wb_wr_half    (asm_wb_half),
    .wb_wr_entry   (asm_wb_entry),
    .wb_wr_data    (asm_wb_data),
    .wb_wr_gnt     (asm_wb_gnt),
    .written_count (written_count),
    .entry_levels  (entry_levels),
    .node_done     (node_done),
    .leaf_write    (leaf_write),
    .root_valid    (root_valid),
    .root          (root_digest),
    .idle          (assembler_idle)
  );

  // AXI4 MASTER
  itr_axi_master u_axi (
    .clk            (clk),
    .rst_n          (rst_n),
    .rd_req_valid   (rd_req_valid),
    .rd_req_ready   (rd_req_ready),
    .rd_req_addr    (rd_req_addr),
    .rd_req_slot    (rd_req_slot),
    .stg_wr_valid   (stg_wr_valid),
    .stg_wr_line    (stg_wr_line),
    .stg_wr_data    (stg_wr_data),
    .rd_group_done  (rd_group_done),
    .wr_req_valid   (wr_req_valid),
    .wr_req_ready   (wr_req_ready),
    .wr_req_addr    (wr_req_addr),
    .wr_req_zero    (wr_req_zero),
    .wr_req_entry   (wr_req_entry),
    .wb_rd_req      (wb_rd_req),
    .wb_rd_entry    (wb_rd_entry),
    .wb_rd_gnt      (wb_rd_gnt),
    .wb_rd_data     (wb_rd_data),
    .wr_entry_sent  (wr_entry_sent),
    .wr_sent_entry  (wr_sent_entry),
    .stop           (stop),
    .rd_outstanding (rd_outstanding),
    .wr_outstanding (wr_outstanding),
    .rd_error       (rd_error),
    .wr_error       (wr_error),
    .writes_pending (writes_pending),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready)
  );

  // READ STAGING
  // R beats always win, because rready stays high. The loader sees the beat
  // and holds its read.
  logic       stg_ce;
  logic [5:0] stg_addr;

  assign stg_ce = stg_wr_valid || stg_rd;
  assign stg_addr = stg_wr_valid ? stg_wr_line : stg_rd_line;

  for (genvar m = 0; m < 2; m++) begin : g_staging
    itr_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (stg_ce),
      .we    (stg_wr_valid),
      .addr  (stg_addr),
      .wdata (stg_wr_data[256 * m +: 256]),
      .rdata (stg_rd_data[256 * m +: 256])
    );
  end

  // PARENT WRITE-BACK
  // The loader reads first, then the assembler writes, then the W channel
  // reads. The loader takes at most LANES cycles in 25 and the assembler
  // two per parent line, so the W channel is never starved.
  logic [1:0] wb_ce;
  logic [1:0] wb_we;
  logic [5:0] wb_addr;

  assign asm_wb_gnt = asm_wb_req && !loader_wb_rd;
  assign wb_rd_gnt = wb_rd_req && !loader_wb_rd && !asm_wb_req;

  always_comb begin
    wb_ce = 2'b00;
    wb_we = 2'b00;
    wb_addr = wb_rd_entry;
    if (loader_wb_rd) begin
      wb_ce = 2'b11;
      wb_addr = loader_wb_entry;
    end else if (asm_wb_gnt) begin
      wb_ce[asm_wb_half] = 1'b1;
      wb_we[asm_wb_half] = 1'b1;
      wb_addr = asm_wb_entry;
    end else if (wb_rd_gnt) begin
      wb_ce = 2'b11;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_write_back
    itr_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (wb_ce[m]),
      .we    (wb_we[m]),
      .addr  (wb_addr),
      .wdata (asm_wb_data),
      .rdata (wb_rd_data[256 * m +: 256])
    );
  end

  // LEVEL BUFFERS
  for (genvar b = 0; b < 2; b++) begin : g_level
    itr_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (lb_ce[b]),
      .we    (lb_we),
      .addr  (lb_addr),
      .wdata (lb_wdata),
      .rdata (lb_rdata[64 * b +: 64])
    );
  end

  // LEAF LATENCY
  // A leaf read from staging in cycle t0 is written into the level buffer in
  // t0 + 29, which keeps the 30-cycle bound.
  logic [28:0] staged_read_q;
  logic [28:0] kill_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_read_q <= '0;
      kill_seen_q <= '0;
    end else begin
      staged_read_q <= {staged_read_q[27:0], stg_rd};
      kill_seen_q <= {kill_seen_q[27:0], hash_key_clear || job_init};
    end
  end

`ifndef SYNTHESIS
  // The synchronized reset can start high, so checks wait until it has acted.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!leaf_write || staged_read_q[28])
        else $error("leaf digest written other than 29 cycles after its staging read");
      assert (!staged_read_q[28] || leaf_write || (|kill_seen_q))
        else $error("staged leaf read 29 cycles ago has no level-buffer write");
    end
  end
`endif

endmodule
