{
  "top": "lpm_slice",
  "files": [
    "build/eco/src/rtl/lpm_clock_gate.sv",
    "build/eco/src/rtl/lpm_sync.sv",
    "build/eco/src/rtl/lpm_reset_sync.sv",
    "build/eco/src/rtl/lpm_match_ram.sv",
    "build/eco/src/rtl/lpm_nexthop_ram.sv",
    "build/eco/src/rtl/lpm_key_ingress.sv",
    "build/eco/src/rtl/lpm_match_bank.sv",
    "build/eco/src/rtl/lpm_bank_encode.sv",
    "build/eco/src/rtl/lpm_result.sv",
    "build/eco/src/rtl/lpm_update.sv",
    "build/eco/src/rtl/lpm_reg_port.sv",
    "build/eco/src/rtl/lpm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.740, "target_ns": 0.740},
    {"port": "mgmt_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "mgmt_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lpm_slice_tb",
    "files": ["build/eco/src/tb/lpm_model.sv", "build/eco/src/tb/lpm_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=updates",
      "+test=full",
      "+test=columns",
      "+test=error",
      "+test=core_reset",
      "+test=core_clock_stop",
      "+test=mgmt_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=miss",
      "+test=miss_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/lpm_model.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lookups_per_kcycle", "claimed": 1000},
  "lineage": {"kind": "own", "documents": ["G. Wang and N.-F. Tzeng, TCAM-Based Forwarding Engine with Minimum Independent Prefix Set (MIPS) for Fast Updating"]}
}
