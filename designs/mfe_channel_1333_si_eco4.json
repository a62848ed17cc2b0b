{
  "top": "mfe_channel",
  "files": [
    "build/eco4_r15/rtl/mfe_clock_gate.sv",
    "build/eco4_r15/rtl/mfe_clock_mux.sv",
    "build/eco4_r15/rtl/mfe_clock_divider.sv",
    "build/eco4_r15/rtl/mfe_reset_align.sv",
    "build/eco4_r15/rtl/mfe_sram_256x64.sv",
    "build/eco4_r15/rtl/mfe_fold_sequencer.sv",
    "build/eco4_r15/rtl/mfe_merge_bank.sv",
    "build/eco4_r15/rtl/mfe_read_unpack.sv",
    "build/eco4_r15/rtl/mfe_channel.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_fold", "period_ns": 0.75, "target_ns": 0.75}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mfe_channel_tb",
    "files": ["tb/mfe_channel_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=reset +seed=2",
      "+test=align +seed=3",
      "+test=stress +seed=4",
      "+test=mixed +seed=5 +scan=0",
      "+test=first +seed=6",
      "+test=sweep +seed=7",
      "+test=forward +seed=9",
      "+test=together +seed=8 +scan=0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mfe_model_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/mfe_channel/grade_1333_si.tcl", "sdc": ["constraints/mfe_channel.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
