{
  "top": "huila_sre",
  "files": [
    "rtl/sre_pkg.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_reset_pipe.sv",
    "rtl/sre_sram_tp128x64.sv",
    "rtl/sre_sram_sp128x64.sv",
    "rtl/sre_sram_sp256x128.sv",
    "rtl/sre_mbist.sv",
    "rtl/sre_event_port.sv",
    "rtl/sre_event_xbar.sv",
    "rtl/sre_bank.sv",
    "rtl/sre_fire_xbar.sv",
    "rtl/sre_base_rf.sv",
    "rtl/sre_lane.sv",
    "rtl/sre_cfg.sv",
    "rtl/huila_sre.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "huila_sre_tb",
    "files": ["tb/sre_model.sv", "tb/huila_sre_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency,restart", "+test=mbist", "+test=generations",
                 "+test=contention", "+test=backpressure,lane_queue", "+test=config,base_update", "+test=reset",
                 "+test=mbist_fault +sram_fault=g_bank[1].u_bank.u_image.u_ram:0:0:1 +expect_fail=001",
                 "+test=mbist_fault,mbist_cancel,mbist_short_low +sram_fault=g_bank[4].u_bank.u_image.u_ram:64:31:0 +expect_fail=010",
                 "+test=mbist_fault,mbist_abort +sram_fault=g_bank[5].u_bank.u_live.u_ram:127:63:0 +expect_fail=010",
                 "+test=mbist_fault,mbist_start_reset +sram_fault=g_lane[3].u_lane.u_desc.u_ram:255:127:1 +expect_fail=100"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sre_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/huila_sre_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
