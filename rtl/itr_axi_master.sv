// AXI4 master for leaf group reads and parent line and zero group writes.
module itr_axi_master (
  input  logic         clk,
  input  logic         rst_n,

  // READ REQUESTS
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [39:0]  rd_req_addr,
  input  logic [2:0]   rd_req_slot,
  output logic         stg_wr_valid,
  output logic [5:0]   stg_wr_line,
  output logic [511:0] stg_wr_data,
  output logic         rd_group_done,

  // WRITE REQUESTS
  input  logic         wr_req_valid,
  output logic         wr_req_ready,
  input  logic [39:0]  wr_req_addr,
  input  logic         wr_req_zero,
  input  logic [5:0]   wr_req_entry,
  output logic         wb_rd_req,
  output logic [5:0]   wb_rd_entry,
  input  logic         wb_rd_gnt,
  input  logic [511:0] wb_rd_data,
  output logic         wr_entry_sent,
  output logic [5:0]   wr_sent_entry,

  // CONTROL AND STATUS
  input  logic         stop,
  output logic         rd_outstanding,
  output logic         wr_outstanding,
  output logic         rd_error,
  output logic         wr_error,
  output logic         writes_pending,

  // AXI4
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
  output logic         m_axi_bready
);

  localparam int MaxReads  = 8;
  localparam int MaxWrites = 16;

  // READ ADDRESS
  logic        arvalid_q;
  logic [39:0] araddr_q;
  logic [3:0]  rd_count_q;                    // bursts accepted and not fully received
  logic [2:0]  slot_fifo_q [MaxReads];
  logic [2:0]  slot_wr_ptr_q;
  logic [2:0]  slot_rd_ptr_q;
  logic        rd_req_fire;

  // The address register only loads while AR is idle, so m_axi_arready
  // reaches nothing but the valid flop.
  assign rd_req_ready = !stop && !arvalid_q && (rd_count_q != 4'(MaxReads));
  assign rd_req_fire = rd_req_valid && rd_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
      araddr_q <= '0;
    end else begin
      if (arvalid_q) begin
        arvalid_q <= !m_axi_arready;
      end else begin
        arvalid_q <= rd_req_fire;
      end
      if (rd_req_fire) begin
        araddr_q <= rd_req_addr;
      end
    end
  end

  assign m_axi_araddr = araddr_q;
  assign m_axi_arlen = 8'd7;
  assign m_axi_arvalid = arvalid_q;

  // READ DATA SLICE
  logic         rvalid_q;
  logic [511:0] rdata_q;
  logic [1:0]   rresp_q;
  logic         rlast_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rresp_q <= 2'b00;
      rlast_q <= 1'b0;
    end else begin
      rvalid_q <= m_axi_rvalid;
      rresp_q <= m_axi_rresp;
      rlast_q <= m_axi_rlast;
    end
  end

  // Wide data flops carry no reset, their valid flag qualifies them.
  always_ff @(posedge clk) begin
    rdata_q <= m_axi_rdata;
  end

  assign m_axi_rready = rst_n;

  // STAGING WRITE
  logic [2:0] beat_q;
  logic       group_end;
  logic       rd_group_done_q;
  logic       rd_error_q;

  assign group_end = rvalid_q && (beat_q == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 3'd0;
      slot_wr_ptr_q <= 3'd0;
      slot_rd_ptr_q <= 3'd0;
      rd_count_q <= 4'd0;
      rd_group_done_q <= 1'b0;
      rd_error_q <= 1'b0;
      for (int i = 0; i < MaxReads; i++) begin
        slot_fifo_q[i] <= 3'd0;
      end
    end else begin
      if (rvalid_q) begin
        beat_q <= beat_q + 3'd1;
      end
      if (rd_req_fire) begin
        slot_fifo_q[slot_wr_ptr_q] <= rd_req_slot;
        slot_wr_ptr_q <= slot_wr_ptr_q + 3'd1;
      end
      if (group_end) begin
        slot_rd_ptr_q <= slot_rd_ptr_q + 3'd1;
      end
      rd_count_q <= rd_count_q + 4'(rd_req_fire) - 4'(group_end);
      rd_group_done_q <= group_end;
      rd_error_q <= rvalid_q && (rresp_q != 2'b00);
    end
  end

  assign stg_wr_valid = rvalid_q;
  assign stg_wr_line = {slot_fifo_q[slot_rd_ptr_q], beat_q};
  assign stg_wr_data = rdata_q;
  assign rd_group_done = rd_group_done_q;
  assign rd_error = rd_error_q;
  assign rd_outstanding = rd_count_q != 4'd0;

  // WRITE ADDRESS
  logic        awvalid_q;
  logic [39:0] awaddr_q;
  logic        awzero_q;
  logic [4:0]  wr_count_q;                    // requests accepted and without B
  logic        wr_req_fire;
  logic        aw_fire;

  assign wr_req_ready = !stop && !awvalid_q && (wr_count_q != 5'(MaxWrites));
  assign wr_req_fire = wr_req_valid && wr_req_ready;
  assign aw_fire = awvalid_q && m_axi_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      awaddr_q <= '0;
      awzero_q <= 1'b0;
    end else begin
      if (awvalid_q) begin
        awvalid_q <= !m_axi_awready;
      end else begin
        awvalid_q <= wr_req_fire;
      end
      if (wr_req_fire) begin
        awaddr_q <= wr_req_addr;
        awzero_q <= wr_req_zero;
      end
    end
  end

  assign m_axi_awaddr = awaddr_q;
  assign m_axi_awlen = {5'd0, {3{awzero_q}}};
  assign m_axi_awvalid = awvalid_q;

  // WRITE BURST QUEUE
  // A burst enters the queue when its request is accepted, in AW order, and
  // may leave only once its AW has been transferred. The AW transfer is
  // registered first to keep m_axi_awready off the counter.
  logic [6:0] burst_fifo_q [MaxWrites];       // {zero, entry}
  logic [3:0] burst_wr_ptr_q;
  logic [3:0] burst_rd_ptr_q;
  logic       aw_done_q;                      // AW transferred in the previous cycle
  logic [4:0] aw_sent_q;                      // AWs transferred and not yet started on W
  logic [6:0] burst_head;
  logic       burst_pop;

  assign burst_head = burst_fifo_q[burst_rd_ptr_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_wr_ptr_q <= 4'd0;
      burst_rd_ptr_q <= 4'd0;
      aw_done_q <= 1'b0;
      aw_sent_q <= 5'd0;
      for (int i = 0; i < MaxWrites; i++) begin
        burst_fifo_q[i] <= 7'd0;
      end
    end else begin
      if (wr_req_fire) begin
        burst_fifo_q[burst_wr_ptr_q] <= {wr_req_zero, wr_req_entry};
        burst_wr_ptr_q <= burst_wr_ptr_q + 4'd1;
      end
      if (burst_pop) begin
        burst_rd_ptr_q <= burst_rd_ptr_q + 4'd1;
      end
      aw_done_q <= aw_fire;
      aw_sent_q <= aw_sent_q + 5'(aw_done_q) - 5'(burst_pop);
    end
  end

  // WRITE DATA
  logic [3:0]   zero_left_q;                  // zero beats still to load
  logic         parent_req_q;
  logic         parent_cap_q;
  logic [5:0]   source_entry_q;
  logic         wvalid_q;
  logic         wlast_q;
  logic [511:0] wdata_q;
  logic         wparent_q;
  logic [5:0]   wentry_q;
  logic         wr_entry_sent_q;
  logic [5:0]   wr_sent_entry_q;
  logic         source_idle;
  logic         w_xfer;
  logic         zero_first;
  logic         zero_next;

  assign source_idle = (zero_left_q == 4'd0) && !parent_req_q && !parent_cap_q;
  assign burst_pop = source_idle && (aw_sent_q != 5'd0);
  assign w_xfer = wvalid_q && m_axi_wready;

  // The first beat of a burst is loaded only into an empty W register, so the
  // 512 data flops never depend on m_axi_wready.
  assign zero_first = (zero_left_q == 4'd8) && !wvalid_q;
  assign zero_next = (zero_left_q != 4'd0) && (zero_left_q != 4'd8) && w_xfer;

  // Write-back read, data arrives in the cycle after the grant
  assign wb_rd_req = parent_req_q && !wvalid_q;
  assign wb_rd_entry = source_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_left_q <= 4'd0;
      parent_req_q <= 1'b0;
      parent_cap_q <= 1'b0;
      source_entry_q <= 6'd0;
      wvalid_q <= 1'b0;
      wlast_q <= 1'b0;
      wparent_q <= 1'b0;
      wentry_q <= 6'd0;
      wr_entry_sent_q <= 1'b0;
      wr_sent_entry_q <= 6'd0;
    end else begin
      if (burst_pop && burst_head[6]) begin
        zero_left_q <= 4'd8;
      end else if (zero_first || zero_next) begin
        zero_left_q <= zero_left_q - 4'd1;
      end

      if (burst_pop && !burst_head[6]) begin
        parent_req_q <= 1'b1;
        source_entry_q <= burst_head[5:0];
      end else if (wb_rd_req && wb_rd_gnt) begin
        parent_req_q <= 1'b0;
      end
      parent_cap_q <= wb_rd_req && wb_rd_gnt;

      if (zero_first || zero_next || parent_cap_q) begin
        wvalid_q <= 1'b1;
      end else if (w_xfer) begin
        wvalid_q <= 1'b0;
      end

      if (parent_cap_q) begin
        wlast_q <= 1'b1;
        wparent_q <= 1'b1;
        wentry_q <= source_entry_q;
      end else if (zero_first) begin
        wlast_q <= 1'b0;
        wparent_q <= 1'b0;
      end else if (zero_next) begin
        wlast_q <= zero_left_q == 4'd1;
      end

      wr_entry_sent_q <= w_xfer && wparent_q;
      wr_sent_entry_q <= wentry_q;
    end
  end

  always_ff @(posedge clk) begin
    if (parent_cap_q) begin
      wdata_q <= wb_rd_data;
    end else if (zero_first) begin
      wdata_q <= '0;
    end
  end

  assign m_axi_wdata = wdata_q;
  assign m_axi_wlast = wlast_q;
  assign m_axi_wvalid = wvalid_q;
  assign wr_entry_sent = wr_entry_sent_q;
  assign wr_sent_entry = wr_sent_entry_q;

  // WRITE RESPONSE SLICE
  logic       bvalid_q;
  logic [1:0] bresp_q;
  logic       wr_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q <= 2'b00;
      wr_error_q <= 1'b0;
      wr_count_q <= 5'd0;
    end else begin
      bvalid_q <= m_axi_bvalid;
      bresp_q <= m_axi_bresp;
      wr_error_q <= bvalid_q && (bresp_q != 2'b00);
      wr_count_q <= wr_count_q + 5'(wr_req_fire) - 5'(bvalid_q);
    end
  end

  assign m_axi_bready = rst_n;
  assign wr_error = wr_error_q;
  assign wr_outstanding = wr_count_q != 5'd0;
  assign writes_pending = wr_count_q != 5'd0;

  // PROTOCOL CHECKS
`ifndef SYNTHESIS
  // The synchronized reset can start high, so checks wait until it has acted.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!rvalid_q || rd_count_q != 4'd0)
        else $error("read beat with no read outstanding");
      assert (!rvalid_q || rlast_q == (beat_q == 3'd7))
        else $error("RLAST does not match beat 7");
      assert (!bvalid_q || wr_count_q != 5'd0)
        else $error("write response with no write outstanding");
    end
  end
`endif

endmodule
