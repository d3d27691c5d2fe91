// Core side of the command crossing from the configuration domain.
module itr_cmd_receiver (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_rst_n,               // configuration domain's synchronized reset
  input  logic       cmd_toggle,
  input  logic [2:0] cmd_code,
  output logic       cmd_start,
  output logic       cmd_abort,
  output logic       cmd_key_load,
  output logic       cmd_key_clear,
  output logic       rst_n_delayed            // rst_n one core cycle late
);

  localparam logic [2:0] CodeStart    = 3'd1;
  localparam logic [2:0] CodeAbort    = 3'd2;
  localparam logic [2:0] CodeKeyLoad  = 3'd3;
  localparam logic [2:0] CodeKeyClear = 3'd4;

  logic seen_toggle_q;
  logic start_q;
  logic abort_q;
  logic key_load_q;
  logic key_clear_q;
  logic rst_n_delayed_q;
  logic new_command;

  assign new_command = cmd_toggle != seen_toggle_q;

  // TOGGLE COMPARE
  // While either side is in reset the toggle is copied, not compared, so the
  // end of a reset never looks like a command.
  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_rst_n) begin
      seen_toggle_q <= cmd_toggle;
      start_q <= 1'b0;
      abort_q <= 1'b0;
      key_load_q <= 1'b0;
      key_clear_q <= 1'b0;
    end else begin
      seen_toggle_q <= cmd_toggle;
      start_q <= new_command && (cmd_code == CodeStart);
      abort_q <= new_command && (cmd_code == CodeAbort);
      key_load_q <= new_command && (cmd_code == CodeKeyLoad);
      key_clear_q <= new_command && (cmd_code == CodeKeyClear);
    end
  end

  assign cmd_start = start_q;
  assign cmd_abort = abort_q;
  assign cmd_key_load = key_load_q;
  assign cmd_key_clear = key_clear_q;

  // RESET AGE
  // Core flops show reset values from one cycle after rst_n falls until one
  // cycle after it rises, which is the window this copy covers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rst_n_delayed_q <= 1'b0;
    end else begin
      rst_n_delayed_q <= 1'b1;
    end
  end

  assign rst_n_delayed = rst_n_delayed_q;

endmodule
