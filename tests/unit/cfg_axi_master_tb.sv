// Unit testbench for itr_axi_master against a randomized AXI4 slave.
module cfg_axi_master_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // DUT SIGNALS
  logic         rd_req_valid = 1'b0;
  logic         rd_req_ready;
  logic [39:0]  rd_req_addr = '0;
  logic [2:0]   rd_req_slot = '0;
  logic         stg_wr_valid;
  logic [5:0]   stg_wr_line;
  logic [511:0] stg_wr_data;
  logic         rd_group_done;
  logic         wr_req_valid = 1'b0;
  logic         wr_req_ready;
  logic [39:0]  wr_req_addr = '0;
  logic         wr_req_zero = 1'b0;
  logic [5:0]   wr_req_entry = '0;
  logic         wb_rd_req;
  logic [5:0]   wb_rd_entry;
  logic         wb_rd_gnt;
  logic [511:0] wb_rd_data;
  logic         wr_entry_sent;
  logic [5:0]   wr_sent_entry;
  logic         stop = 1'b0;
  logic         rd_outstanding;
  logic         wr_outstanding;
  logic         rd_error;
  logic         wr_error;
  logic         writes_pending;

  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [511:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = 2'b00;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  logic [511:0] m_axi_wdata;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
  logic [1:0]   m_axi_bresp = 2'b00;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;

  itr_axi_master dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic logic [511:0] line_data(input logic [39:0] addr, input int beat);
    logic [511:0] value;
    for (int w = 0; w < 16; w++) begin
      value[32*w +: 32] = addr[31:0] ^ (beat << 24) ^ (w * 32'h01010101) ^ 32'h5A5A0000;
    end
    return value;
  endfunction

  // TEST KNOBS
  int ready_percent = 70;
  int rvalid_percent = 80;
  int gnt_percent = 60;
  int max_latency = 20;
  logic inject_rd_error = 1'b0;
  logic inject_wr_error = 1'b0;

  // SLAVE READ SIDE
  typedef struct {
    logic [39:0] addr;
    longint      ready_time;
  } read_burst_t;

  read_burst_t read_queue[$];
  int          read_beat = 0;
  int          reads_outstanding = 0;
  int          max_reads_seen = 0;
  int          rd_error_expected = 0;
  int          rd_error_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      read_queue.delete();
      read_beat = 0;
      reads_outstanding = 0;
    end else begin
      // AR acceptance
      if (m_axi_arvalid && m_axi_arready) begin
        read_burst_t burst;
        if (m_axi_arlen != 8'd7) fail("ARLEN is not 7");
        if (m_axi_araddr[8:0] != 9'd0) fail("AR address not 512-byte aligned");
        burst.addr = m_axi_araddr;
        burst.ready_time = $time + 10 * $urandom_range(1, max_latency);
        read_queue.push_back(burst);
        reads_outstanding++;
        if (reads_outstanding > max_reads_seen) max_reads_seen = reads_outstanding;
        if (reads_outstanding > 8) fail("more than 8 reads outstanding");
      end
      m_axi_arready <= ($urandom_range(0, 99) < ready_percent);

      // R beats, rready is checked high
      if (m_axi_rvalid && !m_axi_rready) fail("RREADY low out of reset");
      if (m_axi_rvalid && m_axi_rlast) begin
        void'(read_queue.pop_front());
        reads_outstanding--;
      end
      if (read_queue.size() != 0 && read_queue[0].ready_time <= $time &&
          $urandom_range(0, 99) < rvalid_percent) begin
        m_axi_rvalid <= 1'b1;
        m_axi_rdata <= line_data(read_queue[0].addr, read_beat);
        m_axi_rlast <= (read_beat == 7);
        if (inject_rd_error && read_beat == 3) begin
          m_axi_rresp <= 2'b10;
          rd_error_expected++;
        end else begin
          m_axi_rresp <= 2'b00;
        end
        read_beat = (read_beat + 1) % 8;
        if (read_beat == 0) begin
          // the pop happens when the last beat is seen transferred
        end
      end else begin
        m_axi_rvalid <= 1'b0;
        m_axi_rlast <= 1'b0;
        m_axi_rdata <= {16{32'hDEADBEEF}};
      end
    end
  end

  // SLAVE WRITE SIDE
  typedef struct {
    logic [39:0] addr;
    int          beats;
  } write_burst_t;

  write_burst_t aw_queue[$];                  // AWs transferred, W not complete
  longint       b_queue[$];                   // B release times
  int           w_beat = 0;
  int           writes_outstanding = 0;
  int           max_writes_seen = 0;
  int           wr_error_expected = 0;
  int           wr_error_seen = 0;
  int           bursts_written = 0;
  logic [511:0] expected_w[$];                // data in burst order, per beat

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_bvalid <= 1'b0;
      aw_queue.delete();
      b_queue.delete();
      w_beat = 0;
      writes_outstanding = 0;
    end else begin
      // W before AW check comes first: a beat in the AW cycle is legal
      if (m_axi_awvalid && m_axi_awready) begin
        write_burst_t burst;
        burst.addr = m_axi_awaddr;
        burst.beats = int'(m_axi_awlen) + 1;
        if (m_axi_awlen != 8'd0 && m_axi_awlen != 8'd7) fail("AWLEN is not 0 or 7");
        aw_queue.push_back(burst);
        writes_outstanding++;
        if (writes_outstanding > max_writes_seen) max_writes_seen = writes_outstanding;
        if (writes_outstanding > 16) fail("more than 16 writes outstanding");
      end
      if (m_axi_wvalid && m_axi_wready) begin
        if (aw_queue.size() == 0) begin
          fail("W beat before its AW");
        end else begin
          if (expected_w.size() == 0) begin
            fail("unexpected W beat");
          end else begin
            logic [511:0] expected;
            expected = expected_w.pop_front();
            if (m_axi_wdata !== expected) fail("W data mismatch");
          end
          if (m_axi_wlast != (w_beat == aw_queue[0].beats - 1)) fail("WLAST misplaced");
          w_beat++;
          if (w_beat == aw_queue[0].beats) begin
            void'(aw_queue.pop_front());
            w_beat = 0;
            bursts_written++;
            b_queue.push_back($time + 10 * $urandom_range(1, max_latency));
          end
        end
      end
      m_axi_awready <= ($urandom_range(0, 99) < ready_percent);
      m_axi_wready <= ($urandom_range(0, 99) < ready_percent);

      if (m_axi_bvalid && !m_axi_bready) fail("BREADY low out of reset");
      if (m_axi_bvalid) begin
        writes_outstanding--;
      end
      if (b_queue.size() != 0 && b_queue[0] <= $time && $urandom_range(0, 99) < 70) begin
        void'(b_queue.pop_front());
        m_axi_bvalid <= 1'b1;
        if (inject_wr_error && $urandom_range(0, 3) == 0) begin
          m_axi_bresp <= 2'b10;
          wr_error_expected++;
        end else begin
          m_axi_bresp <= 2'b00;
        end
      end else begin
        m_axi_bvalid <= 1'b0;
        m_axi_bresp <= 2'b00;
      end
    end
  end

  // AXI STABILITY
  logic         arvalid_prev = 1'b0;
  logic         arready_prev = 1'b0;
  logic [39:0]  araddr_prev;
  logic         awvalid_prev = 1'b0;
  logic         awready_prev = 1'b0;
  logic [39:0]  awaddr_prev;
  logic [7:0]   awlen_prev;
  logic         wvalid_prev = 1'b0;
  logic         wready_prev = 1'b0;
  logic [511:0] wdata_prev;
  logic         wlast_prev;
  logic         stop_prev = 1'b0;
  int           ar_rises_in_stop = 0;
  int           aw_rises_in_stop = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (arvalid_prev && !arready_prev && (!m_axi_arvalid || m_axi_araddr != araddr_prev))
        fail("AR dropped or changed before its handshake");
      if (awvalid_prev && !awready_prev &&
          (!m_axi_awvalid || m_axi_awaddr != awaddr_prev || m_axi_awlen != awlen_prev))
        fail("AW dropped or changed before its handshake");
      if (wvalid_prev && !wready_prev &&
          (!m_axi_wvalid || m_axi_wdata !== wdata_prev || m_axi_wlast != wlast_prev))
        fail("W dropped or changed before its handshake");
      if (stop && stop_prev && m_axi_arvalid && !(arvalid_prev && !arready_prev)) ar_rises_in_stop++;
      if (stop && stop_prev && m_axi_awvalid && !(awvalid_prev && !awready_prev)) aw_rises_in_stop++;
    end
    arvalid_prev <= m_axi_arvalid;
    arready_prev <= m_axi_arready;
    araddr_prev <= m_axi_araddr;
    awvalid_prev <= m_axi_awvalid;
    awready_prev <= m_axi_awready;
    awaddr_prev <= m_axi_awaddr;
    awlen_prev <= m_axi_awlen;
    wvalid_prev <= m_axi_wvalid;
    wready_prev <= m_axi_wready;
    wdata_prev <= m_axi_wdata;
    wlast_prev <= m_axi_wlast;
    stop_prev <= stop;
  end

  // WRITE-BACK MODEL
  logic [511:0] wb_mem [64];
  logic         wb_granted = 1'b0;
  logic [5:0]   wb_granted_entry;

  always @(posedge clk) begin
    wb_rd_gnt <= ($urandom_range(0, 99) < gnt_percent);
  end

  always @(posedge clk) begin
    wb_granted <= wb_rd_req && wb_rd_gnt;
    wb_granted_entry <= wb_rd_entry;
  end

  // Data is only valid in the cycle after a grant, as with the macros
  assign wb_rd_data = wb_granted ? wb_mem[wb_granted_entry] : {16{32'hBAD0BAD0}};

  // REQUEST SIDE
  int           groups_requested = 0;
  int           groups_done = 0;
  int           beats_seen = 0;
  logic [39:0]  group_addr[$];
  logic [7:0]   slot_busy = '0;
  logic [63:0]  entry_busy = '0;
  int           writes_requested = 0;
  int           entries_sent = 0;
  logic         issue_enable = 1'b0;
  int           read_groups_target = 0;
  int           write_target = 0;
  logic [39:0]  next_read_addr = 40'h12_3456_0000;
  logic [39:0]  next_write_addr = 40'h40_0000_0000;

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
      wr_req_valid <= 1'b0;
    end else begin
      // read request transfer
      if (rd_req_valid && rd_req_ready) begin
        group_addr.push_back(rd_req_addr);
        slot_busy[rd_req_slot] = 1'b1;
        groups_requested++;
        next_read_addr = next_read_addr + 40'd512;
      end
      if (wr_req_valid && wr_req_ready) begin
        if (wr_req_zero) begin
          for (int b = 0; b < 8; b++) expected_w.push_back('0);
        end else begin
          expected_w.push_back(wb_mem[wr_req_entry]);
        end
        writes_requested++;
        next_write_addr = next_write_addr + 40'd64;
      end

      // group completion comes first, a new group's beat may share its cycle
      if (rd_group_done) begin
        logic [39:0] addr;
        addr = group_addr.pop_front();
        slot_busy[addr[11:9]] = 1'b0;
        groups_done++;
        if (beats_seen != 8 * groups_done) fail("group done before its eighth beat");
      end
      // staging writes in order
      if (stg_wr_valid) begin
        logic [39:0] addr;
        addr = group_addr[0];
        if (stg_wr_line[2:0] != 3'(beats_seen % 8)) fail("staging beat index wrong");
        if (stg_wr_line[5:3] != 3'(addr[11:9])) fail("staging slot wrong");
        if (stg_wr_data !== line_data(addr, beats_seen % 8)) fail("staging data wrong");
        beats_seen++;
      end
      if (wr_entry_sent) begin
        if (!entry_busy[wr_sent_entry]) fail("entry sent twice");
        entry_busy[wr_sent_entry] = 1'b0;
        entries_sent++;
      end
      if (rd_error) rd_error_seen++;
      if (wr_error) wr_error_seen++;

      // new requests, slot = group address bits 11:9
      if (!(rd_req_valid && !rd_req_ready)) begin
        if (issue_enable && groups_requested < read_groups_target && !slot_busy[next_read_addr[11:9]] &&
            $urandom_range(0, 3) != 0) begin
          rd_req_valid <= 1'b1;
          rd_req_addr <= next_read_addr;
          rd_req_slot <= next_read_addr[11:9];
        end else begin
          rd_req_valid <= 1'b0;
        end
      end
      if (!(wr_req_valid && !wr_req_ready)) begin
        logic [5:0] entry;
        entry = 6'($urandom_range(0, 63));
        if (issue_enable && writes_requested < write_target && $urandom_range(0, 2) != 0) begin
          if ($urandom_range(0, 1) == 0) begin
            wr_req_valid <= 1'b1;
            wr_req_zero <= 1'b1;
            wr_req_addr <= {next_write_addr[39:9], 9'd0};
            wr_req_entry <= 6'd0;
          end else if (!entry_busy[entry]) begin
            entry_busy[entry] = 1'b1;
            wb_mem[entry] = {16{$urandom()}};
            wr_req_valid <= 1'b1;
            wr_req_zero <= 1'b0;
            wr_req_addr <= next_write_addr;
            wr_req_entry <= entry;
          end else begin
            wr_req_valid <= 1'b0;
          end
        end else begin
          wr_req_valid <= 1'b0;
        end
      end
    end
  end

  task automatic wait_drained(input int limit);
    int cycles = 0;
    while ((rd_outstanding || wr_outstanding || writes_pending || rd_req_valid || wr_req_valid ||
            m_axi_wvalid) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit) fail("master did not drain");
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(posedge clk); #1;
    if (m_axi_rready || m_axi_bready) fail("RREADY or BREADY high in reset");
    rst_n = 1'b1;
    @(posedge clk); #1;
    if (!m_axi_rready || !m_axi_bready) fail("RREADY or BREADY low after reset");

    // Phase 1: random traffic
    read_groups_target = 200;
    write_target = 300;
    issue_enable = 1'b1;
    repeat (6000) @(posedge clk); #1;
    issue_enable = 1'b0;
    wait_drained(3000);
    $display("phase 1: %0d groups, %0d beats, %0d writes, %0d bursts, max reads %0d, max writes %0d",
             groups_done, beats_seen, writes_requested, bursts_written, max_reads_seen, max_writes_seen);
    if (groups_done != 200) fail("not every read group completed");
    if (bursts_written != writes_requested) fail("not every write burst was sent");
    if (max_reads_seen != 8) fail("read limit of 8 never reached");

    // Phase 2: slow write responses fill the write limit
    max_latency = 120;
    ready_percent = 100;
    read_groups_target = groups_requested;
    write_target = writes_requested + 100;
    issue_enable = 1'b1;
    repeat (3000) @(posedge clk); #1;
    issue_enable = 1'b0;
    wait_drained(6000);
    if (max_writes_seen != 16) fail("write limit of 16 never reached");

    // Phase 3: stop with traffic in flight
    max_latency = 30;
    ready_percent = 40;
    read_groups_target = groups_requested + 100;
    write_target = writes_requested + 200;
    issue_enable = 1'b1;
    repeat (300) @(posedge clk); #1;
    stop = 1'b1;
    repeat (2) @(posedge clk); #1;
    issue_enable = 1'b0;
    repeat (1) @(posedge clk); #1;
    rd_req_valid = 1'b0;
    wr_req_valid = 1'b0;
    wait_drained(3000);
    if (ar_rises_in_stop != 0 || aw_rises_in_stop != 0) fail("new AR or AW while stopped");
    if (bursts_written != writes_requested) fail("W of a sent AW missing after stop");
    if (rd_req_ready || wr_req_ready) fail("ready high while stopped");
    stop = 1'b0;
    @(posedge clk); #1;

    // Phase 4: error responses
    inject_rd_error = 1'b1;
    inject_wr_error = 1'b1;
    max_latency = 10;
    ready_percent = 80;
    read_groups_target = groups_requested + 10;
    write_target = writes_requested + 30;
    issue_enable = 1'b1;
    repeat (1500) @(posedge clk); #1;
    issue_enable = 1'b0;
    wait_drained(3000);
    repeat (3) @(posedge clk); #1;
    if (rd_error_seen != rd_error_expected || rd_error_expected == 0) fail("read error pulses wrong");
    if (wr_error_seen != wr_error_expected || wr_error_expected == 0) fail("write error pulses wrong");

    $display("reads %0d groups, writes %0d bursts, rd errors %0d, wr errors %0d",
             groups_done, bursts_written, rd_error_seen, wr_error_seen);
    if (errors == 0) $display("PASS cfg_axi_master_tb");
    else $display("FAIL cfg_axi_master_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL cfg_axi_master_tb: time-out");
    $finish;
  end

endmodule
