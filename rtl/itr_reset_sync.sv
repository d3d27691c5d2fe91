// Two-flop reset synchronizer with a scan bypass.
module itr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  // The raw port is sampled like any asynchronous level, so only the first
  // stage can go metastable, in assertion as well as release.
  always_ff @(posedge clk) begin
    sync_stage1_q <= rst_n_in;
    sync_stage2_q <= sync_stage1_q;
  end

  assign rst_n_out = scan_mode ? rst_n_in : sync_stage2_q;

endmodule
