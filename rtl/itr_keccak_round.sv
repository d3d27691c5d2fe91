// One combinational round of Keccak-f[1600].
module itr_keccak_round (
  input  logic [1599:0] state_in,
  input  logic [4:0]    round,
  output logic [1599:0] state_out
);

  // ROTATION OFFSETS BY LANE x + 5y
  function automatic int rho(input int index);
    case (index)
      0:       return 0;
      1:       return 1;
      2:       return 62;
      3:       return 28;
      4:       return 27;
      5:       return 36;
      6:       return 44;
      7:       return 6;
      8:       return 55;
      9:       return 20;
      10:      return 3;
      11:      return 10;
      12:      return 43;
      13:      return 25;
      14:      return 39;
      15:      return 41;
      16:      return 45;
      17:      return 15;
      18:      return 21;
      19:      return 8;
      20:      return 18;
      21:      return 2;
      22:      return 61;
      23:      return 56;
      default: return 14;
    endcase
  endfunction

  logic [63:0] lane   [25];
  logic [63:0] parity [5];
  logic [63:0] effect [5];
  logic [63:0] mixed  [25];
  logic [63:0] moved  [25];
  logic [63:0] result [25];
  logic [63:0] constant;

  // THETA
  always_comb begin
    for (int i = 0; i < 25; i++) begin
      lane[i] = state_in[64*i +: 64];
    end
    for (int x = 0; x < 5; x++) begin
      parity[x] = lane[x] ^ lane[x+5] ^ lane[x+10] ^ lane[x+15] ^ lane[x+20];
    end
    for (int x = 0; x < 5; x++) begin
      effect[x] = parity[(x+4)%5] ^ {parity[(x+1)%5][62:0], parity[(x+1)%5][63]};
    end
    for (int i = 0; i < 25; i++) begin
      mixed[i] = lane[i] ^ effect[i%5];
    end
  end

  // RHO AND PI
  // Lane (x, y) moves to (y, 2x + 3y) after its rotation.
  for (genvar x = 0; x < 5; x++) begin : g_column
    for (genvar y = 0; y < 5; y++) begin : g_row
      localparam int SOURCE = x + 5*y;
      localparam int TARGET = y + 5*((2*x + 3*y) % 5);
      localparam int SHIFT = rho(SOURCE);
      if (SHIFT == 0) begin : g_straight
        assign moved[TARGET] = mixed[SOURCE];
      end else begin : g_rotate
        assign moved[TARGET] = {mixed[SOURCE][63-SHIFT:0], mixed[SOURCE][63:64-SHIFT]};
      end
    end
  end

  // ROUND CONSTANTS
  // Only bit 2^j - 1 of a round constant can be set. Word j of the table
  // marks the rounds that set it, round 0 in the lowest position.
  localparam logic [167:0] IOTA = {
    24'hBBE0CC,
    24'hD81C68,
    24'hB5D4DE,
    24'h327356,
    24'h8C7F94,
    24'h0DB916,
    24'h50F4F1
  };

  logic [23:0] round_decoded;

  always_comb begin
    round_decoded = 24'd1 << round;
    constant = '0;
    for (int j = 0; j < 7; j++) begin
      constant[(1 << j) - 1] = |(round_decoded & IOTA[24*j +: 24]);
    end
  end

  // CHI AND IOTA
  always_comb begin
    for (int y = 0; y < 5; y++) begin
      for (int x = 0; x < 5; x++) begin
        result[x+5*y] = moved[x+5*y] ^ (~moved[(x+1)%5+5*y] & moved[(x+2)%5+5*y]);
      end
    end
    result[0] = result[0] ^ constant;
    for (int i = 0; i < 25; i++) begin
      state_out[64*i +: 64] = result[i];
    end
  end

endmodule
