{
  "top": "loddon_itr",
  "files": [
    "rtl/itr_axi_master.sv",
    "rtl/itr_claim_window.sv",
    "rtl/itr_clock_gate.sv",
    "rtl/itr_cmd_receiver.sv",
    "rtl/itr_core.sv",
    "rtl/itr_fence_tracker.sv",
    "rtl/itr_hash_lane.sv",
    "rtl/itr_hash_unit.sv",
    "rtl/itr_job_check.sv",
    "rtl/itr_job_ctrl.sv",
    "rtl/itr_keccak_round.sv",
    "rtl/itr_level_assembler.sv",
    "rtl/itr_node_loader.sv",
    "rtl/itr_parent_addr.sv",
    "rtl/itr_regs.sv",
    "rtl/itr_reset_sync.sv",
    "rtl/itr_sram_256x64.sv",
    "rtl/itr_sram_64x256.sv",
    "rtl/loddon_itr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "loddon_itr_tb",
    "files": [
      "tb/itr_tb_pkg.sv",
      "tb/itr_tb_kmac_pkg.sv",
      "tb/itr_tb_axi_memory.sv",
      "tb/itr_tb_axil_driver.sv",
      "tb/itr_tb_key_manager.sv",
      "tb/itr_tb_fence_driver.sv",
      "tb/itr_tb_scoreboard.sv",
      "tb/loddon_itr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=fence +seed=2",
      "+test=zeroing +seed=3",
      "+test=errors +seed=4",
      "+test=keys +seed=5",
      "+test=limits +seed=6",
      "+test=resets +seed=7",
      "+test=crossing +seed=8",
      "+test=stall +seed=9",
      "+test=registers +seed=10",
      "+test=vectors +seed=11",
      "+test=fence +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tree.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_node",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "ITR_LANES": "2"
  }
}