{
  "top": "difrx",
  "files": [
    "rtl/difrx_sync.sv",
    "rtl/difrx_clock_gate.sv",
    "rtl/difrx_clock_mux.sv",
    "rtl/m4/difrx_ram_2p.sv",
    "rtl/difrx_ram_1p.sv",
    "rtl/difrx_clkrst.sv",
    "build/m4/src/rtl/difrx_regs.sv",
    "rtl/difrx_ingress.sv",
    "rtl/m4/difrx_rob.sv",
    "rtl/difrx_sample_fifo.sv",
    "rtl/difrx_playout.sv",
    "rtl/difrx_conceal.sv",
    "rtl/difrx_recovery.sv",
    "rtl/difrx_resampler.sv",
    "rtl/difrx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_mac", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_mac_n", "active": "low", "sync": false}],
  "bench": {
    "top": "difrx_tb",
    "files": ["build/m4/src/tb/difrx_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=reorder", "+test=loss", "+test=faults", "+test=boundary",
                 "+test=timestep", "+test=ppm_fast", "+test=ppm_slow", "+test=coef", "+test=divsync",
                 "+test=resets", "+test=ingress"]
  },
  "spec": "doc/plan.rst",
  "model": "build/m4/src/model/difrx_model.py",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "m4/config.mk", "sdc": ["constraints/m4/func.sdc"]},
  "goal": {"figure": "bench_output_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
