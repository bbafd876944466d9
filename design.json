{
  "top": "grackle_bist",
  "files": [
    "rtl/gb_pkg.sv",
    "rtl/gb_clock_gate.sv",
    "rtl/gb_sync.sv",
    "rtl/gb_reset_sync.sv",
    "rtl/gb_sram_sp.sv",
    "rtl/gb_mbist_collar.sv",
    "rtl/gb_list_store.sv",
    "rtl/gb_seed_store.sv",
    "rtl/gb_fail_log.sv",
    "rtl/gb_march_engine.sv",
    "rtl/gb_lbist_ctrl.sv",
    "rtl/gb_sequencer.sv",
    "rtl/gb_macro_owner.sv",
    "rtl/gb_boot_port.sv",
    "rtl/gb_tile_repeater.sv",
    "rtl/gb_reg_bank.sv",
    "rtl/gb_ahb_bridge.sv",
    "rtl/gb_tap.sv",
    "rtl/gb_mbist_ctrl.sv",
    "rtl/grackle_bist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grackle_bist_tb",
    "files": [
      "tb/gb_collar_model.sv",
      "tb/gb_cpu_chains.sv",
      "tb/grackle_bist_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=boot",
      "+test=regs",
      "+test=sequencing",
      "+test=fail_logs",
      "+test=logic",
      "+test=mbist",
      "+test=resets",
      "+test=mbist +seed=2",
      "+test=resets +seed=2",
      "+test=mbist +seed=3",
      "+test=resets +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/gb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/grackle_bist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_march_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
