// Unit testbench of itr_core with the lanes and the AXI4 master.
module core_tb;

  parameter int LANES = 2;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT PORTS
  logic         cmd_start = 1'b0;
  logic         cmd_abort = 1'b0;
  logic         cmd_key_load = 1'b0;
  logic         cmd_key_clear = 1'b0;
  logic         cfg_zero = 1'b0;
  logic         cfg_old_tree = 1'b0;
  logic [39:0]  cfg_region_base = '0;
  logic [3:0]   cfg_height = '0;
  logic [319:0] cfg_level_base = '0;
  logic [10:0]  cfg_fence_guard = '0;
  logic [255:0] key_share0 = '0;
  logic [255:0] key_share1 = '0;
  logic         key_valid = 1'b0;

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

  logic         job_busy;
  logic         job_done;
  logic         job_error;
  logic [3:0]   job_error_code;
  logic [3:0]   cmd_error_code;
  logic         cmd_rejected;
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

  itr_core #(
    .LANES (LANES)
  ) dut (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (1'b0),
    .*
  );

  // MEMORY MODEL
  logic [511:0] mem [longint];

  function automatic logic [511:0] pattern(input longint line_addr);
    logic [511:0] value;
    for (int w = 0; w < 8; w++) begin
      value[64 * w +: 64] = (64'(line_addr) * 64'h9E3779B97F4A7C15) ^ (64'(w) * 64'hC2B2AE3D27D4EB4F)
                            ^ 64'h0123456789ABCDEF;
    end
    return value;
  endfunction

  function automatic logic [511:0] mem_read(input longint line_addr);
    if (mem.exists(line_addr)) begin
      return mem[line_addr];
    end
    return pattern(line_addr);
  endfunction

  // Knobs set by each test
  int  read_latency = 20;
  int  ar_ready_pct = 100;
  int  r_gap_pct = 0;
  int  aw_ready_pct = 100;
  int  w_ready_pct = 100;
  int  b_latency = 4;
  longint w_stall_from = -1;
  longint w_stall_to = -1;
  int  r_error_at = -1;                       // read burst number with SLVERR
  int  b_error_at = -1;                       // write burst number with SLVERR
  int  errors = 0;
  int  read_bursts = 0;
  int  write_bursts = 0;
  int  memory_accesses = 0;

  // read bursts waiting: address, time ready, error flag
  longint ar_addr_q [$];
  longint ar_time_q [$];
  bit     ar_err_q [$];
  int     r_beat = 0;
  int     reads_open = 0;

  // write bursts: address and length in AW order
  longint aw_addr_q [$];
  int     aw_len_q [$];
  bit     aw_err_q [$];
  int     w_beat = 0;
  longint b_time_q [$];
  bit     b_err_q [$];
  int     writes_open = 0;

  int fd;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_bvalid <= 1'b0;
      ar_addr_q.delete();
      ar_time_q.delete();
      ar_err_q.delete();
      aw_addr_q.delete();
      aw_len_q.delete();
      aw_err_q.delete();
      b_time_q.delete();
      b_err_q.delete();
      r_beat = 0;
      w_beat = 0;
      reads_open = 0;
      writes_open = 0;
    end else begin
      // AR
      if (m_axi_arvalid && m_axi_arready) begin
        if (m_axi_arlen != 8'd7 || m_axi_araddr[8:0] != 9'd0) begin
          $error("bad AR: addr %h len %0d", m_axi_araddr, m_axi_arlen);
          errors++;
        end
        ar_addr_q.push_back(longint'(m_axi_araddr));
        ar_time_q.push_back(cycle + read_latency);
        ar_err_q.push_back(read_bursts == r_error_at);
        read_bursts++;
        memory_accesses++;
        reads_open++;
        if (reads_open > 8) begin
          $error("more than 8 reads outstanding");
          errors++;
        end
      end
      m_axi_arready <= ($urandom_range(99) < ar_ready_pct);

      // R
      if (m_axi_rvalid && m_axi_rready) begin
        r_beat++;
        if (r_beat == 8) begin
          r_beat = 0;
          void'(ar_addr_q.pop_front());
          void'(ar_time_q.pop_front());
          void'(ar_err_q.pop_front());
          reads_open--;
        end
      end
      if (ar_addr_q.size() != 0 && ar_time_q[0] <= cycle && ($urandom_range(99) >= r_gap_pct)) begin
        m_axi_rvalid <= 1'b1;
        m_axi_rdata <= mem_read((ar_addr_q[0] >> 6) + r_beat);
        m_axi_rresp <= ar_err_q[0] ? 2'b10 : 2'b00;
        m_axi_rlast <= r_beat == 7;
      end else begin
        m_axi_rvalid <= 1'b0;
      end

      // AW
      if (m_axi_awvalid && m_axi_awready) begin
        if (!(m_axi_awlen == 8'd0 || (m_axi_awlen == 8'd7 && m_axi_awaddr[8:0] == 9'd0))
            || m_axi_awaddr[5:0] != 6'd0) begin
          $error("bad AW: addr %h len %0d", m_axi_awaddr, m_axi_awlen);
          errors++;
        end
        aw_addr_q.push_back(longint'(m_axi_awaddr));
        aw_len_q.push_back(int'(m_axi_awlen));
        aw_err_q.push_back(write_bursts == b_error_at);
        write_bursts++;
        memory_accesses++;
        writes_open++;
        if (writes_open > 16) begin
          $error("more than 16 writes outstanding");
          errors++;
        end
      end
      m_axi_awready <= ($urandom_range(99) < aw_ready_pct);

      // W
      if (m_axi_wvalid && m_axi_wready) begin
        if (aw_addr_q.size() == 0) begin
          $error("W beat before its AW");
          errors++;
        end else begin
          mem[(aw_addr_q[0] >> 6) + w_beat] = m_axi_wdata;
          $fdisplay(fd, "W %010h %0128h", aw_addr_q[0] + 64 * w_beat, m_axi_wdata);
          if (m_axi_wlast != (w_beat == aw_len_q[0])) begin
            $error("WLAST wrong");
            errors++;
          end
          if (w_beat == aw_len_q[0]) begin
            b_time_q.push_back(cycle + b_latency);
            b_err_q.push_back(aw_err_q[0]);
            void'(aw_addr_q.pop_front());
            void'(aw_len_q.pop_front());
            void'(aw_err_q.pop_front());
            w_beat = 0;
          end else begin
            w_beat++;
          end
        end
      end
      if (cycle >= w_stall_from && cycle < w_stall_to) begin
        m_axi_wready <= 1'b0;
      end else begin
        m_axi_wready <= ($urandom_range(99) < w_ready_pct);
      end

      // B
      if (m_axi_bvalid && m_axi_bready) begin
        writes_open--;
      end
      if (b_time_q.size() != 0 && b_time_q[0] <= cycle && !(m_axi_bvalid && !m_axi_bready)) begin
        m_axi_bvalid <= 1'b1;
        m_axi_bresp <= b_err_q[0] ? 2'b10 : 2'b00;
        void'(b_time_q.pop_front());
        void'(b_err_q.pop_front());
      end else if (m_axi_bready) begin
        m_axi_bvalid <= 1'b0;
      end
    end
  end

  // CLAIM AND GUARD MONITOR
  // A claim shows in claim_limit in the cycle after it is made.
  longint claim_cycle [longint];
  logic [40:0] last_limit;
  logic        arvalid_d;
  logic        awvalid_d;
  int          guard_checked = 0;
  int          min_guard_margin = 1 << 30;

  always @(posedge clk) begin
    last_limit <= claim_limit;
    arvalid_d <= m_axi_arvalid && !m_axi_arready;
    awvalid_d <= m_axi_awvalid && !m_axi_awready;
    if (rst_n && fence_active && claim_limit != last_limit) begin
      if (claim_limit == last_limit + 41'd512) begin
        claim_cycle[longint'(last_limit)] = cycle - 1;
      end else if (claim_limit != {1'b0, job_region_base}) begin
        $error("claim limit jumped from %h to %h", last_limit, claim_limit);
        errors++;
      end
    end
    if (rst_n && m_axi_arvalid && !arvalid_d) begin
      if (!claim_cycle.exists(longint'(m_axi_araddr))) begin
        $error("read of unclaimed group %h", m_axi_araddr);
        errors++;
      end else if (job_old_tree) begin
        longint margin;
        margin = cycle - (claim_cycle[longint'(m_axi_araddr)] + 3 + longint'(dut.u_job_ctrl.guard_q));
        guard_checked++;
        if (margin < min_guard_margin) min_guard_margin = int'(margin);
        if (margin < 0) begin
          $error("read of %h issued %0d cycles before its guard ended", m_axi_araddr, -margin);
          errors++;
        end
      end
    end
    if (rst_n && m_axi_awvalid && !awvalid_d && m_axi_awlen == 8'd7) begin
      if (!claim_cycle.exists(longint'(m_axi_awaddr)) || claim_cycle[longint'(m_axi_awaddr)] >= cycle) begin
        $error("zero write of unclaimed group %h", m_axi_awaddr);
        errors++;
      end
    end
  end

  // THROUGHPUT WINDOW
  longint digests = 0;
  longint digest_cycle [$];

  always @(posedge clk) begin
    if (rst_n && dut.digest_valid) begin
      digests++;
      digest_cycle.push_back(cycle);
    end
  end

  // WRITE-BACK FILL
  int promised_max = 0;

  always @(posedge clk) begin
    if (rst_n && int'(dut.u_job_ctrl.promised_q) > promised_max) promised_max = int'(dut.u_job_ctrl.promised_q);
  end

  // COMMAND HELPERS
  task automatic tick(input int n = 1);
    repeat (n) @(posedge clk);
  endtask

  task automatic pulse(ref logic cmd);
    @(negedge clk);
    cmd = 1'b1;
    @(negedge clk);
    cmd = 1'b0;
  endtask

  task automatic expect_cmd_error(input logic [3:0] code, input string what);
    tick(4);
    if (cmd_error_code !== code) begin
      $error("%s: CMD_ERROR %0d, expected %0d", what, cmd_error_code, code);
      errors++;
    end
  endtask

  task automatic load_key(input logic [255:0] s0, input logic [255:0] s1);
    @(negedge clk);
    key_share0 = s0;
    key_share1 = s1;
    key_valid = 1'b1;
    pulse(cmd_key_load);
    key_valid = 1'b0;
    key_share0 = '0;
    key_share1 = '0;
    tick(3);
    while (key_busy) tick();
    tick(2);
    if (!key_valid_state) begin
      $error("key not valid after KEY_LOAD");
      errors++;
    end
    $fdisplay(fd, "KEY %064h %064h", s0, s1);
  endtask

  task automatic configure(input int height, input longint base, input longint level_bases [8],
                           input bit zero, input bit old_tree, input int guard);
    cfg_height = 4'(height);
    cfg_region_base = 40'(base);
    for (int k = 0; k < 8; k++) begin
      cfg_level_base[40 * k +: 40] = 40'(level_bases[k]);
    end
    cfg_zero = zero;
    cfg_old_tree = old_tree;
    cfg_fence_guard = 11'(guard);
  endtask

  task automatic run_job(input string name, input int limit, output bit done, output bit error);
    longint start_cycle;
    longint window_start;
    longint window_digests;
    $fdisplay(fd, "JOB %s H=%0d BASE=%010h ZERO=%0d LB=%080h", name, cfg_height, cfg_region_base, cfg_zero,
              cfg_level_base);
    claim_cycle.delete();
    pulse(cmd_start);
    start_cycle = cycle;
    digests = 0;
    digest_cycle.delete();
    tick(2);
    while (job_busy && (cycle - start_cycle) < limit) begin
      tick();
    end
    if (job_busy) begin
      $error("%s: job still busy after %0d cycles", name, limit);
      errors++;
    end
    done = job_done;
    error = job_error;
    $fdisplay(fd, "RESULT %s DONE=%0d ERROR=%0d CODE=%0d ROOT=%016h NODES=%0d CYCLES=%0d",
              name, job_done, job_error, job_error_code, root, node_count, cycle - start_cycle);
    // Window of a whole multiple of LANES nodes, leaving out the first 100
    // and the serial tail of the tree.
    if (job_done && digest_cycle.size() > 300) begin
      window_digests = ((digest_cycle.size() - 200) / LANES) * LANES;
      window_start = digest_cycle[100];
      $display("THROUGHPUT %s lanes=%0d lane_cycles_per_node=%0.3f (window of %0d nodes)", name, LANES,
               real'(digest_cycle[100 + window_digests] - window_start) * LANES / real'(window_digests),
               window_digests);
    end
    tick(5);
  endtask

  // TESTS
  longint lb [8];
  bit done;
  bit error;
  int accesses_before;

  initial begin
    string logname;
    if (!$value$plusargs("log=%s", logname)) logname = "core_tb.log";
    fd = $fopen(logname, "w");
    tick(10);
    rst_n = 1'b1;
    tick(5);

    // Commands without a key
    pulse(cmd_start);
    expect_cmd_error(4'd9, "START without key");
    @(negedge clk);
    key_valid = 1'b0;
    pulse(cmd_key_load);
    expect_cmd_error(4'd10, "KEY_LOAD with key_valid low");
    load_key(256'h0f1e2d3c4b5a69788796a5b4c3d2e1f00112233445566778899aabbccddeeff0,
             256'h1234567890abcdef1234567890abcdef00000000ffffffff5555aaaa5555aaaa);
    expect_cmd_error(4'd0, "accepted KEY_LOAD clears CMD_ERROR");

    // H = 1, short latency
    lb = '{64'h10_0000, 64'h20_0000, 64'h30_0000, 64'h40_0000, 64'h50_0000, 64'h60_0000, 64'h70_0000, 64'h80_0000};
    configure(1, 64'h1_0000, lb, 0, 1, 5);
    run_job("h1", 20000, done, error);

    // H = 2, old tree, random stalls
    ar_ready_pct = 60; r_gap_pct = 20; aw_ready_pct = 70; w_ready_pct = 70;
    configure(2, 64'h2_0000, lb, 0, 1, 40);
    run_job("h2_stalls", 40000, done, error);

    // START and KEY_LOAD while busy
    ar_ready_pct = 100; r_gap_pct = 0; aw_ready_pct = 100; w_ready_pct = 100;
    configure(3, 64'h4000_0000, lb, 0, 0, 0);
    fork
      run_job("h3_busy_cmds", 100000, done, error);
      begin
        tick(300);
        pulse(cmd_start);
        expect_cmd_error(4'd8, "START while busy");
        @(negedge clk);
        key_valid = 1'b1;
        pulse(cmd_key_load);
        key_valid = 1'b0;
        expect_cmd_error(4'd8, "KEY_LOAD while busy");
        pulse(cmd_abort);
        tick(1);
      end
    join
    if (!error || job_error_code != 4'd6) begin
      $error("ABORT did not end the job with ABORTED");
      errors++;
    end
    if (cmd_error_code != 4'd0) begin
      $error("accepted ABORT did not clear CMD_ERROR");
      errors++;
    end

    // H = 3 at 400 cycles of read latency and FENCE_GUARD 1500, for throughput
    read_latency = 400;
    configure(3, 64'h4000_0000, lb, 0, 1, 1500);
    run_job("h3_guard1500", 200000, done, error);

    // Zeroing H = 2
    read_latency = 30;
    configure(2, 64'h7_0000, lb, 1, 1, 100);
    run_job("h2_zero", 40000, done, error);
    if (job_old_tree) begin
      $error("zeroing job kept OLD_TREE");
      errors++;
    end

    // Long write stall: W held for 15000 cycles, which fills the write-back
    w_stall_from = cycle + 500;
    w_stall_to = cycle + 15500;
    configure(3, 64'h8000_0000, lb, 0, 1, 10);
    promised_max = 0;
    run_job("h3_wstall", 200000, done, error);
    $display("write stall: at most %0d write-back entries promised", promised_max);
    if (promised_max < 57) begin
      $error("the write stall did not fill the write-back");
      errors++;
    end
    w_stall_from = -1;
    w_stall_to = -1;

    // Read error
    r_error_at = read_bursts + 5;
    configure(3, 64'h8000_0000, lb, 0, 0, 0);
    run_job("read_error", 100000, done, error);
    if (!error || job_error_code != 4'd4) begin
      $error("read error not reported");
      errors++;
    end
    r_error_at = -1;

    // Write error
    b_error_at = write_bursts + 3;
    configure(2, 64'h9_0000, lb, 0, 0, 0);
    run_job("write_error", 100000, done, error);
    if (!error || job_error_code != 4'd5) begin
      $error("write error not reported");
      errors++;
    end
    b_error_at = -1;

    // START checks: no memory access
    accesses_before = memory_accesses;
    configure(0, 64'h1_0000, lb, 0, 0, 0);
    run_job("check_height0", 1000, done, error);
    if (job_error_code != 4'd1) begin $error("height 0 not rejected"); errors++; end
    configure(9, 64'h1_0000, lb, 0, 0, 0);
    run_job("check_height9", 1000, done, error);
    if (job_error_code != 4'd1) begin $error("height 9 not rejected"); errors++; end
    configure(2, 64'h1_0100, lb, 0, 0, 0);
    run_job("check_base_align", 1000, done, error);
    if (job_error_code != 4'd2) begin $error("misaligned base not rejected"); errors++; end
    lb[1] = 64'h20_0020;
    configure(2, 64'h1_0000, lb, 0, 0, 0);
    run_job("check_level_align", 1000, done, error);
    if (job_error_code != 4'd2) begin $error("misaligned LEVEL_BASE[2] not rejected"); errors++; end
    configure(1, 64'h1_0000, lb, 0, 0, 0);
    run_job("check_unused_level", 20000, done, error);
    if (!done) begin $error("unused misaligned LEVEL_BASE[2] rejected"); errors++; end
    accesses_before = memory_accesses;
    lb[1] = 64'h20_0000;
    lb[0] = 64'h1_0100;
    configure(2, 64'h1_0000, lb, 0, 0, 0);
    run_job("check_overlap_region", 1000, done, error);
    if (job_error_code != 4'd3) begin $error("level 1 inside the region not rejected"); errors++; end
    lb[0] = 64'h20_0000 + 64 - 64;
    lb[1] = 64'h20_0000 + 448;
    configure(2, 64'h1_0000, lb, 0, 0, 0);
    run_job("check_overlap_levels", 1000, done, error);
    if (job_error_code != 4'd3) begin $error("overlapping levels not rejected"); errors++; end
    lb[1] = 64'h20_0000 + 512;
    configure(2, 64'h1_0000, lb, 0, 0, 0);
    run_job("check_adjacent_levels", 20000, done, error);
    if (!done) begin $error("adjacent levels rejected"); errors++; end
    accesses_before = memory_accesses;
    lb = '{64'hff_0000_0000, 64'hff_1000_0000, 64'hff_2000_0000, 64'hff_3000_0000,
           64'hff_4000_0000, 64'hff_5000_0000, 64'hff_6000_0000, 64'hff_7000_0000};
    configure(8, 64'hff_c000_0000, lb, 0, 0, 0);
    pulse(cmd_start);
    tick(200);
    if (!job_busy || job_error) begin $error("H = 8 region ending at 2^40 rejected"); errors++; end
    pulse(cmd_abort);
    while (job_busy) tick();
    tick(5);
    accesses_before = memory_accesses;
    configure(8, 64'hff_c000_0200, lb, 0, 0, 0);
    run_job("check_top_passes", 1000, done, error);
    if (job_error_code != 4'd3) begin $error("region past 2^40 not rejected"); errors++; end
    lb[6] = 64'hff_ffff_ff00;
    configure(8, 64'h00_0000_0000, lb, 0, 0, 0);
    run_job("check_level_passes", 1000, done, error);
    if (job_error_code != 4'd3) begin $error("level 8 past 2^40 not rejected"); errors++; end
    if (memory_accesses != accesses_before) begin
      $error("a failed START check accessed memory");
      errors++;
    end

    // KEY_CLEAR during a job
    lb = '{64'h10_0000, 64'h20_0000, 64'h30_0000, 64'h40_0000, 64'h50_0000, 64'h60_0000, 64'h70_0000, 64'h80_0000};
    configure(3, 64'h4000_0000, lb, 0, 1, 20);
    fork
      run_job("key_clear", 100000, done, error);
      begin
        tick(2000);
        pulse(cmd_key_clear);
      end
    join
    if (!error || job_error_code != 4'd7 || key_valid_state) begin
      $error("KEY_CLEAR did not end the job with KEY_CLEARED and clear the key");
      errors++;
    end
    pulse(cmd_start);
    expect_cmd_error(4'd9, "START after KEY_CLEAR");

    // New key, the aborted region again
    load_key(256'h00112233445566778899aabbccddeeff00112233445566778899aabbccddeeff, 256'd0);
    configure(3, 64'h4000_0000, lb, 0, 0, 0);
    run_job("after_clear", 100000, done, error);

    // ABORT during the START checks
    configure(8, 64'h0, '{64'hff_0000_0000, 64'hff_1000_0000, 64'hff_2000_0000, 64'hff_3000_0000,
                          64'hff_4000_0000, 64'hff_5000_0000, 64'hff_6000_0000, 64'hff_7000_0000}, 0, 1, 0);
    accesses_before = memory_accesses;
    fork
      run_job("abort_in_check", 1000, done, error);
      begin
        tick(6);
        pulse(cmd_abort);
      end
    join
    if (job_error_code != 4'd6 || memory_accesses != accesses_before) begin
      $error("ABORT during the checks: code %0d, %0d accesses", job_error_code, memory_accesses - accesses_before);
      errors++;
    end

    // KEY_CLEAR during a key load
    @(negedge clk);
    key_share0 = 256'h5;
    key_valid = 1'b1;
    pulse(cmd_key_load);
    key_valid = 1'b0;
    tick(10);
    pulse(cmd_key_clear);
    tick(80);
    if (key_valid_state || key_busy) begin
      $error("KEY_CLEAR did not cancel the key load");
      errors++;
    end

    // Core reset in mid-job, then a whole job
    load_key(256'hfeedface_0badf00d_deadbeef_cafebabe_01234567_89abcdef_fedcba98_76543210, 256'h77);
    configure(3, 64'h4000_0000, lb, 0, 1, 30);
    $fdisplay(fd, "JOB reset_cut H=3 BASE=0040000000 ZERO=0 LB=0");
    pulse(cmd_start);
    tick(1500);
    @(negedge clk);
    rst_n = 1'b0;
    tick(8);
    @(negedge clk);
    rst_n = 1'b1;
    $fdisplay(fd, "RESULT reset_cut DONE=0 ERROR=0 CODE=0 ROOT=0 NODES=0 CYCLES=0");
    tick(3);
    if (job_busy || job_done || job_error || key_valid_state || root != 64'd0 || node_count != 32'd0) begin
      $error("core reset left job or key state");
      errors++;
    end
    load_key(256'h1111, 256'h2222);
    configure(4, 64'h4000_0000, lb, 0, 1, 200);
    run_job("h4_after_reset", 400000, done, error);
    if (!done) begin $error("H = 4 job after reset did not complete"); errors++; end

    // Zeroing with write back-pressure
    aw_ready_pct = 30; w_ready_pct = 50; b_latency = 40;
    configure(3, 64'h5000_0000, lb, 1, 1, 0);
    run_job("h3_zero_backpressure", 200000, done, error);
    if (!done) begin $error("zeroing job under back-pressure did not complete"); errors++; end
    aw_ready_pct = 100; w_ready_pct = 100; b_latency = 4;

    tick(20);
    $fdisplay(fd, "END");
    $fclose(fd);
    $display("guard checks %0d, smallest margin %0d cycles", guard_checked, min_guard_margin);
    if (errors == 0) begin
      $display("PASS core_tb lanes=%0d", LANES);
    end else begin
      $display("FAIL core_tb lanes=%0d: %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
