{
  "top": "difrx",
  "files": [
    "rtl/difrx_sync.sv",
    "rtl/difrx_clock_gate.sv",
    "rtl/difrx_clock_mux.sv",
    "rtl/difrx_ram_2p.sv",
    "rtl/difrx_ram_1p.sv",
    "rtl/difrx_clkrst.sv",
    "rtl/difrx_regs.sv",
    "rtl/difrx_ingress.sv",
    "rtl/difrx_rob.sv",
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
    "files": ["build/src/tb/difrx_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=reorder", "+test=loss", "+test=faults", "+test=boundary",
                 "+test=timestep", "+test=ppm_fast", "+test=ppm_slow", "+test=coef", "+test=divsync",
                 "+test=resets", "+test=ingress"]
  },
  "spec": "doc/plan.rst",
  "model": "model/difrx_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_output_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
