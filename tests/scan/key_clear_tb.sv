// Testbench that unloads every scan chain after KEY_CLEAR and after a core reset and looks for key material.
`timescale 1ns / 1ps

module key_clear_tb;
  import itr_tb_pkg::*;
  import itr_tb_kmac_pkg::*;

  localparam int CHAINS     = 16;
  localparam int MAX_LENGTH = 8192;
  localparam real FUNCTIONAL_HALF = 0.588;  // 850 MHz core_clk
  localparam real SHIFT_HALF      = 2.5;    // 200 MHz shift clock

  // Judged flop groups, as the map from the netlist numbers them
  localparam int GROUP_NONE  = 0;
  localparam int GROUP_STATE = 1;
  localparam int GROUP_HELD  = 2;
  localparam int GROUP_KEY   = 3;
  localparam int GROUPS      = 4;

  localparam int CASE_REFERENCE  = 0;
  localparam int CASE_KEY_CLEAR  = 1;
  localparam int CASE_CORE_RESET = 2;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic functional = 1'b1;
  logic clocks_held = 1'b0;

  // The bench models see only functional clock edges, so that the chains
  // can toggle every output while they shift.
  wire model_core_clk = core_clk && functional;
  wire model_cfg_clk  = cfg_clk && functional;

  // AXI4 MASTER
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [511:0] m_axi_wdata;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

  // FENCE AND KEY
  logic         fence_req_ready;
  logic         fence_rsp_valid;
  logic [1:0]   fence_rsp_verdict;
  logic [255:0] key_share0;
  logic [255:0] key_share1;
  logic         key_valid;

  // AXI4-LITE
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;

  // SCAN
  logic              scan_en = 1'b0;
  logic              scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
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
    .fence_req_valid   (1'b0),
    .fence_req_ready   (fence_req_ready),
    .fence_req_addr    (40'd0),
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

  // BENCH MODELS
  itr_tb_axi_memory u_memory (
    .core_clk      (model_core_clk),
    .core_rst_n    (core_rst_n),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready)
  );

  itr_tb_axil_driver u_lite (
    .core_clk       (model_core_clk),
    .cfg_clk        (model_cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq)
  );

  itr_tb_key_manager u_key (
    .core_clk   (model_core_clk),
    .key_share0 (key_share0),
    .key_share1 (key_share1),
    .key_valid  (key_valid)
  );

  // CLOCK GENERATION
  // cfg_clk is core_clk divided by two with rising edges aligned. The
  // functional clocks stop only where both are low, and the shift edges are
  // then driven by the unload itself.
  initial begin
    forever begin
      if (!functional) begin
        clocks_held = 1'b1;
        wait (functional);
        clocks_held = 1'b0;
      end
      #(FUNCTIONAL_HALF);
      core_clk = 1'b1;
      cfg_clk  = 1'b1;
      #(FUNCTIONAL_HALF);
      core_clk = 1'b0;
      #(FUNCTIONAL_HALF);
      core_clk = 1'b1;
      cfg_clk  = 1'b0;
      #(FUNCTIONAL_HALF);
      core_clk = 1'b0;
    end
  end

  always @(negedge model_core_clk)
    core_cycle++;

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge model_core_clk);
  endtask

  task automatic wait_until(longint unsigned cycle);
    while (core_cycle < cycle)
      @(posedge model_core_clk);
  endtask

  task automatic hold_clocks();
    functional = 1'b0;
    wait (clocks_held);
  endtask

  // CHAIN MAP
  // Each entry describes the bit that leaves a chain at one unload step. Bit
  // 0 turns the level at scan_out into the register's value, bits 12:1
  // give the bit index, bits 14:13 the lane and bits 18:16 the group.
  logic [31:0] chain_length [CHAINS];
  logic [31:0] unload_map [CHAINS * MAX_LENGTH];
  int longest;
  int mapped [GROUPS];

  // RESULTS OF ONE CASE
  int judged [GROUPS];
  int set_bits [GROUPS];
  int lane_judged [4];                  // lane state flops, by lane
  int lane_set_bits [4];
  int held_mismatches;
  string case_names [3] = '{"reference", "KEY_CLEAR", "core reset"};
  string event_names [3] = '{"B response of a CTRL write without a command", "B response of the KEY_CLEAR write", "end of the core reset"};
  string group_names [GROUPS] = '{"none", "lane state", "held copy", "key register"};

  // JOB
  // A height-3 rekey job of 64 leaf groups, long enough to be cut while the
  // lane hashes leaves.
  function automatic job_t make_job();
    job_t job;
    job = '0;
    job.height = 4'd3;
    job.guard = 11'd16;
    job.base = 40'h00_1000_0000;
    job.level_base[1] = 40'h00_2000_0000;
    job.level_base[2] = 40'h00_2001_0000;
    job.level_base[3] = 40'h00_2002_0000;
    return job;
  endfunction

  task automatic program_job(job_t job);
    u_lite.write(REG_MODE, {30'd0, job.old_tree, job.zeroing});
    u_lite.write(REG_REGION_BASE_LO, job.base[31:0]);
    u_lite.write(REG_REGION_BASE_HI, {24'd0, job.base[39:32]});
    u_lite.write(REG_TREE_HEIGHT, {28'd0, job.height});
    for (int level = 1; level <= 8; level++) begin
      u_lite.write(REG_LEVEL_BASE_LO + 12'(8 * (level - 1)), job.level_base[level][31:0]);
      u_lite.write(REG_LEVEL_BASE_HI + 12'(8 * (level - 1)), {24'd0, job.level_base[level][39:32]});
    end
    u_lite.write(REG_FENCE_GUARD, {21'd0, job.guard});
  endtask

  // POWER-ON RESET
  // Both ports low together for 8 cfg_clk cycles, as at power-on, so that
  // every flop starts from its reset value.
  task automatic power_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge model_cfg_clk);
    @(negedge model_core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_core(6);
  endtask

  // KEY LOAD
  task automatic load_key(logic [255:0] key);
    logic [31:0] status;
    longint unsigned b_cycle;
    u_key.offer(key);
    wait_core(2);
    u_lite.write(REG_CTRL, CMD_KEY_LOAD);
    b_cycle = u_lite.b_cycle;
    wait_until(b_cycle + 4);
    u_key.withdraw();
    do begin
      u_lite.read(REG_STATUS, status);
      if (core_cycle > b_cycle + 3000) begin
        fail($sformatf("key load not finished after 3000 cycles (STATUS 0x%02h)", status));
        break;
      end
    end while (!status[STATUS_KEY_VALID] || status[STATUS_KEY_BUSY]);
  endtask

  // UNLOAD
  // Before the first shift edge scan_out shows the last flop of each chain,
  // and each edge brings the next one. Every chain is read for its own
  // length, with scan_in held low.
  task automatic unload(state_t held_expected);
    logic [31:0] entry;
    logic value;
    int group;
    int lane;
    int index;

    for (int group_index = 0; group_index < GROUPS; group_index++) begin
      judged[group_index] = 0;
      set_bits[group_index] = 0;
    end
    for (int lane_index = 0; lane_index < 4; lane_index++) begin
      lane_judged[lane_index] = 0;
      lane_set_bits[lane_index] = 0;
    end
    held_mismatches = 0;

    for (int step = 0; step < longest; step++) begin
      #(SHIFT_HALF);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step < int'(chain_length[chain])) begin
          entry = unload_map[chain * MAX_LENGTH + step];
          group = int'(entry[18:16]);
          lane = int'(entry[14:13]);
          index = int'(entry[12:1]);
          value = scan_out[chain] ^ entry[0];
          if (group != GROUP_NONE) begin
            judged[group]++;
            if (value !== 1'b0)
              set_bits[group]++;
            if (group == GROUP_HELD && value !== held_expected[index])
              held_mismatches++;
            if (group == GROUP_STATE) begin
              lane_judged[lane]++;
              if (value !== 1'b0)
                lane_set_bits[lane]++;
            end
          end
        end
      end
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #(SHIFT_HALF);
      core_clk = 1'b0;
      cfg_clk = 1'b0;
    end
  endtask

  // ONE CASE
  // Reset, load a key, cut a running job by the case's event, then stop the
  // clocks, raise scan_mode and scan_en and unload every chain.
  int failures = 0;

  task automatic run_case(int case_kind);
    job_t job;
    logic [255:0] key;
    logic [31:0] status;
    logic [31:0] nodes;
    longint unsigned b_cycle;
    int case_failures;
    int unsigned bench_failures;
    int judged_total;
    int set_total;
    bit pass;

    // Leave scan and restart the functional clocks
    scan_en = 1'b0;
    #(SHIFT_HALF);
    scan_mode = 1'b0;
    #(SHIFT_HALF);
    functional = 1'b1;
    bench_failures = failure_count;

    power_up();

    key = u_key.random_key();
    load_key(key);

    job = make_job();
    program_job(job);
    u_memory.begin_job(job);
    u_lite.write(REG_CTRL, CMD_START);

    // Cut the job once the lane has hashed a few leaves and runs on staged
    // data, so that its state holds a keyed node.
    do begin
      u_lite.read(REG_NODE_COUNT, nodes);
    end while (nodes < 4 && core_cycle < 20000);
    u_lite.read(REG_STATUS, status);

    case (case_kind)
      CASE_KEY_CLEAR: begin
        u_lite.write(REG_CTRL, CMD_KEY_CLEAR);
        b_cycle = u_lite.b_cycle;
        wait_until(b_cycle + 4);
      end
      CASE_CORE_RESET: begin
        @(negedge model_core_clk);
        core_rst_n = 1'b0;
        repeat (8) @(posedge model_core_clk);
        @(negedge model_core_clk);
        core_rst_n = 1'b1;
        u_memory.end_job();
        b_cycle = core_cycle;
        wait_until(b_cycle + 4);
      end
      default: begin
        // A CTRL write without a command keeps the timing of the other cases
        u_lite.write(REG_CTRL, 32'd0);
        b_cycle = u_lite.b_cycle;
        wait_until(b_cycle + 4);
      end
    endcase

    // Stop the clocks, then enter scan
    hold_clocks();
    #(SHIFT_HALF);
    scan_mode = 1'b1;
    #(SHIFT_HALF);
    scan_en = 1'b1;

    unload(held_state(key));
    u_memory.end_job();

    // Results
    case_failures = 0;
    judged_total = 0;
    set_total = 0;
    $display("KEYS case %s: %s at core cycle %0d, with STATUS 0x%02h and %0d nodes hashed before it",
             case_names[case_kind], event_names[case_kind], b_cycle, status, nodes);
    if (!status[STATUS_BUSY] || status[STATUS_DONE] || status[STATUS_ERROR] || !status[STATUS_KEY_VALID]) begin
      $display("KEYS case %s: the job was not running with a loaded key when it was cut", case_names[case_kind]);
      case_failures++;
    end
    for (int group = 1; group < GROUPS; group++) begin
      $display("KEYS case %s: %s flops judged %0d bits set %0d", case_names[case_kind], group_names[group],
               judged[group], set_bits[group]);
      judged_total += judged[group];
      set_total += set_bits[group];
      if (judged[group] != mapped[group])
        case_failures++;
    end
    if (failure_count != bench_failures) begin
      $display("KEYS case %s: %0d bench model failures", case_names[case_kind], failure_count - bench_failures);
      case_failures++;
    end

    // The reference shows that the unload sees key material. Every held-copy
    // bit must read the held state of the key, and every lane must hold a node.
    if (case_kind == CASE_REFERENCE) begin
      $display("KEYS case %s: held copy bits differing from the held state of the key %0d",
               case_names[case_kind], held_mismatches);
      if (held_mismatches != 0 || set_bits[GROUP_STATE] == 0 || judged[GROUP_HELD] == 0)
        case_failures++;
      for (int lane_index = 0; lane_index < 4; lane_index++) begin
        if (lane_judged[lane_index] != 0) begin
          $display("KEYS case %s: lane %0d state bits set %0d of %0d", case_names[case_kind], lane_index,
                   lane_set_bits[lane_index], lane_judged[lane_index]);
          if (lane_set_bits[lane_index] == 0)
            case_failures++;
        end
      end
    end else if (set_total != 0 || judged[GROUP_STATE] == 0 || judged[GROUP_HELD] == 0) begin
      case_failures++;
    end

    pass = case_failures == 0;
    $display("KEYS case %s: flops judged %0d bits set %0d result %s", case_names[case_kind], judged_total, set_total,
             pass ? "PASS" : "FAIL");
    failures += case_failures;
  endtask

  // SEQUENCE
  initial begin
    longest = 0;
    $readmemh("chain_length.mem", chain_length);
    $readmemh("key_unload.mem", unload_map);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_length[chain]) || chain_length[chain] == 0 || chain_length[chain] > MAX_LENGTH) begin
        $display("KEYS chain %0d has no usable length in chain_length.mem", chain);
        $display("KEYS FAIL");
        $finish;
      end
      if (int'(chain_length[chain]) > longest)
        longest = int'(chain_length[chain]);
    end

    // Count the judged flops that the map names
    for (int group = 0; group < GROUPS; group++)
      mapped[group] = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int step = 0; step < int'(chain_length[chain]); step++)
        if (unload_map[chain * MAX_LENGTH + step][18:16] < 3'(GROUPS))
          mapped[unload_map[chain * MAX_LENGTH + step][18:16]]++;
    $display("KEYS map: %0d lane state, %0d held copy and %0d key register flops on the chains",
             mapped[GROUP_STATE], mapped[GROUP_HELD], mapped[GROUP_KEY]);

    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    u_memory.arready_percent = 100;
    u_memory.awready_percent = 100;
    u_memory.wready_percent = 100;
    u_memory.rvalid_percent = 100;
    u_memory.bdelay_max = 1;

    run_case(CASE_REFERENCE);
    run_case(CASE_KEY_CLEAR);
    run_case(CASE_CORE_RESET);

    $display("KEYS %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200us);
    $display("KEYS watchdog: still running at %0t", $time);
    $display("KEYS FAIL");
    $finish;
  end

endmodule
