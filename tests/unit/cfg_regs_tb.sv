// Unit testbench for the registers, the clock-domain crossings and the resets.
module cfg_regs_tb;

  localparam int CorePeriod = 10;

  // CLOCKS
  // cfg_clk is core_clk divided by two with aligned rising edges.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial forever #5 core_clk = !core_clk;

  initial begin
    #5;
    forever begin
      cfg_clk = 1'b1;
      #10;
      cfg_clk = 1'b0;
      #10;
    end
  end

  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_mode = 1'b0;

  // DUT
  logic         core_rst_sync_n;
  logic         cfg_rst_sync_n;
  logic         core_rst_delayed_n;

  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic         irq;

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

  logic         job_busy = 1'b0;
  logic         job_done = 1'b0;
  logic         job_error = 1'b0;
  logic [3:0]   job_error_code = '0;
  logic [3:0]   cmd_error_code = '0;
  logic         cmd_reject_toggle = 1'b0;
  logic         key_valid_state = 1'b0;
  logic         key_busy = 1'b0;
  logic [63:0]  root = '0;
  logic [31:0]  node_count = '0;
  logic         job_seq_toggle = 1'b0;
  logic         fence_active = 1'b0;
  logic [39:0]  job_region_base = '0;
  logic [40:0]  job_region_end = '0;
  logic [3:0]   job_height = '0;
  logic         job_old_tree = 1'b0;
  logic [40:0]  claim_limit = '0;
  logic         done_toggle = 1'b0;
  logic         error_toggle = 1'b0;
  logic         key_toggle = 1'b0;
  logic [2:0]   event_level = '0;

  logic         cmd_start;
  logic         cmd_abort;
  logic         cmd_key_load;
  logic         cmd_key_clear;

  logic         fence_req_valid = 1'b0;
  logic         fence_req_ready;
  logic [39:0]  fence_req_addr = '0;
  logic         fence_rsp_valid;
  logic [1:0]   fence_rsp_verdict;

  logic         key_valid = 1'b1;

  itr_reset_sync u_core_reset_sync (
    .clk (core_clk), .rst_n_in (core_rst_n), .scan_mode (scan_mode), .rst_n_out (core_rst_sync_n)
  );

  itr_reset_sync u_cfg_reset_sync (
    .clk (cfg_clk), .rst_n_in (cfg_rst_n), .scan_mode (scan_mode), .rst_n_out (cfg_rst_sync_n)
  );

  itr_regs #(.LANES (2)) u_regs (
    .clk (cfg_clk), .rst_n (cfg_rst_sync_n), .core_rst_n (core_rst_sync_n),
    .core_rst_n_delayed (core_rst_delayed_n), .*
  );

  itr_cmd_receiver u_cmd_receiver (
    .clk (core_clk), .rst_n (core_rst_sync_n), .cfg_rst_n (cfg_rst_sync_n),
    .rst_n_delayed (core_rst_delayed_n), .*
  );

  itr_fence_tracker u_fence_tracker (
    .clk (core_clk), .rst_n (core_rst_sync_n), .*
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // CORE MODEL
  // Behaves like the job controller at its interface: START, ABORT, KEY_LOAD
  // and KEY_CLEAR with the table of commands, job of job_cycles cycles.
  int      job_cycles = 40;
  int      job_timer = 0;
  int      drain_timer = 0;
  int      key_timer = 0;
  int      starts_seen = 0;
  int      aborts_seen = 0;
  int      key_loads_seen = 0;
  int      key_clears_seen = 0;
  longint  last_pulse_time = 0;
  logic [3:0] drain_code = '0;

  task automatic reject(input logic [3:0] code);
    cmd_error_code <= code;
    cmd_reject_toggle <= !cmd_reject_toggle;
  endtask

  // Rises of DONE, ERROR and KEY_VALID flip their toggles a cycle later.
  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      event_level <= '0;
      {key_toggle, error_toggle, done_toggle} <= '0;
    end else begin
      event_level <= {key_valid_state, job_error, job_done};
      {key_toggle, error_toggle, done_toggle} <= {key_toggle, error_toggle, done_toggle}
                                               ^ ({key_valid_state, job_error, job_done} & ~event_level);
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      job_busy <= 1'b0;
      job_done <= 1'b0;
      job_error <= 1'b0;
      job_error_code <= '0;
      cmd_error_code <= '0;
      cmd_reject_toggle <= 1'b0;
      key_valid_state <= 1'b0;
      key_busy <= 1'b0;
      root <= '0;
      node_count <= '0;
      job_seq_toggle <= 1'b0;
      fence_active <= 1'b0;
      job_region_base <= '0;
      job_region_end <= '0;
      job_height <= '0;
      job_old_tree <= 1'b0;
      claim_limit <= '0;
      job_timer = 0;
      drain_timer = 0;
      key_timer = 0;
    end else begin
      if (int'(cmd_start) + int'(cmd_abort) + int'(cmd_key_load) + int'(cmd_key_clear) > 1)
        fail("two command pulses in one cycle");
      if (cmd_start || cmd_abort || cmd_key_load || cmd_key_clear) last_pulse_time = $time;

      // timers first, so that a command of this cycle overrides them
      if (key_timer != 0) begin
        key_timer--;
        if (key_timer == 0) begin
          key_busy <= 1'b0;
          key_valid_state <= 1'b1;
        end
      end
      if (job_timer != 0) begin
        job_timer--;
        node_count <= node_count + 1;
        claim_limit <= claim_limit + 41'd64;
        if (job_timer == 0) begin
          job_busy <= 1'b0;
          fence_active <= 1'b0;
          job_done <= 1'b1;
          root <= 64'h0123_4567_89AB_CDEF;
        end
      end
      if (drain_timer != 0) begin
        drain_timer--;
        if (drain_timer == 0) begin
          job_busy <= 1'b0;
          job_error <= 1'b1;
          job_error_code <= drain_code;
        end
      end

      if (cmd_start) begin
        starts_seen++;
        if (job_busy || key_busy) begin
          reject(4'd8);
        end else if (!key_valid_state) begin
          reject(4'd9);
        end else begin
          cmd_error_code <= '0;
          job_busy <= 1'b1;
          job_done <= 1'b0;
          job_error <= 1'b0;
          job_error_code <= '0;
          root <= '0;
          node_count <= '0;
          job_seq_toggle <= !job_seq_toggle;
          fence_active <= 1'b1;
          job_region_base <= cfg_region_base;
          job_height <= cfg_height;
          job_region_end <= {1'b0, cfg_region_base} + (41'd64 << (3 * cfg_height));
          job_old_tree <= cfg_old_tree && !cfg_zero;
          claim_limit <= {1'b0, cfg_region_base};
          job_timer = job_cycles;
        end
      end
      if (cmd_abort) begin
        aborts_seen++;
        if (job_busy && job_timer != 0) begin
          job_timer = 0;
          fence_active <= 1'b0;
          drain_timer = 5;
          drain_code = 4'd6;
        end
      end
      if (cmd_key_load) begin
        key_loads_seen++;
        if (job_busy || key_busy) begin
          reject(4'd8);
        end else if (!key_valid) begin
          reject(4'd10);
        end else begin
          cmd_error_code <= '0;
          key_busy <= 1'b1;
          key_timer = 12;
        end
      end
      if (cmd_key_clear) begin
        key_clears_seen++;
        key_valid_state <= 1'b0;
        key_busy <= 1'b0;
        key_timer = 0;
        if (job_busy && job_timer != 0) begin
          job_timer = 0;
          fence_active <= 1'b0;
          drain_timer = 5;
          drain_code = 4'd7;
        end
      end

    end
  end

  // AXI4-LITE DRIVER
  task automatic cfg_step(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
    #1;
  endtask

  task automatic core_step(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #1;
  endtask

  longint last_take_time;
  longint last_b_time;

  // w_lag > 0 sends W that many cycles after AW, w_lag < 0 sends AW after W
  task automatic write_lag(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int w_lag);
    longint aw_time;
    longint w_time;
    // start just after a cfg_clk edge, whatever the caller's clock
    cfg_step(1);
    fork
      begin
        if (w_lag < 0) cfg_step(-w_lag);
        s_axil_awaddr = addr;
        s_axil_awvalid = 1'b1;
        @(negedge cfg_clk);
        while (!s_axil_awready) @(negedge cfg_clk);
        @(posedge cfg_clk);
        aw_time = $time;
        #1;
        s_axil_awvalid = 1'b0;
      end
      begin
        if (w_lag > 0) cfg_step(w_lag);
        s_axil_wdata = data;
        s_axil_wstrb = strb;
        s_axil_wvalid = 1'b1;
        @(negedge cfg_clk);
        while (!s_axil_wready) @(negedge cfg_clk);
        @(posedge cfg_clk);
        w_time = $time;
        #1;
        s_axil_wvalid = 1'b0;
      end
    join
    last_take_time = (aw_time > w_time) ? aw_time : w_time;
    if ($time > last_take_time + 2) fail("write task lost track of the take cycle");
    @(negedge cfg_clk);
    if (!s_axil_bvalid) fail($sformatf("B not in the cycle after the write to %h", addr));
    if (s_axil_bresp != 2'b00) fail("BRESP not OKAY");
    @(posedge cfg_clk);
    last_b_time = $time;
    #1;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    write_lag(addr, data, 4'hF, 0);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    cfg_step(1);
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    @(negedge cfg_clk);
    while (!s_axil_arready) @(negedge cfg_clk);
    @(posedge cfg_clk);
    #1;
    s_axil_arvalid = 1'b0;
    @(negedge cfg_clk);
    if (!s_axil_rvalid) fail($sformatf("R not in the cycle after the read of %h", addr));
    if (s_axil_rresp != 2'b00) fail("RRESP not OKAY");
    data = s_axil_rdata;
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read(addr, value);
    if (value !== expected) fail($sformatf("%s: read %h from %h, expected %h", what, value, addr, expected));
  endtask

  // FENCE QUERY
  task automatic query(input logic [39:0] addr, output logic [1:0] verdict);
    @(posedge core_clk);
    #1;
    fence_req_addr = addr;
    fence_req_valid = 1'b1;
    @(negedge core_clk);
    if (!fence_req_ready) fail("fence query not ready");
    @(posedge core_clk);
    #1;
    fence_req_valid = 1'b0;
    @(posedge core_clk);
    @(negedge core_clk);
    if (!fence_rsp_valid) fail("fence answer missing after two cycles");
    verdict = fence_rsp_verdict;
  endtask

  task automatic expect_verdict(input logic [39:0] addr, input logic [1:0] expected, input string what);
    logic [1:0] verdict;
    query(addr, verdict);
    if (verdict !== expected) fail($sformatf("%s: verdict %0d at %h, expected %0d", what, verdict, addr, expected));
  endtask

  // REGISTER MAP
  localparam logic [11:0] Id          = 12'h000;
  localparam logic [11:0] Ctrl        = 12'h004;
  localparam logic [11:0] Mode        = 12'h008;
  localparam logic [11:0] Status      = 12'h00C;
  localparam logic [11:0] ErrorCode   = 12'h010;
  localparam logic [11:0] RegionLo    = 12'h014;
  localparam logic [11:0] RegionHi    = 12'h018;
  localparam logic [11:0] Height      = 12'h01C;
  localparam logic [11:0] FenceBelow  = 12'h060;
  localparam logic [11:0] FenceAbove  = 12'h064;
  localparam logic [11:0] FenceGuard  = 12'h068;
  localparam logic [11:0] RootLo      = 12'h070;
  localparam logic [11:0] RootHi      = 12'h074;
  localparam logic [11:0] IrqStatus   = 12'h078;
  localparam logic [11:0] IrqEnable   = 12'h07C;
  localparam logic [11:0] NodeCount   = 12'h080;

  localparam logic [31:0] CmdStart    = 32'h01;
  localparam logic [31:0] CmdAbort    = 32'h02;
  localparam logic [31:0] CmdRelease  = 32'h04;
  localparam logic [31:0] CmdKeyLoad  = 32'h08;
  localparam logic [31:0] CmdKeyClear = 32'h10;

  typedef struct {
    logic [11:0] addr;
    logic [31:0] mask;
  } rw_reg_t;

  rw_reg_t rw_regs[$];

  initial begin
    rw_regs.push_back('{Mode, 32'h3});
    rw_regs.push_back('{RegionLo, 32'hFFFF_FFFF});
    rw_regs.push_back('{RegionHi, 32'hFF});
    rw_regs.push_back('{Height, 32'hF});
    for (int k = 0; k < 8; k++) begin
      rw_regs.push_back('{12'h020 + 12'(8 * k), 32'hFFFF_FFFF});
      rw_regs.push_back('{12'h024 + 12'(8 * k), 32'hFF});
    end
    rw_regs.push_back('{FenceBelow, 32'h3});
    rw_regs.push_back('{FenceAbove, 32'h3});
    rw_regs.push_back('{FenceGuard, 32'h7FF});
    rw_regs.push_back('{IrqEnable, 32'hF});
  end

  // STEPS
  task automatic wait_status(input int bit_index, input logic value, input int limit);
    logic [31:0] status;
    int tries = 0;
    do begin
      read(Status, status);
      tries++;
    end while (status[bit_index] != value && tries < limit);
    if (status[bit_index] != value) fail($sformatf("STATUS bit %0d never became %0d", bit_index, value));
  endtask

  task automatic check_command_latency(input string what);
    // the pulse is seen by the core no later than 4 core cycles after B
    core_step(6);
    if (last_pulse_time > last_b_time + 4 * CorePeriod)
      fail($sformatf("%s: command %0d ps after B", what, last_pulse_time - last_b_time));
  endtask

  task automatic release_cfg_reset_and_check_first_access();
    logic [31:0] value;
    // port rises just after edge P0; a transfer is accepted on the third edge P3
    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
    s_axil_araddr = Id;
    s_axil_arvalid = 1'b1;
    @(negedge cfg_clk);
    if (s_axil_arready || s_axil_awready || s_axil_wready) fail("ready in the first cycle after cfg_rst_n");
    @(negedge cfg_clk);
    if (s_axil_arready || s_axil_awready || s_axil_wready) fail("ready in the second cycle after cfg_rst_n");
    @(negedge cfg_clk);
    if (!s_axil_arready || !s_axil_awready || !s_axil_wready) fail("not ready in the third cycle after cfg_rst_n");
    @(posedge cfg_clk);
    #1;
    s_axil_arvalid = 1'b0;
    @(negedge cfg_clk);
    if (!s_axil_rvalid || s_axil_rdata != 32'h1DD0_0102) fail("first read after cfg reset wrong");
    cfg_step(1);
  endtask

  task automatic cfg_reset(input int cycles);
    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b0;
    cfg_step(2);
    repeat (cycles) begin
      @(negedge cfg_clk);
      if (cfg_rst_sync_n == 1'b0 && (s_axil_awready || s_axil_wready || s_axil_arready ||
                                     s_axil_bvalid || s_axil_rvalid))
        fail("AXI4-Lite handshake signal high in cfg reset");
    end
    release_cfg_reset_and_check_first_access();
  endtask

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    core_step(2);
    repeat (cycles) begin
      @(negedge core_clk);
      if (fence_req_ready) fail("fence_req_ready high in core reset");
    end
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    @(negedge core_clk);
    if (fence_req_ready) fail("fence ready in the first cycle after core_rst_n");
    @(negedge core_clk);
    if (fence_req_ready) fail("fence ready in the second cycle after core_rst_n");
    @(negedge core_clk);
    if (!fence_req_ready) fail("fence not ready in the third cycle after core_rst_n");
    core_step(1);
  endtask

  task automatic load_key();
    write(Ctrl, CmdKeyLoad);
    wait_status(3, 1'b1, 40);
  endtask

  task automatic run_job(input logic [39:0] base, input logic [3:0] height, input logic [1:0] mode);
    write(RegionLo, base[31:0]);
    write(RegionHi, {24'd0, base[39:32]});
    write(Height, {28'd0, height});
    write(Mode, {30'd0, mode});
    write(Ctrl, CmdStart);
    check_command_latency("START");
    wait_status(1, 1'b1, 100);
  endtask

  // SEQUENCE
  logic [31:0] value;
  logic [1:0]  verdict;
  int          irq_before;

  initial begin
    // RESET SYNCHRONIZER BYPASS
    $display("%0t reset synchronizer bypass", $time);
    #2;
    scan_mode = 1'b1;
    #1;
    if (core_rst_sync_n != 1'b0 || cfg_rst_sync_n != 1'b0) fail("scan_mode bypass wrong in reset");
    scan_mode = 1'b0;

    core_step(10);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    core_step(4);
    cfg_step(6);
    release_cfg_reset_and_check_first_access();

    // REGISTER ACCESS
    $display("%0t register access", $time);
    expect_read(Id, 32'h1DD0_0102, "ID");
    foreach (rw_regs[i]) expect_read(rw_regs[i].addr, 32'd0, "reset value");
    foreach (rw_regs[i]) write(rw_regs[i].addr, 32'hFFFF_FFFF ^ 32'(i * 32'h0101_0101));
    foreach (rw_regs[i]) begin
      logic [31:0] expected;
      expected = (32'hFFFF_FFFF ^ 32'(i * 32'h0101_0101)) & rw_regs[i].mask;
      if (rw_regs[i].addr == FenceBelow || rw_regs[i].addr == FenceAbove) begin
        if (expected[1:0] == 2'b11) expected = 0;
      end
      expect_read(rw_regs[i].addr, expected, "read back");
    end
    if (cfg_level_base[40*3 +: 40] != {8'hFF ^ 8'h0B, 32'hFFFF_FFFF ^ 32'h0A0A_0A0A})
      fail("LEVEL_BASE[4] not at bits 159:120 of cfg_level_base");

    write(FenceBelow, 32'h3);
    expect_read(FenceBelow, 32'h0, "FENCE_BELOW 2'b11 stores WAIT");
    write(FenceAbove, 32'h2);
    expect_read(FenceAbove, 32'h2, "FENCE_ABOVE NEW");
    write(FenceAbove, 32'h3);
    expect_read(FenceAbove, 32'h0, "FENCE_ABOVE 2'b11 stores WAIT");

    // strobes, channel order and ignored address bits
    write(RegionLo, 32'h0000_0000);
    write_lag(RegionLo, 32'h1122_3344, 4'b0101, 0);
    expect_read(RegionLo, 32'h0022_0044, "strobes 0101");
    write_lag(RegionLo, 32'hAABB_CCDD, 4'b1000, 3);
    expect_read(RegionLo, 32'hAA22_0044, "strobes 1000, W after AW");
    write_lag(RegionLo, 32'h5566_7788, 4'b0010, -4);
    expect_read(RegionLo, 32'hAA22_7744, "strobes 0010, AW after W");
    write_lag(FenceGuard, 32'h0000_0712, 4'b0010, 1);
    write_lag(FenceGuard, 32'h0000_0034, 4'b0001, -1);
    expect_read(FenceGuard, 32'h0000_0734, "FENCE_GUARD bytes");
    write(12'h00B, 32'h2);
    expect_read(12'h009, 32'h2, "address bits 1:0 ignored");
    expect_read(Ctrl, 32'h0, "CTRL reads 0");
    expect_read(12'h06C, 32'h0, "hole at 0x06C");
    expect_read(12'h084, 32'h0, "unmapped 0x084");
    expect_read(12'hFFC, 32'h0, "unmapped 0xFFC");
    write(12'h06C, 32'hFFFF_FFFF);
    write(12'h800, 32'hFFFF_FFFF);
    expect_read(12'h06C, 32'h0, "write to a hole ignored");
    expect_read(Mode, 32'h2, "MODE unchanged by unmapped writes");
    expect_read(FenceGuard, 32'h0000_0734, "FENCE_GUARD unchanged by unmapped writes");

    // read and write in the same cycle
    write(Height, 32'h3);
    @(posedge cfg_clk);
    #1;
    fork
      write(Height, 32'h5);
      expect_read(Height, 32'h3, "read in the write's cycle returns the old value");
    join
    expect_read(Height, 32'h5, "write in the read's cycle");

    // COMMANDS AND EVENTS
    $display("%0t commands and events", $time);
    write(IrqEnable, 32'hF);
    write(IrqStatus, 32'hF);
    write(Ctrl, CmdStart);
    check_command_latency("START without key");
    if (starts_seen != 1) fail("START not delivered");
    expect_read(ErrorCode, 32'h0000_0900, "NO_KEY");
    core_step(4);
    expect_read(IrqStatus, 32'h8, "IRQ CMD_ERROR");
    if (!irq) fail("irq low with CMD_ERROR enabled");
    write(IrqStatus, 32'h8);
    cfg_step(2);
    expect_read(IrqStatus, 32'h0, "IRQ_STATUS W1C");
    if (irq) fail("irq high after W1C");

    key_valid = 1'b0;
    write(Ctrl, CmdKeyLoad);
    check_command_latency("KEY_LOAD invalid");
    expect_read(ErrorCode, 32'h0000_0A00, "KEY_INVALID");
    key_valid = 1'b1;
    load_key();
    expect_read(IrqStatus, 32'hC, "IRQ KEY_DONE");
    write(IrqStatus, 32'hF);

    // priority: KEY_CLEAR, ABORT, START, KEY_LOAD, RELEASE
    begin
      int s0;
      int a0;
      int l0;
      int c0;
      s0 = starts_seen;
      a0 = aborts_seen;
      l0 = key_loads_seen;
      c0 = key_clears_seen;
      write(Ctrl, 32'h1F);
      check_command_latency("CTRL 1F");
      write(Ctrl, 32'h0F);
      check_command_latency("CTRL 0F");
      write(Ctrl, 32'h0D);
      check_command_latency("CTRL 0D");
      write(Ctrl, 32'h0C);
      check_command_latency("CTRL 0C");
      if (key_clears_seen != c0 + 1 || aborts_seen != a0 + 1 || starts_seen != s0 + 1 ||
          key_loads_seen != l0 + 1)
        fail("CTRL with several bits did not execute exactly the first");
    end
    wait_status(3, 1'b1, 40);
    write(IrqStatus, 32'hF);

    // JOB, RELEASE AND FENCE
    $display("%0t job, release and fence", $time);
    write(FenceBelow, 32'h1);
    write(FenceAbove, 32'h2);
    write(Ctrl, CmdRelease);
    cfg_step(2);
    expect_read(Status, 32'h0000_0008, "RELEASE ignored before DONE");
    job_cycles = 60;
    fork
      run_job(40'h12_0000_0000, 4'd2, 2'b10);
      begin
        // fence during the job: claimed WAIT, unclaimed OLD
        wait (job_busy && claim_limit > 41'h12_0000_0800);
        expect_verdict(40'h12_0000_0FC0, 2'b01, "unclaimed leaf with OLD_TREE");
        expect_verdict(40'h12_0000_0000, 2'b00, "claimed leaf");
        expect_verdict(40'h11_FFFF_FFC0, 2'b01, "below in a job");
        expect_verdict(40'h12_0000_1000, 2'b10, "above in a job");
      end
    join
    expect_read(IrqStatus, 32'h1, "IRQ DONE");
    expect_read(RootLo, 32'h89AB_CDEF, "ROOT_LO");
    expect_read(RootHi, 32'h0123_4567, "ROOT_HI");
    expect_read(NodeCount, 32'd60, "NODE_COUNT");
    expect_verdict(40'h12_0000_0040, 2'b00, "completed, not released");
    write(Ctrl, CmdRelease);
    expect_read(Status, 32'h0000_002A, "RELEASED after DONE");
    expect_verdict(40'h12_0000_0040, 2'b10, "released region");
    expect_verdict(40'h12_0000_0FFF, 2'b10, "released region, last byte");
    expect_verdict(40'h12_0000_1000, 2'b10, "above");
    expect_verdict(40'h11_FFFF_FFFF, 2'b01, "below");
    write(Ctrl, CmdKeyClear);
    cfg_step(1);
    expect_read(Status, 32'h0000_0002, "KEY_CLEAR clears RELEASED and the key");
    expect_verdict(40'h12_0000_0040, 2'b00, "KEY_CLEAR: region WAIT");
    load_key();
    write(Ctrl, CmdRelease);
    expect_read(Status, 32'h0000_002A, "RELEASED again");

    // START clears the released state
    run_job(40'h00_0000_0000, 4'd1, 2'b00);
    expect_read(Status, 32'h0000_000A, "START cleared RELEASED");
    expect_verdict(40'h00_0000_0000, 2'b00, "new region WAIT");
    expect_verdict(40'h00_0000_0200, 2'b10, "new region's limit");

    // ABORT ends in ERROR
    write(IrqStatus, 32'hF);
    job_cycles = 200;
    write(Ctrl, CmdStart);
    core_step(20);
    write(Ctrl, CmdAbort);
    wait_status(2, 1'b1, 40);
    expect_read(ErrorCode, 32'h0000_0006, "ABORTED");
    expect_read(IrqStatus, 32'h2, "IRQ ERROR");
    write(IrqStatus, 32'hF);
    job_cycles = 40;
    run_job(40'h00_0001_0000, 4'd1, 2'b00);
    write(IrqStatus, 32'hF);

    // CFG RESET ALONE AFTER A COMPLETED JOB
    $display("%0t cfg reset alone after a completed job", $time);
    if (!cmd_toggle) write(Ctrl, CmdAbort);
    core_step(6);
    irq_before = starts_seen + aborts_seen + key_loads_seen + key_clears_seen;
    cfg_reset(8);
    expect_read(IrqStatus, 32'h0, "IRQ_STATUS after cfg reset");
    cfg_step(20);
    expect_read(IrqStatus, 32'h0, "no DONE raised by the end of a cfg reset");
    expect_read(Status, 32'h0000_000A, "DONE and KEY_VALID live through a cfg reset");
    expect_read(RegionLo, 32'h0, "REGION_BASE reset");
    if (starts_seen + aborts_seen + key_loads_seen + key_clears_seen != irq_before)
      fail("cfg reset created a command");
    expect_verdict(40'h00_0001_0000, 2'b00, "cfg reset: released state cleared, FENCE_ABOVE WAIT");
    expect_verdict(40'h00_0000_0000, 2'b00, "cfg reset: address 0");

    // CFG RESET DURING A JOB
    $display("%0t cfg reset during a job", $time);
    write(IrqEnable, 32'hF);
    job_cycles = 300;
    run_job(40'h00_0002_0000, 4'd2, 2'b10);
    write(IrqStatus, 32'hF);
    write(Ctrl, CmdStart);
    core_step(10);
    cfg_reset(8);
    if (!job_busy) fail("job stopped by a cfg reset");
    write(FenceBelow, 32'h1);
    expect_verdict(40'h00_0001_FFC0, 2'b01, "job's copies used after cfg reset");
    write(IrqEnable, 32'h1);
    wait_status(1, 1'b1, 400);
    cfg_step(4);
    expect_read(IrqStatus, 32'h1, "DONE of a job that ran through a cfg reset");
    if (!irq) fail("irq for DONE after cfg reset");

    // CORE RESET ALONE
    $display("%0t core reset alone", $time);
    expect_verdict(40'h00_0002_0040, 2'b00, "saved region kept through the cfg reset in the job");
    write(FenceAbove, 32'h2);
    expect_verdict(40'h00_0002_0040, 2'b00, "region of a job cut by a cfg reset stays WAIT under FENCE_ABOVE = NEW");
    write(FenceAbove, 32'h0);
    job_cycles = 40;
    run_job(40'h00_0002_0000, 4'd2, 2'b00);
    if (!job_seq_toggle) run_job(40'h00_0002_0000, 4'd2, 2'b00);
    write(FenceBelow, 32'h1);
    write(Ctrl, CmdRelease);
    expect_read(Status, 32'h0000_002A, "released before core reset");
    expect_verdict(40'h00_0002_0040, 2'b10, "released before core reset");
    if (!cmd_reject_toggle) begin
      key_valid = 1'b0;
      write(Ctrl, CmdKeyLoad);
      core_step(4);
      key_valid = 1'b1;
    end
    write(IrqStatus, 32'hF);
    write(Ctrl, CmdKeyLoad);
    // both toggles are 1, so a receiver that reset them would see an event
    if (!cmd_toggle) write(Ctrl, CmdAbort);
    core_step(2);
    if (!cmd_reject_toggle || !cmd_toggle || !job_seq_toggle) fail($sformatf("toggle parity not set up for the core reset: %b%b%b", cmd_reject_toggle, cmd_toggle, job_seq_toggle));
    begin
      int commands;
      commands = starts_seen + aborts_seen + key_loads_seen + key_clears_seen;
      core_reset(8);
      cfg_step(10);
      if (starts_seen + aborts_seen + key_loads_seen + key_clears_seen != commands)
        fail("core reset replayed a command");
    end
    expect_read(Status, 32'h0000_0000, "core reset clears DONE, KEY_VALID and RELEASED");
    expect_read(IrqStatus, 32'h0, "core reset raises no event");
    expect_verdict(40'h00_0002_0040, 2'b00, "core reset: region WAIT");
    expect_verdict(40'h00_0001_0000, 2'b01, "core reset: saved region survives");

    // RESETS IN EVERY PHASE OF A COMMAND CROSSING
    $display("%0t resets in every phase of a command crossing", $time);
    for (int offset = 0; offset < 8; offset++) begin
      for (int domain = 0; domain < 2; domain++) begin
        int loads;
        int seen_after;
        loads = key_loads_seen;
        fork
          write(Ctrl, CmdKeyLoad);
          begin
            @(posedge cfg_clk);
            repeat (offset) @(posedge core_clk);
            #1;
            if (domain == 0) cfg_rst_n = 1'b0;
            else core_rst_n = 1'b0;
          end
        join_any
        core_step(24);
        if (domain == 0) begin
          disable fork;
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          seen_after = key_loads_seen;
          release_cfg_reset_and_check_first_access();
        end else begin
          seen_after = key_loads_seen;
          @(posedge core_clk);
          #1;
          core_rst_n = 1'b1;
          core_step(4);
        end
        core_step(20);
        if (key_loads_seen > loads + 1) fail($sformatf("offset %0d domain %0d: KEY_LOAD seen twice", offset, domain));
        if (key_loads_seen != seen_after)
          fail($sformatf("offset %0d domain %0d: command after the reset ended", offset, domain));
        wait (!s_axil_bvalid);
        cfg_step(2);
        if (key_busy || key_valid_state) begin
          write(Ctrl, CmdKeyClear);
          core_step(6);
        end
      end
    end

    // EVENTS AROUND A CORE RESET
    $display("%0t events around a core reset", $time);
    load_key();
    write(IrqStatus, 32'hF);
    core_reset(8);
    cfg_step(4);
    expect_read(IrqStatus, 32'h0, "KEY_VALID fall at core reset is no event");
    load_key();
    cfg_step(2);
    expect_read(IrqStatus, 32'h4, "KEY_DONE after a core reset");

    // a cfg reset held across a core reset
    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b0;
    core_reset(10);
    cfg_step(4);
    release_cfg_reset_and_check_first_access();
    cfg_step(10);
    expect_read(IrqStatus, 32'h0, "overlapping resets raise no event");
    if (cmd_toggle != u_cmd_receiver.seen_toggle_q) fail("command toggles unequal after resets");

    if (errors == 0) $display("PASS cfg_regs_tb");
    else $display("FAIL cfg_regs_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL cfg_regs_tb: time-out");
    $finish;
  end

endmodule
