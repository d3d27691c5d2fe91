// Job controller: commands, key load, START checks, tree walk and job status.
module itr_job_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  // COMMANDS
  input  logic         cmd_start,
  input  logic         cmd_abort,
  input  logic         cmd_key_load,
  input  logic         cmd_key_clear,

  // CONFIGURATION
  input  logic         cfg_zero,
  input  logic         cfg_old_tree,
  input  logic [39:0]  cfg_region_base,
  input  logic [3:0]   cfg_height,
  input  logic [319:0] cfg_level_base,
  input  logic [10:0]  cfg_fence_guard,

  // KEY PORT
  input  logic [255:0] key_share0,
  input  logic [255:0] key_share1,
  input  logic         key_valid,

  // HASH UNIT
  output logic         hash_key_load,
  output logic [255:0] hash_key,
  output logic         hash_key_clear,
  input  logic         hash_key_busy,
  input  logic         hash_key_ready,
  input  logic         hash_busy,

  // PIPELINE
  output logic         job_init,              // first cycle with the job copies valid
  output logic         job_zero,
  output logic [319:0] job_level_base,
  output logic         walk_enable,
  output logic         group_ready,
  input  logic         group_free,
  input  logic         loader_idle,
  input  logic         assembler_idle,
  input  logic [6:0]   hashed_count,
  input  logic [6:0]   written_count,
  input  logic [191:0] entry_levels,
  input  logic         node_done,
  input  logic         root_valid,
  input  logic [63:0]  root_digest,

  // AXI MASTER
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [39:0]  rd_req_addr,
  output logic [2:0]   rd_req_slot,
  input  logic         rd_group_done,
  output logic         wr_req_valid,
  input  logic         wr_req_ready,
  output logic [39:0]  wr_req_addr,
  output logic         wr_req_zero,
  output logic [5:0]   wr_req_entry,
  input  logic         wr_entry_sent,
  input  logic [5:0]   wr_sent_entry,
  output logic         stop,
  input  logic         rd_outstanding,
  input  logic         wr_outstanding,
  input  logic         rd_error,
  input  logic         wr_error,
  input  logic         writes_pending,

  // STATUS
  output logic         job_busy,
  output logic         job_done,
  output logic         job_error,
  output logic [3:0]   job_error_code,
  output logic [3:0]   cmd_error_code,
  output logic         cmd_rejected,
  output logic         cmd_reject_toggle,
  output logic         done_toggle,
  output logic         error_toggle,
  output logic         key_toggle,
  output logic         key_valid_state,
  output logic         key_busy,
  output logic [63:0]  root,
  output logic [31:0]  node_count,
  output logic         job_seq_toggle,
  output logic         fence_active,
  output logic [39:0]  job_region_base,
  output logic [40:0]  job_region_end,
  output logic [3:0]   job_height,
  output logic         job_old_tree,
  output logic [40:0]  claim_limit
);

  localparam logic [3:0] CodeNone       = 4'd0;
  localparam logic [3:0] CodeRead       = 4'd4;
  localparam logic [3:0] CodeWrite      = 4'd5;
  localparam logic [3:0] CodeAborted    = 4'd6;
  localparam logic [3:0] CodeKeyCleared = 4'd7;
  localparam logic [3:0] CodeBusy       = 4'd8;
  localparam logic [3:0] CodeNoKey      = 4'd9;
  localparam logic [3:0] CodeKeyInvalid = 4'd10;

  typedef enum logic [1:0] {
    StateIdle,
    StateCheck,
    StateWalk,
    StateDrain
  } state_t;

  state_t state_q;

  // COMMAND AND KEY PORT REGISTERS
  // Commands run one cycle after they arrive, with the key port sampled in
  // their arrival cycle. The combined key is held for that one cycle only.
  logic         start_q;
  logic         abort_q;
  logic         key_load_q;
  logic         key_clear_q;
  logic         key_valid_q;
  logic [255:0] key_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      abort_q <= 1'b0;
      key_load_q <= 1'b0;
      key_clear_q <= 1'b0;
      key_valid_q <= 1'b0;
      key_q <= '0;
    end else begin
      start_q <= cmd_start;
      abort_q <= cmd_abort;
      key_load_q <= cmd_key_load;
      key_clear_q <= cmd_key_clear;
      key_valid_q <= key_valid;
      key_q <= cmd_key_load ? (key_share0 ^ key_share1) : 256'd0;
    end
  end

  // COMMAND DECISIONS
  logic busy_any;
  logic running;                              // check or walk
  logic start_accept;
  logic start_reject;
  logic key_load_accept;
  logic key_load_reject;
  logic abort_accept;
  logic [3:0] reject_code;

  assign busy_any = (state_q != StateIdle) || hash_key_busy;
  assign running = (state_q == StateCheck) || (state_q == StateWalk);

  assign start_accept = start_q && !busy_any && hash_key_ready;
  assign start_reject = start_q && !start_accept;
  assign key_load_accept = key_load_q && !busy_any && key_valid_q;
  assign key_load_reject = key_load_q && !key_load_accept;
  assign abort_accept = abort_q && (state_q != StateIdle);
  assign reject_code = (busy_any) ? CodeBusy : (start_q ? CodeNoKey : CodeKeyInvalid);

  assign hash_key_load = key_load_accept;
  assign hash_key = key_q;
  assign hash_key_clear = key_clear_q;

  logic [3:0] cmd_error_code_q;
  logic       cmd_rejected_q;
  logic       cmd_reject_toggle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_error_code_q <= CodeNone;
      cmd_rejected_q <= 1'b0;
      cmd_reject_toggle_q <= 1'b0;
    end else begin
      cmd_rejected_q <= start_reject || key_load_reject;
      if (start_reject || key_load_reject) begin
        cmd_error_code_q <= reject_code;
        cmd_reject_toggle_q <= !cmd_reject_toggle_q;
      end else if (start_accept || key_load_accept || key_clear_q || abort_accept) begin
        cmd_error_code_q <= CodeNone;
      end
    end
  end

  // JOB COPIES
  logic         zero_q;
  logic         old_tree_q;
  logic [39:0]  region_base_q;
  logic [40:0]  region_end_q;
  logic [3:0]   height_q;
  logic [319:0] level_base_q;
  logic [10:0]  guard_q;
  logic [40:0]  cfg_end_q;
  logic         seq_q;
  logic         init_q;

  // The region's end is formed two cycles behind the live configuration, off
  // the START path. A START runs at least three core cycles after the last
  // configuration write, because the CTRL write and the crossing come after it.
  logic [40:0] cfg_size_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_size_q <= '0;
      cfg_end_q <= '0;
    end else begin
      cfg_size_q <= (cfg_height <= 4'd8) ? (41'd64 << (3 * cfg_height)) : 41'd0;
      cfg_end_q <= {1'b0, cfg_region_base} + cfg_size_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_q <= 1'b0;
      old_tree_q <= 1'b0;
      region_base_q <= '0;
      region_end_q <= '0;
      height_q <= '0;
      level_base_q <= '0;
      guard_q <= '0;
      init_q <= 1'b0;
    end else begin
      init_q <= start_accept;
      if (start_accept) begin
        zero_q <= cfg_zero;
        old_tree_q <= cfg_old_tree && !cfg_zero;
        region_base_q <= cfg_region_base;
        region_end_q <= cfg_end_q;
        height_q <= cfg_height;
        level_base_q <= cfg_level_base;
        guard_q <= cfg_fence_guard;
      end
    end
  end

  assign job_init = init_q;
  assign job_zero = zero_q;
  assign job_level_base = level_base_q;

  // START CHECKS
  logic       check_done;
  logic [3:0] check_code;
  logic       check_pass;

  // The fence saves a job's region only once the job has passed its checks,
  // so a START that fails them leaves the saved region alone.
  assign check_pass = (state_q == StateCheck) && !abort_q && !key_clear_q && check_done && (check_code == CodeNone);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_q <= 1'b0;
    end else if (check_pass) begin
      seq_q <= !seq_q;
    end
  end

  itr_job_check u_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (init_q),
    .height      (height_q),
    .region_base (region_base_q),
    .level_base  (level_base_q),
    .done        (check_done),
    .code        (check_code)
  );

  // STOP
  // Errors, ABORT and KEY_CLEAR stop new requests in the cycle they are seen.
  logic stop_now;
  logic walking;

  assign stop_now = (state_q == StateDrain) || rd_error || wr_error
                  || (abort_q && running) || (key_clear_q && running);
  assign walking = (state_q == StateWalk) && !stop_now;
  assign stop = stop_now;
  assign walk_enable = walking;

  // CLAIMS
  logic head_ready;
  logic group_issue;

  itr_claim_window u_claims (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start_accept),
    .start_base  (cfg_region_base),
    .enable      (walking),
    .height      (height_q),
    .guard       (guard_q),
    .consume     (group_issue),
    .head_ready  (head_ready),
    .claim_limit (claim_limit)
  );

  // GROUP ISSUE
  // A group is read (or zeroed) only with a free staging slot, a mature claim
  // and write-back entries promised for every parent line that it completes:
  // one for its level 1 node and one for each low octal digit equal to 7, up
  // to H - 1 digits. The count and the promise check are registered one after
  // the other, so each issue is followed by two idle cycles.
  logic [20:0] group_q;
  logic [39:0] group_addr_q;
  logic        all_issued_q;
  logic [3:0]  slots_q;
  logic [6:0]  promised_q;
  logic        promise_ok_q;
  logic [1:0]  bubble_q;
  logic [6:0]  digit_seven;
  logic [6:0]  digit_used;
  logic [6:0]  digit_run;
  logic [3:0]  completes_q;
  logic        last_group_q;
  logic        issue_ok;
  logic        free_entry;

  always_comb begin
    logic run;
    run = 1'b1;
    for (int i = 0; i < 7; i++) begin
      digit_seven[i] = &group_q[3 * i +: 3];
      digit_used[i] = (i + 1) < 32'(height_q);
      run = run && digit_seven[i] && digit_used[i];
      digit_run[i] = run;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completes_q <= 4'd1;
      last_group_q <= 1'b0;
    end else begin
      completes_q <= 4'd1 + 4'(digit_run[0]) + 4'(digit_run[1]) + 4'(digit_run[2]) + 4'(digit_run[3])
                   + 4'(digit_run[4]) + 4'(digit_run[5]) + 4'(digit_run[6]);
      last_group_q <= &(digit_seven | ~digit_used);
    end
  end

  assign issue_ok = walking && (bubble_q == 2'b00) && !all_issued_q && head_ready
                  && (slots_q != 4'd8) && promise_ok_q;

  // PARENT WRITE ADDRESSES
  logic        parent_valid;
  logic [6:0]  parent_position;
  logic [3:0]  parent_level;
  logic [39:0] parent_addr;
  logic        parent_take;
  logic        zero_request;
  logic        wr_fire;

  itr_parent_addr u_parent_addr (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (init_q),
    .level_base    (level_base_q),
    .entry_levels  (entry_levels),
    .written_count (written_count),
    .take          (parent_take),
    .valid         (parent_valid),
    .position      (parent_position),
    .level         (parent_level),
    .slot          (),
    .addr          (parent_addr)
  );

  // REQUESTS
  // Parent writes go ahead of zero groups, because they free entries.
  assign rd_req_valid = issue_ok && !zero_q;
  assign rd_req_addr = group_addr_q;
  assign rd_req_slot = group_q[2:0];

  assign zero_request = issue_ok && zero_q && !parent_valid;
  assign wr_req_valid = walking && (parent_valid || zero_request);
  assign wr_req_addr = parent_valid ? parent_addr : group_addr_q;
  assign wr_req_zero = !parent_valid;
  assign wr_req_entry = parent_position[5:0];
  assign wr_fire = wr_req_valid && wr_req_ready;
  assign parent_take = wr_fire && parent_valid;

  assign group_issue = (rd_req_valid && rd_req_ready) || (wr_fire && !parent_valid);
  assign group_ready = zero_q ? group_issue : rd_group_done;

  // WRITE-BACK ENTRIES
  // Entries are written, hashed and sent in one order, so an entry is free
  // once both the loader and the W channel have passed it.
  logic [6:0] sent_q;
  logic [6:0] free_q;

  assign free_entry = (free_q != hashed_count) && (free_q != sent_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q <= '0;
      group_addr_q <= '0;
      all_issued_q <= 1'b0;
      slots_q <= '0;
      promised_q <= '0;
      promise_ok_q <= 1'b0;
      bubble_q <= '0;
      sent_q <= '0;
      free_q <= '0;
    end else if (init_q) begin
      group_q <= '0;
      group_addr_q <= region_base_q;
      all_issued_q <= 1'b0;
      slots_q <= '0;
      promised_q <= '0;
      promise_ok_q <= 1'b0;
      bubble_q <= '0;
      sent_q <= '0;
      free_q <= '0;
    end else begin
      bubble_q <= {bubble_q[0], group_issue};
      promise_ok_q <= (promised_q + 7'(completes_q)) <= 7'd64;
      if (group_issue) begin
        group_q <= group_q + 21'd1;
        group_addr_q[39:9] <= group_addr_q[39:9] + 31'd1;
        all_issued_q <= last_group_q;
      end
      slots_q <= slots_q + 4'(group_issue) - 4'(group_free);
      promised_q <= promised_q + (group_issue ? 7'(completes_q) : 7'd0) - 7'(free_entry);
      if (wr_entry_sent) begin
        sent_q <= sent_q + 7'd1;
      end
      if (free_entry) begin
        free_q <= free_q + 7'd1;
      end
    end
  end

  // JOB STATE
  logic        done_q;
  logic        error_q;
  logic [3:0]  error_code_q;
  logic [3:0]  cause;
  logic        root_seen_q;
  logic        root_sent_q;
  logic [63:0] root_q;
  logic [31:0] node_count_q;
  logic [1:0]  settle_q;
  logic        quiet;

  always_comb begin
    if (rd_error) begin
      cause = CodeRead;
    end else if (wr_error) begin
      cause = CodeWrite;
    end else if (key_clear_q) begin
      cause = CodeKeyCleared;
    end else begin
      cause = CodeAborted;
    end
  end

  assign quiet = !rd_outstanding && !wr_outstanding && loader_idle && assembler_idle && !hash_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= StateIdle;
      done_q <= 1'b0;
      error_q <= 1'b0;
      error_code_q <= CodeNone;
      root_seen_q <= 1'b0;
      root_sent_q <= 1'b0;
      root_q <= '0;
      node_count_q <= '0;
      settle_q <= '0;
    end else begin
      if (root_valid) begin
        root_seen_q <= 1'b1;
        root_q <= root_digest;
      end
      if (parent_take && (parent_level == height_q)) begin
        root_sent_q <= 1'b1;
      end
      if (node_done && (state_q != StateIdle)) begin
        node_count_q <= node_count_q + 32'd1;
      end

      unique case (state_q)
        StateIdle: begin
          if (start_accept) begin
            state_q <= StateCheck;
            done_q <= 1'b0;
            error_q <= 1'b0;
            error_code_q <= CodeNone;
            root_seen_q <= 1'b0;
            root_sent_q <= 1'b0;
            root_q <= '0;
            node_count_q <= '0;
          end
        end

        StateCheck: begin
          if (abort_q || key_clear_q) begin
            state_q <= StateDrain;
            error_code_q <= cause;
            settle_q <= '0;
          end else if (check_done && (check_code != CodeNone)) begin
            state_q <= StateIdle;
            error_q <= 1'b1;
            error_code_q <= check_code;
          end else if (check_done) begin
            state_q <= StateWalk;
          end
        end

        StateWalk: begin
          if (rd_error || wr_error || abort_q || key_clear_q) begin
            state_q <= StateDrain;
            error_code_q <= cause;
            settle_q <= '0;
          end else if (root_seen_q && root_sent_q && !writes_pending) begin
            state_q <= StateIdle;
            done_q <= 1'b1;
          end
        end

        StateDrain: begin
          // The outstanding flags lag a request by a cycle, so they are
          // trusted only after a few quiet cycles.
          if (!quiet) begin
            settle_q <= '0;
          end else if (settle_q != 2'd3) begin
            settle_q <= settle_q + 2'd1;
          end else begin
            state_q <= StateIdle;
            error_q <= 1'b1;
          end
        end

        default: begin
          state_q <= StateIdle;
        end
      endcase
    end
  end

  // EVENT TOGGLES
  // Each rise of DONE, ERROR or KEY_VALID flips a toggle. A level can fall
  // again one core cycle after it rose, before any cfg_clk edge has seen it.
  logic done_last_q;
  logic error_last_q;
  logic key_last_q;
  logic done_toggle_q;
  logic error_toggle_q;
  logic key_toggle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_last_q <= 1'b0;
      error_last_q <= 1'b0;
      key_last_q <= 1'b0;
      done_toggle_q <= 1'b0;
      error_toggle_q <= 1'b0;
      key_toggle_q <= 1'b0;
    end else begin
      done_last_q <= done_q;
      error_last_q <= error_q;
      key_last_q <= hash_key_ready;
      done_toggle_q <= done_toggle_q ^ (done_q && !done_last_q);
      error_toggle_q <= error_toggle_q ^ (error_q && !error_last_q);
      key_toggle_q <= key_toggle_q ^ (hash_key_ready && !key_last_q);
    end
  end

  // STATUS
  assign job_busy = state_q != StateIdle;
  assign job_done = done_q;
  assign job_error = error_q;
  assign job_error_code = error_code_q;
  assign cmd_error_code = cmd_error_code_q;
  assign cmd_rejected = cmd_rejected_q;
  assign cmd_reject_toggle = cmd_reject_toggle_q;
  assign done_toggle = done_toggle_q;
  assign error_toggle = error_toggle_q;
  assign key_toggle = key_toggle_q;
  assign key_valid_state = hash_key_ready;
  assign key_busy = hash_key_busy;
  assign root = root_q;
  assign node_count = node_count_q;
  assign job_seq_toggle = seq_q;
  assign fence_active = state_q == StateWalk;
  assign job_region_base = region_base_q;
  assign job_region_end = region_end_q;
  assign job_height = height_q;
  assign job_old_tree = old_tree_q;

  // CHECKS
`ifndef SYNTHESIS
  // The synchronized reset can start high, so checks wait until it has acted.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!wr_entry_sent || (wr_sent_entry == sent_q[5:0]))
        else $error("parent lines sent out of order");
      assert (7'(written_count - free_q) <= 7'd64)
        else $error("write-back entry reused before it was free");
      assert (promised_q <= 7'd64)
        else $error("more write-back entries promised than exist");
    end
  end
`endif

endmodule
