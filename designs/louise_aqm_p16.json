{
  "top": "louise_aqm",
  "files": [
    "rtl/config/aqm_config_p16.sv",
    "rtl/aqm_pkg.sv",
    "rtl/aqm_sync.sv",
    "rtl/aqm_clock_gate.sv",
    "rtl/aqm_sram_1r1w.sv",
    "rtl/aqm_lfsr.sv",
    "rtl/aqm_threshold.sv",
    "rtl/aqm_dequeue.sv",
    "rtl/aqm_port_count.sv",
    "rtl/aqm_queue_state.sv",
    "rtl/aqm_lane.sv",
    "rtl/aqm_ingress.sv",
    "rtl/aqm_profiles.sv",
    "rtl/aqm_axi.sv",
    "rtl/aqm_regs.sv",
    "rtl/aqm_shared.sv",
    "rtl/louise_aqm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "louise_aqm_tb",
    "files": [
      "tb/config/louise_aqm_tb_config_p16.sv",
      "model/fakeregfile_128x64.sv",
      "model/aqm_model_pkg.sv",
      "tb/louise_aqm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=ordering +period_ns=1.0",
      "+test=config +period_ns=1.0",
      "+test=core_reset +period_ns=1.0",
      "+test=axi +period_ns=1.0",
      "+test=axi_phase +period_ns=1.0",
      "+test=resets +random_start +verilator+rand+reset+2 +verilator+seed+7 +period_ns=1.0",
      "+test=resets +random_start +together +verilator+rand+reset+2 +verilator+seed+8 +period_ns=1.0",
      "+test=fields +period_ns=1.0",
      "+test=random +seed=1 +rounds=2 +period_ns=1.0",
      "+test=random +seed=3 +random_start +verilator+rand+reset+2 +verilator+seed+3 +period_ns=1.0",
      "+test=scan_capture +period_ns=1.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aqm_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/louise_aqm/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
