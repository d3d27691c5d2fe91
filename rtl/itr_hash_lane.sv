// One Keccak-f[1600] hash lane with its own copy of the held state.
module itr_hash_lane (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          start,        // load held ^ block and run 24 rounds
  input  logic [1343:0] block,        // rate part of the block to absorb
  input  logic          clear,        // clear state, held copy and control
  input  logic          held_clear,   // clear the held copy only
  input  logic          key_busy,     // the finished permutation goes to the held copy
  output logic          running,
  output logic          running_next,
  output logic          finish,       // state holds a finished permutation
  output logic [63:0]   lane0
);

  logic [1599:0] state_q;
  logic [1599:0] held_q;
  logic [1599:0] round_out;
  logic [1599:0] state_next;
  logic [4:0]    round_q;
  logic          running_q;
  logic          finish_q;
  logic          last_round;
  logic          state_enable;
  logic          held_enable;
  logic          held_capture;
  logic          load_select;
  logic          round_select;
  logic          held_select;
  logic          state_gclk;
  logic          held_gclk;

  // ROUND CONTROL
  assign last_round   = running_q && (round_q == 5'd23);
  assign running_next = !clear && (start || (running_q && !last_round));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      finish_q  <= 1'b0;
      round_q   <= 5'd0;
    end else begin
      running_q <= running_next;
      finish_q  <= !clear && last_round;
      round_q   <= (running_q && !last_round && !clear) ? round_q + 5'd1 : 5'd0;
    end
  end

  // CLOCK GATES
  // The state gate stays open in the finish cycle, so that a lane with no
  // following node loads zeros and keeps no keyed state.
  assign state_enable = !rst_n || clear || start || running_q || finish_q;
  assign held_capture = finish_q && key_busy;
  assign held_enable  = !rst_n || clear || held_clear || held_capture;

  itr_clock_gate u_state_gate (
    .clk     (clk),
    .enable  (state_enable),
    .scan_en (scan_en),
    .gclk    (state_gclk)
  );

  itr_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (held_enable),
    .scan_en (scan_en),
    .gclk    (held_gclk)
  );

  // ROUND LOOP
  itr_keccak_round u_round (
    .state_in  (state_q),
    .round     (round_q),
    .state_out (round_out)
  );

  // The selects carry reset and clear, so that each state bit sees a single
  // AND-OR level after the round logic. A start never meets a running lane,
  // so the round select is left without it and stays off the message path.
  assign load_select  = rst_n && !clear && start;
  assign round_select = rst_n && !clear && running_q;
  assign state_next   = ({1600{load_select}} & (held_q ^ {256'd0, block}))
                      | ({1600{round_select}} & round_out);

  always_ff @(posedge state_gclk) begin
    if (!rst_n) begin
      state_q <= '0;
    end else begin
      state_q <= state_next;
    end
  end

  // HELD COPY
  assign held_select = rst_n && !clear && !held_clear && held_capture;

  always_ff @(posedge held_gclk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      held_q <= {1600{held_select}} & state_q;
    end
  end

  assign running = running_q;
  assign finish  = finish_q;
  assign lane0   = state_q[63:0];

`ifndef SYNTHESIS
  // The synchronized reset can start high, so checks wait until it has acted.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // START ONLY WHEN FREE
  assert property (@(posedge clk) !rst_n || !reset_seen || !start || !running_q)
    else $error("hash lane started while running");

`endif

endmodule
