// Memory address of each parent line, in write-back order.
module itr_parent_addr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [319:0] level_base,            // LEVEL_BASE[k] at bits 40k-1:40(k-1)
  input  logic [191:0] entry_levels,          // parent level minus one, per write-back entry
  input  logic [6:0]   written_count,         // entries written, with a wrap bit
  input  logic         take,
  output logic         valid,
  output logic [6:0]   position,              // head entry, with a wrap bit
  output logic [3:0]   level,
  output logic [5:0]   slot,                  // node index modulo 64
  output logic [39:0]  addr
);

  logic [6:0]  position_q;
  logic [20:0] index_q [8];
  logic        select_q;
  logic        sum_q;
  logic        valid_q;
  logic [2:0]  level_q;
  logic [39:0] base_q;
  logic [20:0] offset_q;
  logic [39:0] addr_q;
  logic        pending;

  // Level k has at most 8^(8-k) nodes, so the upper index bits stay zero.
  function automatic logic [20:0] index_mask(input logic [2:0] level_minus_one);
    index_mask = 21'((22'd1 << (3 * (7 - 32'(level_minus_one)))) - 22'd1);
  endfunction

  assign pending = (position_q != written_count) && !select_q && !sum_q && !valid_q;

  // LEVEL, BASE, SUM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= '0;
      select_q <= 1'b0;
      sum_q <= 1'b0;
      valid_q <= 1'b0;
      level_q <= '0;
      base_q <= '0;
      offset_q <= '0;
      addr_q <= '0;
      for (int k = 0; k < 8; k++) begin
        index_q[k] <= '0;
      end
    end else if (clear) begin
      position_q <= '0;
      select_q <= 1'b0;
      sum_q <= 1'b0;
      valid_q <= 1'b0;
      for (int k = 0; k < 8; k++) begin
        index_q[k] <= '0;
      end
    end else begin
      select_q <= pending;
      if (pending) begin
        level_q <= entry_levels[3 * position_q[5:0] +: 3];
      end

      sum_q <= select_q;
      if (select_q) begin
        base_q <= level_base[40 * level_q +: 40];
        offset_q <= index_q[level_q];
      end

      if (sum_q) begin
        addr_q <= base_q + {13'd0, offset_q, 6'd0};
        valid_q <= 1'b1;
      end else if (take) begin
        valid_q <= 1'b0;
      end

      if (valid_q && take) begin
        position_q <= position_q + 7'd1;
        index_q[level_q] <= (offset_q + 21'd1) & index_mask(level_q);
      end
    end
  end

  assign valid = valid_q;
  assign position = position_q;
  assign level = {1'b0, level_q} + 4'd1;
  assign slot = offset_q[5:0];
  assign addr = addr_q;

endmodule
