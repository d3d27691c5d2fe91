// KMAC128 node hashing on LANES Keccak lanes that take messages in turn.
module itr_hash_unit #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         msg_valid,
  output logic         msg_ready,
  input  logic [583:0] msg_block,
  output logic         digest_valid,
  output logic [63:0]  digest,
  input  logic         key_load,
  input  logic [255:0] key,
  input  logic         key_clear,
  output logic         key_busy,
  output logic         key_ready,
  output logic         busy
);

  // PADDING AND PREFIX BYTES
  // Bytes 73 to 75 and 167 of a node block: right_encode(64), then the cSHAKE
  // padding. The two prefix blocks are given from byte 0, little-endian.
  localparam logic [23:0] NODE_TAIL  = 24'h04_01_40;
  localparam logic [7:0]  NODE_LAST  = 8'h80;
  localparam logic [79:0] NAME_BLOCK = 80'h00_01_43_41_4D_4B_20_01_A8_01;
  localparam logic [39:0] KEY_HEADER = 40'h00_01_02_A8_01;

  logic [LANES-1:0] turn_q;
  logic [LANES-1:0] turn_next;
  logic [LANES-1:0] turn_rotated;
  logic             msg_ready_q;
  logic             msg_ready_next;
  logic             msg_transfer;
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_running;
  logic [LANES-1:0] lane_running_next;
  logic [LANES-1:0] lane_finish;
  logic [63:0]      lane0 [LANES];
  logic             key_busy_q;
  logic             key_busy_next;
  logic             key_second_q;  // second prefix block in progress
  logic             key_start_q;
  logic             key_ready_q;
  logic             key_step_done;
  logic             key_done;
  logic             key_enable;
  logic             key_gclk;
  logic [255:0]     key_q;
  logic [1343:0]    block;
  logic             node_finish;
  logic [63:0]      finish_lane0;
  logic             digest_valid_q;
  logic [63:0]      digest_q;

  // MESSAGE ACCEPTANCE
  // Ready is registered, computed from the next cycle's turn, lane and key
  // state, because it enables the loader's whole message register.
  assign msg_transfer = msg_valid && msg_ready_q;

  if (LANES == 1) begin : g_single
    assign turn_rotated = turn_q;
  end else begin : g_rotate
    assign turn_rotated = {turn_q[LANES-2:0], turn_q[LANES-1]};
  end

  assign turn_next = msg_transfer ? turn_rotated : turn_q;

  assign msg_ready_next = |(turn_next & ~lane_running_next) && !key_busy_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q      <= LANES'(1);
      msg_ready_q <= 1'b0;
    end else begin
      turn_q      <= turn_next;
      msg_ready_q <= msg_ready_next;
    end
  end

  // KEY LOAD SEQUENCE
  // Both prefix permutations run on every lane at once. The first result is
  // kept in the held copies, which then absorb the key block.
  assign key_step_done = key_busy_q && lane_finish[0];
  assign key_done      = key_step_done && key_second_q;
  assign key_busy_next = !key_clear && (key_load || (key_busy_q && !key_done));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_busy_q   <= 1'b0;
      key_second_q <= 1'b0;
      key_start_q  <= 1'b0;
      key_ready_q  <= 1'b0;
    end else if (key_clear) begin
      key_busy_q   <= 1'b0;
      key_second_q <= 1'b0;
      key_start_q  <= 1'b0;
      key_ready_q  <= 1'b0;
    end else if (key_load) begin
      key_busy_q   <= 1'b1;
      key_second_q <= 1'b0;
      key_start_q  <= 1'b1;
      key_ready_q  <= 1'b0;
    end else begin
      key_start_q <= key_step_done && !key_second_q;
      if (key_step_done) begin
        key_second_q <= 1'b1;
      end
      if (key_done) begin
        key_busy_q   <= 1'b0;
        key_second_q <= 1'b0;
        key_ready_q  <= 1'b1;
      end
    end
  end

  // KEY REGISTER
  // The key is kept only until the key block has been loaded.
  assign key_enable = !rst_n || key_clear || key_load || key_done;

  itr_clock_gate u_key_gate (
    .clk     (clk),
    .enable  (key_enable),
    .scan_en (scan_en),
    .gclk    (key_gclk)
  );

  always_ff @(posedge key_gclk) begin
    if (!rst_n) begin
      key_q <= '0;
    end else if (key_load && !key_clear) begin
      key_q <= key;
    end else begin
      key_q <= '0;
    end
  end

  // BLOCK TO ABSORB
  always_comb begin
    block = '0;
    if (!key_busy_q) begin
      block[583:0]       = msg_block;
      block[8*73 +: 24]  = NODE_TAIL;
      block[8*167 +: 8]  = NODE_LAST;
    end else if (!key_second_q) begin
      block[79:0]        = NAME_BLOCK;
    end else begin
      block[39:0]        = KEY_HEADER;
      block[40 +: 256]   = key_q;
    end
  end

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_start[i] = (msg_transfer && turn_q[i]) || key_start_q;

    itr_hash_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .start        (lane_start[i]),
      .block        (block),
      .clear        (key_clear),
      .held_clear   (key_load),
      .key_busy     (key_busy_q),
      .running      (lane_running[i]),
      .running_next (lane_running_next[i]),
      .finish       (lane_finish[i]),
      .lane0        (lane0[i])
    );
  end

  // DIGEST REGISTER
  assign node_finish = |lane_finish && !key_busy_q;

  always_comb begin
    finish_lane0 = '0;
    for (int i = 0; i < LANES; i++) begin
      finish_lane0 = finish_lane0 | (lane0[i] & {64{lane_finish[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      digest_valid_q <= 1'b0;
      digest_q       <= '0;
    end else begin
      digest_valid_q <= node_finish && !key_clear;
      if (node_finish) begin
        digest_q <= finish_lane0;
      end
    end
  end

  // OUTPUTS
  assign msg_ready    = msg_ready_q;
  assign digest_valid = digest_valid_q;
  assign digest       = digest_q;
  assign key_busy     = key_busy_q;
  assign key_ready    = key_ready_q;
  assign busy         = (|lane_running || |lane_finish) && !key_busy_q;

`ifndef SYNTHESIS
  // The synchronized reset can start high, so checks wait until it has acted.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // READY ONLY FOR A FREE LANE
  assert property (@(posedge clk) !rst_n || !reset_seen || !msg_ready_q || (|(turn_q & ~lane_running) && !key_busy_q))
    else $error("hash unit ready for a busy lane");

  // KEY LOAD ONLY WHEN IDLE
  assert property (@(posedge clk) !rst_n || !reset_seen || !key_load || (!busy && !key_busy_q && !msg_transfer))
    else $error("key load while the hash unit is busy");

`endif

endmodule
