// Self-checking testbench of the hash unit against reference KMAC128 vectors.
module hash_unit_tb;

  parameter int LANES = 2;
  parameter string VECTORS = "vectors";

  localparam int MESSAGES = 24;
  localparam int KEYS = 2;
  localparam int LATENCY = 26;
  localparam int LANE_PERIOD = 25;
  localparam int KEY_LOAD_CYCLES = 53;

  // VECTORS
  logic [255:0]  keys     [KEYS];
  logic [1599:0] held     [KEYS];
  logic [583:0]  messages [MESSAGES];
  logic [63:0]   digests  [KEYS*MESSAGES];

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         msg_valid = 1'b0;
  logic         msg_ready;
  logic [583:0] msg_block = '0;
  logic         digest_valid;
  logic [63:0]  digest;
  logic         key_load = 1'b0;
  logic [255:0] key = '0;
  logic         key_clear = 1'b0;
  logic         key_busy;
  logic         key_ready;
  logic         busy;

  itr_hash_unit #(.LANES(LANES)) dut (.*);

  always #5 clk = ~clk;

  // LANE PROBES
  logic [1599:0] lane_state [LANES];
  logic [1599:0] lane_held  [LANES];
  logic          lane_running [LANES];
  logic          lane_finish  [LANES];
  logic [LANES-1:0] finishing;

  for (genvar i = 0; i < LANES; i++) begin : g_probe
    assign lane_state[i]   = dut.g_lane[i].u_lane.state_q;
    assign lane_held[i]    = dut.g_lane[i].u_lane.held_q;
    assign lane_running[i] = dut.g_lane[i].u_lane.running_q;
    assign lane_finish[i]  = dut.g_lane[i].u_lane.finish_q;
    assign finishing[i]    = dut.g_lane[i].u_lane.finish_q;
  end

  // SCOREBOARD
  typedef struct {
    int message;
    int key;
    longint cycle;
  } node_t;

  node_t  expected [$];
  longint cycle = 0;
  longint transfer_cycle [$];
  int     errors = 0;
  int     digests_seen = 0;
  int     current_key = 0;
  int     current_message = 0;
  int     dropped = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (digest_valid) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected digest %h", digest));
        end else begin
          node_t node;
          node = expected.pop_front();
          digests_seen++;
          if (digest !== digests[node.key*MESSAGES + node.message]) begin
            fail($sformatf("message %0d key %0d: digest %h, expected %h", node.message, node.key,
                           digest, digests[node.key*MESSAGES + node.message]));
          end
          if (cycle - node.cycle != longint'(LATENCY)) begin
            fail($sformatf("message %0d: digest after %0d cycles", node.message, cycle - node.cycle));
          end
        end
      end
      if (msg_valid && msg_ready) begin
        node_t node;
        node.message = current_message;
        node.key = current_key;
        node.cycle = cycle;
        expected.push_back(node);
        transfer_cycle.push_back(cycle);
      end
      if (key_clear) begin
        dropped += expected.size();
        expected.delete();
      end

      // Every idle lane holds zeros.
      for (int i = 0; i < LANES; i++) begin
        if (!lane_running[i] && !lane_finish[i] && lane_state[i] != '0) begin
          fail($sformatf("idle lane %0d holds a nonzero state", i));
        end
      end
      if (key_busy && msg_ready) begin
        fail("message accepted during a key load");
      end
      if ($isunknown({msg_ready, digest_valid, key_busy, key_ready, busy})) begin
        fail("unknown control output");
      end
    end
  end

  // STEPS
  task automatic reset_unit();
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic check_zero(input string where);
    for (int i = 0; i < LANES; i++) begin
      if (lane_state[i] != '0) fail($sformatf("%s: lane %0d state not zero", where, i));
      if (lane_held[i] != '0) fail($sformatf("%s: lane %0d held copy not zero", where, i));
    end
    if (dut.key_q != '0) fail($sformatf("%s: key register not zero", where));
    if (key_ready || key_busy || busy) fail($sformatf("%s: unit not idle", where));
  endtask

  task automatic load_key(input int index);
    longint start;
    @(negedge clk);
    key = keys[index];
    key_load = 1'b1;
    start = cycle;
    @(negedge clk);
    key_load = 1'b0;
    key = '0;
    if (!key_busy) fail("key_busy low after key_load");
    while (!key_ready) begin
      @(negedge clk);
      if (cycle - start > 200) begin
        fail("key load does not end");
        break;
      end
    end
    if (cycle - start != longint'(KEY_LOAD_CYCLES)) begin
      fail($sformatf("key load took %0d cycles", cycle - start));
    end
    if (key_busy) fail("key_busy high with key_ready");
    for (int i = 0; i < LANES; i++) begin
      if (lane_held[i] != held[index]) fail($sformatf("lane %0d held copy differs for key %0d", i, index));
    end
    if (dut.key_q != '0) fail("key register kept after the key load");
    current_key = index;
  endtask

  // Inputs change only at the falling edge. msg_ready depends on registers
  // alone, so its value after the edge decides the transfer.
  task automatic send(input int first, input int count, input bit gaps);
    int sent = 0;
    while (sent < count) begin
      @(negedge clk);
      msg_valid = gaps ? ($urandom_range(0, 3) == 0) : 1'b1;
      msg_block = messages[first + sent];
      current_message = first + sent;
      #1;
      if (msg_valid && msg_ready) sent++;
    end
    @(negedge clk);
    msg_valid = 1'b0;
    msg_block = '0;
  endtask

  task automatic drain();
    int wait_cycles = 0;
    while ((busy || expected.size() != 0 || digest_valid) && wait_cycles < 200) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (expected.size() != 0) fail($sformatf("%0d digests missing", expected.size()));
    repeat (3) @(negedge clk);
  endtask

  task automatic check_full_rate(input int count);
    for (int i = LANES; i < count; i++) begin
      longint step = transfer_cycle[i] - transfer_cycle[i - LANES];
      if (step != longint'(LANE_PERIOD)) fail($sformatf("lane reused after %0d cycles at message %0d", step, i));
    end
    for (int i = 1; i < LANES && i < count; i++) begin
      if (transfer_cycle[i] - transfer_cycle[i-1] != 1) fail("lanes not filled back to back");
    end
  endtask

  task automatic pulse_clear();
    @(negedge clk);
    key_clear = 1'b1;
    @(negedge clk);
    key_clear = 1'b0;
  endtask

  // TEST SEQUENCE
  initial begin
    $readmemh({VECTORS, "/keys.hex"}, keys);
    $readmemh({VECTORS, "/held.hex"}, held);
    $readmemh({VECTORS, "/messages.hex"}, messages);
    $readmemh({VECTORS, "/digests.hex"}, digests);

    reset_unit();
    @(negedge clk);
    check_zero("after reset");

    // Back to back at full rate, first key
    load_key(0);
    transfer_cycle.delete();
    send(0, 12, 1'b0);
    drain();
    check_full_rate(12);
    for (int i = 0; i < LANES; i++) begin
      if (lane_held[i] != held[0]) fail($sformatf("lane %0d held copy lost", i));
    end

    // Random gaps
    send(12, 12, 1'b1);
    drain();

    // Second key, full rate
    load_key(1);
    transfer_cycle.delete();
    send(0, 24, 1'b0);
    drain();
    check_full_rate(24);

    // Fewer nodes than lanes, then more
    send(3, 1, 1'b0);
    drain();
    send(4, LANES + 1, 1'b0);
    drain();

    // Key clear with nodes in flight
    dropped = 0;
    fork
      send(5, 2 * LANES, 1'b0);
      begin
        repeat (LATENCY + 4) @(negedge clk);
        pulse_clear();
      end
    join
    check_zero("after key clear mid-node");
    if (dropped != LANES) fail($sformatf("%0d nodes in flight at key clear, expected %0d", dropped, LANES));
    repeat (LATENCY + 10) @(negedge clk);
    check_zero("after key clear settles");

    // Key clear in the finish cycle drops that digest
    load_key(0);
    dropped = 0;
    send(7, 1, 1'b0);
    wait (finishing != 0);
    @(negedge clk);
    key_clear = 1'b1;
    @(negedge clk);
    key_clear = 1'b0;
    check_zero("after key clear in the finish cycle");
    if (dropped != 1) fail("finishing node not in flight at key clear");
    repeat (4) @(negedge clk);

    // Key clear in a transfer cycle
    load_key(1);
    dropped = 0;
    @(negedge clk);
    msg_valid = 1'b1;
    msg_block = messages[10];
    current_message = 10;
    key_clear = 1'b1;
    #1;
    if (!msg_ready) fail("no transfer offered with the key clear");
    @(negedge clk);
    msg_valid = 1'b0;
    key_clear = 1'b0;
    check_zero("after key clear in a transfer cycle");
    if (dropped != 1) fail("transfer in the key clear cycle not seen");
    repeat (LATENCY + 4) @(negedge clk);

    // Key clear as the first prefix permutation ends
    @(negedge clk);
    key = keys[0];
    key_load = 1'b1;
    @(negedge clk);
    key_load = 1'b0;
    key = '0;
    wait (lane_finish[0]);
    @(negedge clk);
    key_clear = 1'b1;
    @(negedge clk);
    key_clear = 1'b0;
    check_zero("after key clear as a permutation ends");
    repeat (4) @(negedge clk);

    // Key clear during a key load
    @(negedge clk);
    key = keys[1];
    key_load = 1'b1;
    @(negedge clk);
    key_load = 1'b0;
    key = '0;
    repeat (30) @(negedge clk);
    pulse_clear();
    check_zero("after key clear during key load");

    // Recovery after clear, then reset in mid-traffic
    load_key(1);
    send(8, 2 * LANES, 1'b0);
    drain();
    fork
      send(9, LANES, 1'b0);
    join_none
    repeat (LANES + 10) @(negedge clk);
    disable fork;
    msg_valid = 1'b0;
    rst_n = 1'b0;
    expected.delete();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check_zero("after reset in mid-traffic");

    // Scan enable opens every gate
    scan_en = 1'b1;
    repeat (4) @(negedge clk);
    if (!dut.g_lane[0].u_lane.u_state_gate.u_icg.open_q) fail("state gate closed with scan_en");
    scan_en = 1'b0;
    repeat (4) @(negedge clk);
    if (dut.g_lane[0].u_lane.u_state_gate.u_icg.open_q) fail("state gate open while idle");

    if (digests_seen == 0) fail("no digests checked");
    if (errors == 0) begin
      $display("PASS hash unit LANES=%0d, %0d digests checked", LANES, digests_seen);
    end else begin
      $display("FAIL hash unit LANES=%0d, %0d errors", LANES, errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL hash unit LANES=%0d, time-out", LANES);
    $finish;
  end

endmodule
