{
  "top": "mfe_top",
  "files": [
    "build/eco4_r11/rtl/mfe_clock_gate.sv",
    "build/eco4_r11/rtl/mfe_clock_mux.sv",
    "build/eco4_r11/rtl/mfe_clock_divider.sv",
    "build/eco4_r11/rtl/mfe_reset_align.sv",
    "build/eco4_r11/rtl/mfe_sram_256x64.sv",
    "build/eco4_r11/rtl/mfe_sram_64x256.sv",
    "build/eco4_r11/rtl/mfe_fold_sequencer.sv",
    "build/eco4_r11/rtl/mfe_merge_bank.sv",
    "build/eco4_r11/rtl/mfe_read_unpack.sv",
    "build/eco4_r11/rtl/mfe_channel.sv",
    "build/eco4_r11/rtl/mfe_fabric_port.sv",
    "build/eco4_r11/rtl/mfe_config_decoder.sv",
    "build/eco4_r11/rtl/mfe_schedule_store.sv",
    "build/eco4_r11/rtl/mfe_step_dispatch.sv",
    "build/eco4_r11/rtl/mfe_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_fold", "period_ns": 0.8333, "target_ns": 0.8333}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mfe_tb",
    "files": ["model/mfe_model_pkg.sv", "tb/mfe_bench_pkg.sv", "tb/mfe_tb.sv"],
    "inc": ["tb"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=contexts",
      "+test=gaps",
      "+test=backpressure",
      "+test=descriptors",
      "+test=framing",
      "+test=reset +power_up +verilator+rand+reset+1",
      "+test=align",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=crossing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mfe_model_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "mfe_channel"],
  "platform": "asap7",
  "flow": {"config": "flow/mfe_top/config.tcl", "sdc": ["constraints/mfe_top.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
