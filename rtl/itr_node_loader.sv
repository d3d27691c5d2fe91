// Node loader: leaf and parent lines into the registered message for the lanes.
module itr_node_loader #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,                 // job start, with the job copies valid
  input  logic         kill,                  // key clear: drop the message pipeline
  input  logic         enable,                // walk running, not stopping
  input  logic         zero,                  // zeroing job
  input  logic [39:0]  region_base,
  input  logic [319:0] level_base,

  // LEAF GROUPS
  input  logic         group_ready,           // the next group's leaves can be hashed
  output logic         group_free,            // every leaf of the oldest group is issued

  // STAGING
  input  logic         stg_busy,              // an R beat is written into staging now
  output logic         stg_rd,
  output logic [5:0]   stg_rd_line,
  input  logic [511:0] stg_rd_data,

  // WRITE-BACK
  input  logic [191:0] entry_levels,
  input  logic [6:0]   written_count,
  output logic         wb_rd,
  output logic [5:0]   wb_rd_entry,
  input  logic [511:0] wb_rd_data,
  output logic [6:0]   hashed_count,

  // NODE ORDER
  output logic         node_push,
  output logic [3:0]   node_level,
  output logic [5:0]   node_slot,
  output logic         node_staged,

  // HASH UNIT
  output logic         msg_valid,
  input  logic         msg_ready,
  output logic [583:0] msg_block,
  output logic         idle
);

  localparam logic [4:0] LaneWait = 5'd24;

  // LANE MODEL
  // A node issued in cycle t0 is offered to the lanes in t0 + 2. The lane in
  // turn must be free then. A lane takes its next message 25 cycles after the
  // previous one, in the cycle its digest is formed, so a lane is reused no
  // sooner than 25 cycles after its previous issue. The spare cycle against
  // 26 / LANES absorbs the cycles lost to R beats at the staging port.
  logic [4:0]       lane_count_q [LANES];
  logic [LANES-1:0] lane_free_q;
  logic [1:0]       turn_q;
  logic             lane_ok;
  logic             issue;
  logic             issue_leaf;
  logic             issue_parent;

  always_comb begin
    lane_ok = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (32'(turn_q) == i) begin
        lane_ok = lane_free_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= '0;
      lane_free_q <= '1;
      for (int i = 0; i < LANES; i++) begin
        lane_count_q[i] <= '0;
      end
    end else begin
      if (kill) begin
        turn_q <= '0;
      end else if (issue) begin
        turn_q <= (32'(turn_q) == LANES - 1) ? 2'd0 : turn_q + 2'd1;
      end
      for (int i = 0; i < LANES; i++) begin
        if (issue && (32'(turn_q) == i)) begin
          lane_count_q[i] <= LaneWait;
          lane_free_q[i] <= 1'b0;
        end else begin
          lane_count_q[i] <= (lane_count_q[i] == 5'd0) ? 5'd0 : lane_count_q[i] - 5'd1;
          lane_free_q[i] <= (lane_count_q[i] <= 5'd1);
        end
      end
    end
  end

  // PARENT ADDRESSES
  logic        parent_valid;
  logic [6:0]  parent_position;
  logic [3:0]  parent_level;
  logic [5:0]  parent_slot;
  logic [39:0] parent_addr;

  itr_parent_addr u_parent_addr (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .level_base    (level_base),
    .entry_levels  (entry_levels),
    .written_count (written_count),
    .take          (issue_parent),
    .valid         (parent_valid),
    .position      (parent_position),
    .level         (parent_level),
    .slot          (parent_slot),
    .addr          (parent_addr)
  );

  // ISSUE
  // Parent lines go first, so that no level fills up behind the leaves.
  logic [3:0]  groups_q;                      // groups whose leaves may be hashed
  logic [5:0]  leaf_q;                        // leaf index modulo 64
  logic [39:0] leaf_addr_q;
  logic        leaf_ok;

  assign leaf_ok = (groups_q != 4'd0) && (zero || !stg_busy);
  assign issue_parent = enable && lane_ok && parent_valid;
  assign issue_leaf = enable && lane_ok && !parent_valid && leaf_ok;
  assign issue = issue_parent || issue_leaf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      groups_q <= '0;
      leaf_q <= '0;
      leaf_addr_q <= '0;
    end else if (clear) begin
      groups_q <= '0;
      leaf_q <= '0;
      leaf_addr_q <= region_base;
    end else begin
      groups_q <= groups_q + 4'(group_ready) - 4'(issue_leaf && (leaf_q[2:0] == 3'd7));
      if (issue_leaf) begin
        leaf_q <= leaf_q + 6'd1;
        leaf_addr_q[39:6] <= leaf_addr_q[39:6] + 34'd1;
      end
    end
  end

  assign group_free = issue_leaf && (leaf_q[2:0] == 3'd7);
  assign stg_rd = issue_leaf && !zero;
  assign stg_rd_line = leaf_q;
  assign wb_rd = issue_parent;
  assign wb_rd_entry = parent_position[5:0];
  assign hashed_count = parent_position;

  assign node_push = issue;
  assign node_level = issue_parent ? parent_level : 4'd0;
  assign node_slot = issue_parent ? parent_slot : leaf_q;
  assign node_staged = issue_leaf && !zero;

  // SRAM OUTPUT STAGE
  logic        read_valid_q;
  logic        read_parent_q;
  logic        read_staged_q;
  logic [39:0] read_addr_q;
  logic [3:0]  read_level_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_parent_q <= 1'b0;
      read_staged_q <= 1'b0;
      read_addr_q <= '0;
      read_level_q <= '0;
    end else begin
      read_valid_q <= issue && !kill;
      read_parent_q <= issue_parent;
      read_staged_q <= issue_leaf && !zero;
      read_addr_q <= issue_parent ? parent_addr : leaf_addr_q;
      read_level_q <= node_level;
    end
  end

  // MESSAGE REGISTER
  logic         msg_valid_q;
  logic [583:0] msg_q;
  logic [511:0] line;

  always_comb begin
    if (read_parent_q) begin
      line = wb_rd_data;
    end else if (read_staged_q) begin
      line = stg_rd_data;
    end else begin
      line = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_valid_q <= 1'b0;
    end else begin
      msg_valid_q <= read_valid_q && !kill;
    end
  end

  // The message carries no key material, so its 584 flops have no reset.
  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      msg_q <= {line, 4'd0, read_level_q, 24'd0, read_addr_q};
    end
  end

  assign msg_valid = msg_valid_q;
  assign msg_block = msg_q;
  assign idle = !read_valid_q && !msg_valid_q;

  // CHECKS
`ifndef SYNTHESIS
  // The synchronized reset can start high, so checks wait until it has acted.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!msg_valid_q || msg_ready)
        else $error("lane model out of step with the hash unit");
      assert (groups_q <= 4'd8)
        else $error("more than eight leaf groups ready");
    end
  end
`endif

endmodule
