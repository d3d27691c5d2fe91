// Fence verdicts for the inline engine's address queries.
module itr_fence_tracker (
  input  logic        clk,
  input  logic        rst_n,

  // QUERY PORT
  input  logic        fence_req_valid,
  output logic        fence_req_ready,
  input  logic [39:0] fence_req_addr,
  output logic        fence_rsp_valid,
  output logic [1:0]  fence_rsp_verdict,

  // JOB STATE
  input  logic        fence_active,
  input  logic        job_seq_toggle,
  input  logic [39:0] job_region_base,
  input  logic [40:0] job_region_end,
  input  logic [3:0]  job_height,
  input  logic        job_old_tree,
  input  logic [40:0] claim_limit,

  // CONFIGURATION DOMAIN
  input  logic        shadow_seq,
  input  logic [39:0] shadow_base,
  input  logic [40:0] shadow_end,
  input  logic        released,
  input  logic [1:0]  fence_below,
  input  logic [1:0]  fence_above
);

  localparam logic [1:0] VerdictWait = 2'b00;
  localparam logic [1:0] VerdictOld  = 2'b01;
  localparam logic [1:0] VerdictNew  = 2'b10;

  assign fence_req_ready = rst_n;

  // STATE SAMPLE
  // A START that the configuration domain has not yet saved selects the
  // job's copies and withholds the released state, so a job that ends within
  // that window never answers from the previous region.
  logic        start_unsaved;
  logic        use_job;
  logic        job_height_ok;
  logic [40:0] job_end;

  assign start_unsaved = job_seq_toggle != shadow_seq;
  assign use_job = fence_active || start_unsaved;
  assign job_height_ok = (job_height != 4'd0) && (job_height <= 4'd8);
  assign job_end = job_height_ok ? job_region_end : {1'b0, job_region_base};

  logic        query_valid_q;
  logic [33:0] query_line_q;                  // address bits 39:6
  logic [39:0] base_q;
  logic [40:0] end_q;
  logic [40:0] claim_q;
  logic        running_q;
  logic        old_tree_q;
  logic        released_q;
  logic [1:0]  below_q;
  logic [1:0]  above_q;

  // The query address goes straight into a flop because of the port budget.
  always_ff @(posedge clk) begin
    query_line_q <= fence_req_addr[39:6];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_valid_q <= 1'b0;
      base_q <= 40'd0;
      end_q <= 41'd0;
      claim_q <= 41'd0;
      running_q <= 1'b0;
      old_tree_q <= 1'b0;
      released_q <= 1'b0;
      below_q <= VerdictWait;
      above_q <= VerdictWait;
    end else begin
      query_valid_q <= fence_req_valid;
      base_q <= use_job ? job_region_base : shadow_base;
      end_q <= use_job ? job_end : shadow_end;
      claim_q <= claim_limit;
      running_q <= fence_active;
      old_tree_q <= job_old_tree;
      released_q <= released && !start_unsaved;
      below_q <= fence_below;
      above_q <= fence_above;
    end
  end

  // VERDICT
  logic [39:0] query_addr;
  logic        is_below;
  logic        is_above;
  logic        is_claimed;
  logic [1:0]  verdict;

  assign query_addr = {query_line_q, 6'd0};
  assign is_below = query_addr < base_q;
  assign is_above = {1'b0, query_addr} >= end_q;
  assign is_claimed = {1'b0, query_addr} < claim_q;

  always_comb begin
    if (is_below) begin
      verdict = below_q;
    end else if (is_above) begin
      verdict = above_q;
    end else if (running_q) begin
      verdict = (old_tree_q && !is_claimed) ? VerdictOld : VerdictWait;
    end else begin
      verdict = released_q ? VerdictNew : VerdictWait;
    end
  end

  logic       rsp_valid_q;
  logic [1:0] rsp_verdict_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_verdict_q <= VerdictWait;
    end else begin
      rsp_valid_q <= query_valid_q;
      rsp_verdict_q <= query_valid_q ? verdict : VerdictWait;
    end
  end

  assign fence_rsp_valid = rsp_valid_q;
  assign fence_rsp_verdict = rsp_verdict_q;

endmodule
