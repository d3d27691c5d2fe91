// Claims of leaf groups ahead of their reads, each with its own fence guard.
module itr_claim_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,                  // accepted START
  input  logic [39:0] start_base,             // REGION_BASE taken at START
  input  logic        enable,                 // walk running, not stopping
  input  logic [3:0]  height,                 // job copies
  input  logic [10:0] guard,
  input  logic        consume,                // the oldest claimed group is read or zeroed
  output logic        head_ready,             // the oldest claimed group may be read
  output logic [40:0] claim_limit            // reaches 2^40 at a region's top
);

  localparam int Depth = 16;

  logic [11:0] now_q;
  logic [11:0] wait_q;                        // FENCE_GUARD + 1
  logic [11:0] deadline_q [Depth];
  logic [4:0]  write_q;
  logic [4:0]  mature_q;
  logic [4:0]  read_q;
  logic [20:0] group_q;
  logic        all_claimed_q;
  logic [40:0] claim_limit_q;
  logic [6:0]  digit_seven;
  logic        last_group;
  logic        window_full;
  logic        claim;
  logic        mature;

  // LAST GROUP
  // The last group has all of its H-1 low octal digits equal to 7.
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      digit_seven[i] = (&group_q[3 * i +: 3]) || (i >= 32'(height) - 1);
    end
  end

  assign last_group = &digit_seven;
  assign window_full = (write_q - read_q) == 5'(Depth);
  assign claim = enable && !all_claimed_q && !window_full;

  // A claim made in cycle c shows in claim_limit from c + 1. Its group may be
  // requested from c + 2 + FENCE_GUARD, so that ARVALID rises no earlier than
  // c + 3 + FENCE_GUARD. Entries mature in order, one per cycle at most, and
  // the oldest immature entry is compared every cycle, so the equality test
  // never misses its cycle.
  // Every claim waits out the guard, whatever OLD_TREE is, because the
  // region may have been answered OLD or NEW just before the job started.
  assign mature = (mature_q != write_q) && (deadline_q[mature_q[3:0]] == now_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q <= '0;
      wait_q <= '0;
    end else begin
      now_q <= now_q + 12'd1;
      wait_q <= {1'b0, guard} + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      mature_q <= '0;
      read_q <= '0;
      group_q <= '0;
      all_claimed_q <= 1'b0;
      claim_limit_q <= '0;
      for (int i = 0; i < Depth; i++) begin
        deadline_q[i] <= '0;
      end
    end else if (start) begin
      write_q <= '0;
      mature_q <= '0;
      read_q <= '0;
      group_q <= '0;
      all_claimed_q <= 1'b0;
      claim_limit_q <= {1'b0, start_base};
    end else begin
      if (claim) begin
        deadline_q[write_q[3:0]] <= now_q + wait_q;
        write_q <= write_q + 5'd1;
        group_q <= group_q + 21'd1;
        all_claimed_q <= last_group;
        claim_limit_q[40:9] <= claim_limit_q[40:9] + 32'd1;
      end
      if (mature) begin
        mature_q <= mature_q + 5'd1;
      end
      if (consume) begin
        read_q <= read_q + 5'd1;
      end
    end
  end

  assign head_ready = mature_q != read_q;
  assign claim_limit = claim_limit_q;

  // CHECKS
`ifndef SYNTHESIS
  // The synchronized reset can start high, so checks wait until it has acted.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!consume || head_ready)
        else $error("group read before its claim matured");
    end
  end
`endif

endmodule
