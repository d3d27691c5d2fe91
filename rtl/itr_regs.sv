// AXI4-Lite register block on cfg_clk with the core event receivers.
module itr_regs #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,            // core domain's synchronized reset
  input  logic         core_rst_n_delayed,    // the same, one core cycle late

  // AXI4-LITE
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // COMMANDS
  output logic         cmd_toggle,
  output logic [2:0]   cmd_code,

  // CONFIGURATION
  output logic         cfg_zero,
  output logic         cfg_old_tree,
  output logic [39:0]  cfg_region_base,
  output logic [3:0]   cfg_height,
  output logic [319:0] cfg_level_base,
  output logic [10:0]  cfg_fence_guard,
  output logic [1:0]   fence_below,
  output logic [1:0]   fence_above,

  // CORE STATUS
  input  logic         job_busy,
  input  logic         job_done,
  input  logic         job_error,
  input  logic [3:0]   job_error_code,
  input  logic [3:0]   cmd_error_code,
  input  logic         cmd_reject_toggle,
  input  logic         done_toggle,
  input  logic         error_toggle,
  input  logic         key_toggle,
  input  logic         key_valid_state,
  input  logic         key_busy,
  input  logic [63:0]  root,
  input  logic [31:0]  node_count,
  input  logic         job_seq_toggle,
  input  logic [39:0]  job_region_base,
  input  logic [40:0]  job_region_end,
  input  logic [3:0]   job_height,

  // FENCE SHADOW
  output logic         shadow_seq,
  output logic [39:0]  shadow_base,
  output logic [40:0]  shadow_end,
  output logic         released
);

  localparam logic [2:0] CodeStart    = 3'd1;
  localparam logic [2:0] CodeAbort    = 3'd2;
  localparam logic [2:0] CodeKeyLoad  = 3'd3;
  localparam logic [2:0] CodeKeyClear = 3'd4;

  // Word addresses
  localparam logic [9:0] AddrId         = 10'h000;
  localparam logic [9:0] AddrCtrl       = 10'h001;
  localparam logic [9:0] AddrMode       = 10'h002;
  localparam logic [9:0] AddrStatus     = 10'h003;
  localparam logic [9:0] AddrErrorCode  = 10'h004;
  localparam logic [9:0] AddrRegionLo   = 10'h005;
  localparam logic [9:0] AddrRegionHi   = 10'h006;
  localparam logic [9:0] AddrHeight     = 10'h007;
  localparam logic [9:0] AddrLevelFirst = 10'h008;
  localparam logic [9:0] AddrFenceBelow = 10'h018;
  localparam logic [9:0] AddrFenceAbove = 10'h019;
  localparam logic [9:0] AddrFenceGuard = 10'h01A;
  localparam logic [9:0] AddrRootLo     = 10'h01C;
  localparam logic [9:0] AddrRootHi     = 10'h01D;
  localparam logic [9:0] AddrIrqStatus  = 10'h01E;
  localparam logic [9:0] AddrIrqEnable  = 10'h01F;
  localparam logic [9:0] AddrNodeCount  = 10'h020;

  localparam logic [31:0] IdValue = {16'h1DD0, 8'h01, 4'h0, 4'(LANES)};

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                              input logic [31:0] new_value,
                                              input logic [3:0]  strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  function automatic logic [1:0] fence_code(input logic [1:0] value);
    return (value == 2'b11) ? 2'b00 : value;
  endfunction

  // WRITE CHANNEL
  // AW and W are held separately, and the write is taken in the cycle in
  // which the second of them arrives.
  logic        aw_full_q;
  logic [9:0]  aw_addr_q;
  logic        w_full_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        bvalid_q;
  logic        aw_fire;
  logic        w_fire;
  logic        write_take;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;

  assign s_axil_awready = rst_n && !aw_full_q && !bvalid_q;
  assign s_axil_wready = rst_n && !w_full_q && !bvalid_q;
  assign aw_fire = s_axil_awvalid && s_axil_awready;
  assign w_fire = s_axil_wvalid && s_axil_wready;
  assign write_take = (aw_full_q || aw_fire) && (w_full_q || w_fire);
  assign write_addr = aw_full_q ? aw_addr_q : s_axil_awaddr[11:2];
  assign write_data = w_full_q ? w_data_q : s_axil_wdata;
  assign write_strb = w_full_q ? w_strb_q : s_axil_wstrb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full_q <= 1'b0;
      aw_addr_q <= 10'd0;
      w_full_q <= 1'b0;
      w_data_q <= 32'd0;
      w_strb_q <= 4'd0;
      bvalid_q <= 1'b0;
    end else begin
      if (write_take) begin
        aw_full_q <= 1'b0;
        w_full_q <= 1'b0;
      end else begin
        if (aw_fire) begin
          aw_full_q <= 1'b1;
          aw_addr_q <= s_axil_awaddr[11:2];
        end
        if (w_fire) begin
          w_full_q <= 1'b1;
          w_data_q <= s_axil_wdata;
          w_strb_q <= s_axil_wstrb;
        end
      end
      if (write_take) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // A response already registered when the reset arrives is withheld.
  assign s_axil_bvalid = bvalid_q && rst_n;
  assign s_axil_bresp = 2'b00;

  // COMMAND DECODE
  logic       ctrl_write;
  logic [4:0] ctrl_bits;
  logic       send_command;
  logic [2:0] send_code;
  logic       release_write;
  logic       key_clear_write;

  assign ctrl_write = write_take && (write_addr == AddrCtrl) && write_strb[0];
  assign ctrl_bits = write_data[4:0];

  // First set bit of KEY_CLEAR, ABORT, START, KEY_LOAD, RELEASE wins
  always_comb begin
    send_command = 1'b0;
    send_code = CodeStart;
    release_write = 1'b0;
    if (ctrl_bits[4]) begin
      send_command = 1'b1;
      send_code = CodeKeyClear;
    end else if (ctrl_bits[1]) begin
      send_command = 1'b1;
      send_code = CodeAbort;
    end else if (ctrl_bits[0]) begin
      send_command = 1'b1;
      send_code = CodeStart;
    end else if (ctrl_bits[3]) begin
      send_command = 1'b1;
      send_code = CodeKeyLoad;
    end else if (ctrl_bits[2]) begin
      release_write = 1'b1;
    end
  end

  assign key_clear_write = ctrl_write && ctrl_bits[4];

  logic       cmd_toggle_q;
  logic [2:0] cmd_code_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_toggle_q <= 1'b0;
      cmd_code_q <= CodeStart;
    end else if (ctrl_write && send_command) begin
      cmd_toggle_q <= !cmd_toggle_q;
      cmd_code_q <= send_code;
    end
  end

  assign cmd_toggle = cmd_toggle_q;
  assign cmd_code = cmd_code_q;

  // CONFIGURATION REGISTERS
  logic [1:0]  mode_q;
  logic        job_open_q;
  logic [39:0] region_base_q;
  logic [3:0]  height_q;
  logic [39:0] level_base_q [8];
  logic [1:0]  fence_below_q;
  logic [1:0]  fence_above_q;
  logic [10:0] fence_guard_q;
  logic [3:0]  irq_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 2'd0;
      region_base_q <= 40'd0;
      height_q <= 4'd0;
      fence_below_q <= 2'd0;
      fence_above_q <= 2'd0;
      fence_guard_q <= 11'd0;
      irq_enable_q <= 4'd0;
      for (int k = 0; k < 8; k++) begin
        level_base_q[k] <= 40'd0;
      end
    end else if (write_take) begin
      if (write_strb[0]) begin
        case (write_addr)
          AddrMode:       mode_q <= write_data[1:0];
          AddrRegionHi:   region_base_q[39:32] <= write_data[7:0];
          AddrHeight:     height_q <= write_data[3:0];
          AddrFenceBelow: fence_below_q <= fence_code(write_data[1:0]);
          AddrFenceAbove: fence_above_q <= fence_code(write_data[1:0]);
          AddrFenceGuard: fence_guard_q[7:0] <= write_data[7:0];
          AddrIrqEnable:  irq_enable_q <= write_data[3:0];
          default: ;
        endcase
      end
      if (write_strb[1] && write_addr == AddrFenceGuard) begin
        fence_guard_q[10:8] <= write_data[10:8];
      end
      if (write_addr == AddrRegionLo) begin
        region_base_q[31:0] <= merge_bytes(region_base_q[31:0], write_data, write_strb);
      end
      for (int k = 0; k < 8; k++) begin
        if (write_addr == AddrLevelFirst + 10'(2 * k)) begin
          level_base_q[k][31:0] <= merge_bytes(level_base_q[k][31:0], write_data, write_strb);
        end
        if (write_addr == AddrLevelFirst + 10'(2 * k + 1) && write_strb[0]) begin
          level_base_q[k][39:32] <= write_data[7:0];
        end
      end
    end
  end

  assign cfg_zero = mode_q[0];
  assign cfg_old_tree = mode_q[1] && !job_open_q;
  assign cfg_region_base = region_base_q;
  assign cfg_height = height_q;
  assign cfg_fence_guard = fence_guard_q;
  assign fence_below = fence_below_q;
  assign fence_above = fence_above_q;

  for (genvar k = 0; k < 8; k++) begin : g_level_base
    assign cfg_level_base[40*k +: 40] = level_base_q[k];
  end

  // CORE EVENTS
  // The receivers copy the core toggles while either domain is in reset. The
  // core side is judged by the delayed reset, which covers exactly the cycles
  // in which core flops show reset values.
  logic events_blocked;
  logic done_seen_q;
  logic error_seen_q;
  logic key_seen_q;
  logic reject_seen_q;
  logic seq_seen_q;
  logic [39:0] shadow_base_q;
  logic [40:0] shadow_end_q;
  logic [3:0] events;
  logic start_seen;
  logic height_ok;

  assign events_blocked = !core_rst_n_delayed;
  assign start_seen = !events_blocked && (job_seq_toggle != seq_seen_q);
  assign events[0] = !events_blocked && (done_toggle != done_seen_q);
  assign events[1] = !events_blocked && (error_toggle != error_seen_q);
  assign events[2] = !events_blocked && (key_toggle != key_seen_q);
  assign events[3] = !events_blocked && (cmd_reject_toggle != reject_seen_q);

  // Every seen flop follows its toggle in reset and out of it alike.
  always_ff @(posedge clk) begin
    done_seen_q <= done_toggle;
    error_seen_q <= error_toggle;
    key_seen_q <= key_toggle;
    reject_seen_q <= cmd_reject_toggle;
    seq_seen_q <= job_seq_toggle;
  end

  // A height outside 1 to 8 saves an empty region.
  assign height_ok = (job_height != 4'd0) && (job_height <= 4'd8);

  // The saved region outlives a reset of either domain alone, so that a job
  // cut by a reset keeps its region at WAIT. Power-on clears it.
  always_ff @(posedge clk) begin
    if (!rst_n && !core_rst_n) begin
      shadow_base_q <= 40'd0;
      shadow_end_q <= 41'd0;
    end else if (start_seen) begin
      shadow_base_q <= job_region_base;
      shadow_end_q <= height_ok ? job_region_end : {1'b0, job_region_base};
    end
  end

  assign shadow_seq = seq_seen_q;
  assign shadow_base = shadow_base_q;
  assign shadow_end = shadow_end_q;

  // RELEASED AND JOB-OPEN STATE
  logic released_q;
  logic release_take;

  assign release_take = ctrl_write && release_write && job_done && job_seq_toggle == seq_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_q <= 1'b0;
    end else if (!core_rst_n || !core_rst_n_delayed || start_seen || key_clear_write) begin
      released_q <= 1'b0;
    end else if (release_take) begin
      released_q <= 1'b1;
    end
  end

  // A job that passed its checks stays open until it is released. OLD_TREE
  // is masked while one is open, because its tree may be partly rewritten.
  always_ff @(posedge clk) begin
    if (!rst_n && !core_rst_n) begin
      job_open_q <= 1'b0;
    end else if (start_seen) begin
      job_open_q <= 1'b1;
    end else if (rst_n && release_take) begin
      job_open_q <= 1'b0;
    end
  end

  // START IN FLIGHT
  // BUSY reads 1 from the START write on, while the command still crosses
  // to the core, which raises its own busy within three core cycles.
  logic [1:0] start_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending_q <= 2'd0;
    end else if (ctrl_write && send_command && send_code == CodeStart) begin
      start_pending_q <= 2'd2;
    end else if (start_pending_q != 2'd0) begin
      start_pending_q <= start_pending_q - 2'd1;
    end
  end

  assign released = released_q;

  // INTERRUPTS
  logic [3:0] irq_status_q;
  logic [3:0] irq_clear;
  logic       irq_q;

  assign irq_clear = (write_take && write_addr == AddrIrqStatus && write_strb[0]) ? write_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= 4'd0;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | events;
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

  // READ CHANNEL
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;
  logic [9:0]  read_addr;
  logic        ar_fire;

  assign s_axil_arready = rst_n && !rvalid_q;
  assign ar_fire = s_axil_arvalid && s_axil_arready;
  assign read_addr = s_axil_araddr[11:2];

  always_comb begin
    read_value = 32'd0;
    case (read_addr)
      AddrId:         read_value = IdValue;
      AddrMode:       read_value = {30'd0, mode_q};
      AddrStatus:     read_value = {26'd0, released_q, key_busy, key_valid_state, job_error, job_done, job_busy || start_pending_q != 2'd0};
      AddrErrorCode:  read_value = {20'd0, cmd_error_code, 4'd0, job_error_code};
      AddrRegionLo:   read_value = region_base_q[31:0];
      AddrRegionHi:   read_value = {24'd0, region_base_q[39:32]};
      AddrHeight:     read_value = {28'd0, height_q};
      AddrFenceBelow: read_value = {30'd0, fence_below_q};
      AddrFenceAbove: read_value = {30'd0, fence_above_q};
      AddrFenceGuard: read_value = {21'd0, fence_guard_q};
      AddrRootLo:     read_value = root[31:0];
      AddrRootHi:     read_value = root[63:32];
      AddrIrqStatus:  read_value = {28'd0, irq_status_q};
      AddrIrqEnable:  read_value = {28'd0, irq_enable_q};
      AddrNodeCount:  read_value = node_count;
      default: begin
        for (int k = 0; k < 8; k++) begin
          if (read_addr == AddrLevelFirst + 10'(2 * k)) begin
            read_value = level_base_q[k][31:0];
          end
          if (read_addr == AddrLevelFirst + 10'(2 * k + 1)) begin
            read_value = {24'd0, level_base_q[k][39:32]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      if (ar_fire) begin
        rvalid_q <= 1'b1;
        rdata_q <= read_value;
      end else if (s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign s_axil_rvalid = rvalid_q && rst_n;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = 2'b00;

endmodule
