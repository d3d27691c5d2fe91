// Unit testbench for itr_fence_tracker: verdict table and answer timing.
module cfg_fence_tb;

  localparam logic [1:0] Wait = 2'b00;
  localparam logic [1:0] Old  = 2'b01;
  localparam logic [1:0] New  = 2'b10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic        fence_req_valid = 1'b0;
  logic        fence_req_ready;
  logic [39:0] fence_req_addr = '0;
  logic        fence_rsp_valid;
  logic [1:0]  fence_rsp_verdict;
  logic        fence_active = 1'b0;
  logic        job_seq_toggle = 1'b0;
  logic [39:0] job_region_base = '0;
  logic [40:0] job_region_end = '0;
  logic [3:0]  job_height = '0;
  logic        job_old_tree = 1'b0;
  logic [40:0] claim_limit = '0;
  logic        shadow_seq = 1'b0;
  logic [39:0] shadow_base = '0;
  logic [40:0] shadow_end = '0;
  logic        released = 1'b0;
  logic [1:0]  fence_below = Wait;
  logic [1:0]  fence_above = Wait;

  itr_fence_tracker dut (.*);

  int errors = 0;
  int checked = 0;
  int count_by_verdict [4] = '{0, 0, 0, 0};
  int count_by_case [6] = '{0, 0, 0, 0, 0, 0};

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // REFERENCE
  // The table of the fence query port, evaluated on the state of the
  // acceptance cycle.
  function automatic logic [1:0] reference(output int table_row);
    logic        from_job;
    logic [39:0] base;
    logic [40:0] limit;
    logic [39:0] line;
    from_job = fence_active || (job_seq_toggle != shadow_seq);
    base = from_job ? job_region_base : shadow_base;
    if (!from_job) begin
      limit = shadow_end;
    end else if (job_height >= 1 && job_height <= 8) begin
      limit = {1'b0, job_region_base} + (41'd64 << (3 * job_height));
    end else begin
      limit = {1'b0, job_region_base};
    end
    line = {fence_req_addr[39:6], 6'd0};
    if (line < base) begin
      table_row = 0;
      return fence_below;
    end
    if ({1'b0, line} >= limit) begin
      table_row = 1;
      return fence_above;
    end
    if (fence_active) begin
      if ({1'b0, line} < claim_limit) begin
        table_row = 2;
        return Wait;
      end
      table_row = 3;
      return job_old_tree ? Old : Wait;
    end
    table_row = (released && job_seq_toggle == shadow_seq) ? 4 : 5;
    return (table_row == 4) ? New : Wait;
  endfunction

  // STIMULUS AND CHECK
  longint      cycle = 0;
  logic [1:0]  expected_verdict [$];
  longint      expected_cycle [$];
  int          reset_cycles = 0;

  function automatic logic [39:0] random_base();
    return {24'd0, 7'($urandom_range(0, 127)), 9'd0};
  endfunction

  always @(posedge clk) begin
    cycle++;

    // answers due this cycle
    if (!rst_n) begin
      expected_cycle.delete();
      expected_verdict.delete();
    end else if (expected_cycle.size() != 0 && expected_cycle[0] == cycle - 1) begin
      logic [1:0] verdict;
      void'(expected_cycle.pop_front());
      verdict = expected_verdict.pop_front();
      if (!fence_rsp_valid) fail("answer missing two cycles after the query");
      else if (fence_rsp_verdict != verdict)
        fail($sformatf("verdict %0d, expected %0d", fence_rsp_verdict, verdict));
      checked++;
      count_by_verdict[verdict]++;
    end else if (fence_rsp_valid) begin
      fail("answer without a query two cycles before");
    end
    if (fence_rsp_verdict == 2'b11) fail("verdict 2'b11 driven");

    // acceptance in the cycle that ends now
    if (fence_req_valid && fence_req_ready) begin
      int row;
      expected_verdict.push_back(reference(row));
      expected_cycle.push_back(cycle + 1);
      count_by_case[row]++;
    end
    if (!rst_n && fence_req_ready) fail("ready high in reset");

    // next query and state
    fence_req_valid <= ($urandom_range(0, 9) != 0);
    if ($urandom_range(0, 19) == 0) begin
      fence_req_addr <= {8'($urandom()), 32'($urandom())};
    end else begin
      fence_req_addr <= {24'd0, 16'($urandom())};
    end
    if ($urandom_range(0, 5) == 0) begin
      logic [39:0] base;
      base = random_base();
      fence_active <= $urandom_range(0, 1);
      job_region_base <= base;
      job_height <= 4'($urandom_range(0, 10));
      job_old_tree <= $urandom_range(0, 1);
      claim_limit <= {1'b0, base} + 41'($urandom_range(0, 64) * 512);
    end
    if ($urandom_range(0, 5) == 0) begin
      logic [39:0] base;
      logic [3:0]  height;
      base = random_base();
      height = 4'($urandom_range(0, 3));
      shadow_base <= base;
      shadow_end <= (height == 0) ? {1'b0, base} : {1'b0, base} + (41'd64 << (3 * height));
    end
    if ($urandom_range(0, 7) == 0) job_seq_toggle <= !job_seq_toggle;
    if ($urandom_range(0, 7) == 0) shadow_seq <= job_seq_toggle;
    if ($urandom_range(0, 3) == 0) released <= $urandom_range(0, 1);
    if ($urandom_range(0, 9) == 0) fence_below <= 2'($urandom_range(0, 2));
    if ($urandom_range(0, 9) == 0) fence_above <= 2'($urandom_range(0, 2));
  end

  // job_region_end follows the job's base and height as the core computes it
  always_comb begin
    job_region_end = {1'b0, job_region_base} + (41'd64 << (3 * (job_height > 4'd8 ? 4'd8 : job_height)));
  end

  initial begin
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (20000) @(posedge clk);
    #1;
    // reset in mid-traffic, answers in flight are dropped
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (20000) @(posedge clk);
    #1;
    $display("checked %0d answers: WAIT %0d OLD %0d NEW %0d", checked, count_by_verdict[0],
             count_by_verdict[1], count_by_verdict[2]);
    $display("rows: below %0d above %0d claimed %0d unclaimed %0d released %0d unreleased %0d",
             count_by_case[0], count_by_case[1], count_by_case[2], count_by_case[3], count_by_case[4],
             count_by_case[5]);
    for (int row = 0; row < 6; row++) begin
      if (count_by_case[row] < 100) fail($sformatf("table row %0d barely covered", row));
    end
    if (errors == 0) $display("PASS cfg_fence_tb");
    else $display("FAIL cfg_fence_tb: %0d errors", errors);
    $finish;
  end

endmodule
