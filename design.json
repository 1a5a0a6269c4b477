{
  "top": "haarlem_alf",
  "files": [
    "rtl/alf_clock_gate.sv",
    "rtl/alf_reset_sync.sv",
    "rtl/alf_sram_256x256.sv",
    "rtl/alf_sram_256x128.sv",
    "rtl/alf_sram_128x64.sv",
    "rtl/alf_axil_slave.sv",
    "rtl/alf_regs.sv",
    "rtl/alf_set_store.sv",
    "rtl/alf_cand_table.sv",
    "rtl/alf_stat_ingest.sv",
    "rtl/alf_stat_store.sv",
    "rtl/alf_sequencer.sv",
    "rtl/alf_lane.sv",
    "rtl/alf_cost.sv",
    "rtl/alf_decision.sv",
    "rtl/alf_pass_through.sv",
    "rtl/haarlem_alf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "haarlem_alf_tb",
    "files": [
      "tb/haarlem_alf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=ring",
      "+test=window",
      "+test=boundaries",
      "+test=axi_traffic",
      "+test=random_a +seed=1",
      "+test=random_b +seed=2 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_core",
      "+test=reset_cfg_fab",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7",
      "+test=workload",
      "+test=ties"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/alf_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
