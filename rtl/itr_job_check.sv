// START checks of the tree height, the alignments and the address ranges.
module itr_job_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,                   // pulse, with the job copies valid
  input  logic [3:0]   height,
  input  logic [39:0]  region_base,
  input  logic [319:0] level_base,
  output logic         done,                  // pulse
  output logic [3:0]   code                   // with done: 0 or the first failed check
);

  localparam logic [3:0] CodeNone   = 4'd0;
  localparam logic [3:0] CodeHeight = 4'd1;
  localparam logic [3:0] CodeAlign  = 4'd2;
  localparam logic [3:0] CodeRange  = 4'd3;

  // Range 0 is the region, range k the node array of level k. The ranges are
  // streamed as the pairs (i, j), j >= i: the item with j = i becomes the
  // reference, the items after it are compared with it.

  // FIRST CYCLE
  logic height_ok;
  logic align_ok;

  assign height_ok = (height != 4'd0) && (height <= 4'd8);

  always_comb begin
    align_ok = region_base[8:0] == 9'd0;
    for (int k = 1; k <= 8; k++) begin
      if ((k <= 32'(height)) && (level_base[40 * (k - 1) +: 6] != 6'd0)) begin
        align_ok = 1'b0;
      end
    end
  end

  // PAIR SEQUENCE
  logic       stream_q;
  logic [3:0] first_q;
  logic [3:0] second_q;
  logic       last_item;

  assign last_item = (first_q == height) && (second_q == height);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_q <= 1'b0;
      first_q <= '0;
      second_q <= '0;
    end else if (run) begin
      stream_q <= height_ok && align_ok;
      first_q <= '0;
      second_q <= '0;
    end else if (stream_q) begin
      if (last_item) begin
        stream_q <= 1'b0;
      end else if (second_q == height) begin
        first_q <= first_q + 4'd1;
        second_q <= first_q + 4'd1;
      end else begin
        second_q <= second_q + 4'd1;
      end
    end
  end

  // STAGE A: BASE AND SIZE
  logic        a_valid_q;
  logic        a_reference_q;
  logic        a_last_q;
  logic [39:0] a_base_q;
  logic [40:0] a_size_q;
  logic [3:0]  depth;                         // levels below the range's nodes

  assign depth = (second_q == 4'd0) ? height : height - second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      a_reference_q <= 1'b0;
      a_last_q <= 1'b0;
      a_base_q <= '0;
      a_size_q <= '0;
    end else begin
      a_valid_q <= stream_q && !run;
      a_reference_q <= first_q == second_q;
      a_last_q <= last_item;
      a_base_q <= (second_q == 4'd0) ? region_base : level_base[40 * 3'(second_q - 4'd1) +: 40];
      a_size_q <= 41'd64 << (3 * depth);
    end
  end

  // STAGE B: END
  logic        b_valid_q;
  logic        b_reference_q;
  logic        b_last_q;
  logic [39:0] b_base_q;
  logic [40:0] b_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_reference_q <= 1'b0;
      b_last_q <= 1'b0;
      b_base_q <= '0;
      b_end_q <= '0;
    end else begin
      b_valid_q <= a_valid_q && !run;
      b_reference_q <= a_reference_q;
      b_last_q <= a_last_q;
      b_base_q <= a_base_q;
      b_end_q <= {1'b0, a_base_q} + a_size_q;
    end
  end

  // STAGE C: COMPARE
  logic [39:0] ref_base_q;
  logic [40:0] ref_end_q;
  logic        range_fail_q;
  logic        past_top;
  logic        overlap;

  assign past_top = b_end_q[40] && (b_end_q[39:0] != 40'd0);
  assign overlap = ({1'b0, b_base_q} < ref_end_q) && ({1'b0, ref_base_q} < b_end_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_base_q <= '0;
      ref_end_q <= '0;
      range_fail_q <= 1'b0;
    end else if (run) begin
      range_fail_q <= 1'b0;
    end else if (b_valid_q) begin
      if (b_reference_q) begin
        ref_base_q <= b_base_q;
        ref_end_q <= b_end_q;
        range_fail_q <= range_fail_q || past_top;
      end else begin
        range_fail_q <= range_fail_q || overlap;
      end
    end
  end

  // RESULT
  logic       done_q;
  logic [3:0] code_q;
  logic       finish_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      code_q <= CodeNone;
      finish_q <= 1'b0;
    end else begin
      finish_q <= b_valid_q && b_last_q && !run;
      done_q <= 1'b0;
      if (run && !height_ok) begin
        done_q <= 1'b1;
        code_q <= CodeHeight;
      end else if (run && !align_ok) begin
        done_q <= 1'b1;
        code_q <= CodeAlign;
      end else if (finish_q) begin
        done_q <= 1'b1;
        code_q <= range_fail_q ? CodeRange : CodeNone;
      end
    end
  end

  assign done = done_q;
  assign code = code_q;

endmodule
