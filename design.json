{
  "top": "lpm_slice",
  "files": [
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_reset_sync.sv",
    "rtl/lpm_match_ram.sv",
    "rtl/lpm_key_ingress.sv",
    "rtl/lpm_match_bank.sv",
    "rtl/lpm_bank_encode.sv",
    "rtl/lpm_result.sv",
    "rtl/lpm_update.sv",
    "rtl/lpm_reg_port.sv",
    "rtl/lpm_slice.sv"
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
    "files": ["tb/lpm_model.sv", "tb/lpm_slice_tb.sv"],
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
  "model": "tb/lpm_model.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/grade_1350.sdc", "constraints/func.sdc"]},
  "goal": {"figure": "bench_lookups_per_kcycle", "claimed": 1000},
  "lineage": {"kind": "own", "documents": ["G. Wang and N.-F. Tzeng, TCAM-Based Forwarding Engine with Minimum Independent Prefix Set (MIPS) for Fast Updating"]}
}
