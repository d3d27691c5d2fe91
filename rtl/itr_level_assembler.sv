// Level assembler: digests into the level buffers, sibling groups into parent lines.
module itr_level_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,                 // job start
  input  logic         kill,                  // key clear: nodes in flight are dropped
  input  logic [3:0]   height,

  // NODE ORDER
  input  logic         node_push,
  input  logic [3:0]   node_level,
  input  logic [5:0]   node_slot,
  input  logic         node_staged,

  // HASH UNIT
  input  logic         digest_valid,
  input  logic [63:0]  digest,

  // LEVEL BUFFERS
  output logic [1:0]   lb_ce,                 // per bank
  output logic         lb_we,
  output logic [7:0]   lb_addr,
  output logic [63:0]  lb_wdata,
  input  logic [127:0] lb_rdata,              // {bank 1, bank 0}

  // WRITE-BACK
  output logic         wb_wr_req,
  output logic         wb_wr_half,            // macro: 0 for bytes 0 to 31, 1 for bytes 32 to 63
  output logic [5:0]   wb_wr_entry,
  output logic [255:0] wb_wr_data,
  input  logic         wb_wr_gnt,
  output logic [6:0]   written_count,
  output logic [191:0] entry_levels,

  // RESULTS
  output logic         node_done,
  output logic         leaf_write,            // a staged leaf's digest is written now
  output logic         root_valid,
  output logic [63:0]  root,
  output logic         idle
);

  // NODE ORDER FIFO
  // Digests leave the lanes in issue order, so each one takes the oldest entry.
  localparam int NodeDepth = 8;

  logic [10:0] node_fifo_q [NodeDepth];       // {staged, level, slot}
  logic [3:0]  node_write_q;
  logic [3:0]  node_read_q;
  logic        node_empty;
  logic [10:0] node_head;
  logic        take;

  assign node_empty = node_write_q == node_read_q;
  assign node_head = node_fifo_q[node_read_q[2:0]];
  assign take = digest_valid && !kill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_write_q <= '0;
      node_read_q <= '0;
      for (int i = 0; i < NodeDepth; i++) begin
        node_fifo_q[i] <= '0;
      end
    end else if (clear || kill) begin
      node_write_q <= '0;
      node_read_q <= '0;
    end else begin
      if (node_push) begin
        node_fifo_q[node_write_q[2:0]] <= {node_staged, node_level, node_slot};
        node_write_q <= node_write_q + 4'd1;
      end
      if (take) begin
        node_read_q <= node_read_q + 4'd1;
      end
    end
  end

  // DIGEST STAGE
  logic        digest_valid_q;
  logic        digest_staged_q;
  logic [3:0]  digest_level_q;
  logic [5:0]  digest_slot_q;
  logic [63:0] digest_q;
  logic        digest_root;
  logic        digest_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      digest_valid_q <= 1'b0;
      digest_staged_q <= 1'b0;
      digest_level_q <= '0;
      digest_slot_q <= '0;
      digest_q <= '0;
    end else begin
      digest_valid_q <= take && !clear;
      if (take) begin
        {digest_staged_q, digest_level_q, digest_slot_q} <= node_head;
        digest_q <= digest;
      end
    end
  end

  assign digest_root = digest_valid_q && (digest_level_q == height);
  assign digest_write = digest_valid_q && !digest_root;

  // ROOT
  logic        root_valid_q;
  logic [63:0] root_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid_q <= 1'b0;
      root_q <= '0;
    end else begin
      root_valid_q <= digest_root;
      if (digest_root) begin
        root_q <= digest_q;
      end
    end
  end

  assign root_valid = root_valid_q;
  assign root = root_q;
  assign node_done = digest_valid_q;
  assign leaf_write = digest_write && digest_staged_q;

  // PARENT JOBS
  // The eighth sibling's digest starts a parent line: {child level, slot bits 5:3}.
  localparam int JobDepth = 4;

  logic [5:0] job_fifo_q [JobDepth];
  logic [2:0] job_write_q;
  logic [2:0] job_read_q;
  logic       job_valid;
  logic [5:0] job_head;
  logic       job_push;
  logic       job_pop;

  assign job_valid = job_write_q != job_read_q;
  assign job_head = job_fifo_q[job_read_q[1:0]];
  assign job_push = digest_write && (digest_slot_q[2:0] == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write_q <= '0;
      job_read_q <= '0;
      for (int i = 0; i < JobDepth; i++) begin
        job_fifo_q[i] <= '0;
      end
    end else if (clear) begin
      job_write_q <= '0;
      job_read_q <= '0;
    end else begin
      if (job_push) begin
        job_fifo_q[job_write_q[1:0]] <= {digest_level_q[2:0], digest_slot_q[5:3]};
        job_write_q <= job_write_q + 3'd1;
      end
      if (job_pop) begin
        job_read_q <= job_read_q + 3'd1;
      end
    end
  end

  // SIBLING READS
  // Pair p holds children 2p (bank 0) and 2p+1 (bank 1). Pairs 0 and 1 fill the
  // half buffer for macro 0, pairs 2 and 3 refill it for macro 1 once the first
  // half is written. Digest writes take the level buffers first.
  logic [2:0]   pair_q;                       // next pair to read
  logic         read_q;
  logic [1:0]   read_pair_q;
  logic         half0_full_q;
  logic         half0_written_q;
  logic         half1_full_q;
  logic [255:0] half_q;
  logic         pair_read;

  assign pair_read = job_valid && !digest_write && (pair_q != 3'd4) && (!pair_q[1] || half0_written_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_q <= '0;
      read_q <= 1'b0;
      read_pair_q <= '0;
      half0_full_q <= 1'b0;
      half0_written_q <= 1'b0;
      half1_full_q <= 1'b0;
    end else if (clear || job_pop) begin
      pair_q <= '0;
      read_q <= 1'b0;
      read_pair_q <= '0;
      half0_full_q <= 1'b0;
      half0_written_q <= 1'b0;
      half1_full_q <= 1'b0;
    end else begin
      read_q <= pair_read;
      read_pair_q <= pair_q[1:0];
      if (pair_read) begin
        pair_q <= pair_q + 3'd1;
      end
      if (read_q && (read_pair_q == 2'd1)) begin
        half0_full_q <= 1'b1;
      end
      if (read_q && (read_pair_q == 2'd3)) begin
        half1_full_q <= 1'b1;
      end
      if (wb_wr_gnt && !half0_written_q) begin
        half0_written_q <= 1'b1;
      end
    end
  end

  // The half buffer is qualified by the full flags, so it has no reset.
  always_ff @(posedge clk) begin
    if (read_q) begin
      if (read_pair_q[0]) begin
        half_q[255:128] <= lb_rdata;
      end else begin
        half_q[127:0] <= lb_rdata;
      end
    end
  end

  // LEVEL BUFFER PORT
  always_comb begin
    lb_ce = 2'b00;
    lb_we = 1'b0;
    lb_addr = {job_head, pair_q[1:0]};
    lb_wdata = digest_q;
    if (digest_write) begin
      lb_ce[digest_slot_q[0]] = 1'b1;
      lb_we = 1'b1;
      lb_addr = {digest_level_q[2:0], digest_slot_q[5:1]};
    end else if (pair_read) begin
      lb_ce = 2'b11;
    end
  end

  // WRITE-BACK PORT
  logic [6:0]   entry_q;
  logic [191:0] entry_levels_q;

  assign wb_wr_req = (half0_full_q && !half0_written_q) || half1_full_q;
  assign wb_wr_half = half0_written_q;
  assign wb_wr_entry = entry_q[5:0];
  assign wb_wr_data = half_q;
  assign job_pop = wb_wr_gnt && half0_written_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_q <= '0;
      entry_levels_q <= '0;
    end else if (clear) begin
      entry_q <= '0;
    end else if (job_pop) begin
      entry_q <= entry_q + 7'd1;
      for (int i = 0; i < 64; i++) begin
        if (entry_q[5:0] == 6'(i)) begin
          entry_levels_q[3 * i +: 3] <= job_head[5:3];
        end
      end
    end
  end

  assign written_count = entry_q;
  assign entry_levels = entry_levels_q;
  assign idle = node_empty && !digest_valid_q && !job_valid;

  // CHECKS
`ifndef SYNTHESIS
  // The synchronized reset can start high, so checks wait until it has acted.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // A slot is full from its digest write until its parent line is sent.
  logic [511:0] slot_full_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear || kill) begin
      slot_full_q <= '0;
    end else begin
      if (job_pop) slot_full_q[{job_head, 3'd0} +: 8] <= '0;
      if (digest_write) slot_full_q[{digest_level_q[2:0], digest_slot_q}] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!digest_write || !slot_full_q[{digest_level_q[2:0], digest_slot_q}])
        else $error("level-buffer slot written before its parent line was sent");
      assert (!take || !node_empty)
        else $error("digest with no node in flight");
      assert (!node_push || (4'(node_write_q - node_read_q) < 4'(NodeDepth)))
        else $error("node order FIFO overflow");
      assert (!job_push || (3'(job_write_q - job_read_q) < 3'(JobDepth)))
        else $error("parent job FIFO overflow");
    end
  end
`endif

endmodule
