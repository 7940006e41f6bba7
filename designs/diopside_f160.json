{
  "top": "diopside",
  "files": ["rtl/*.sv", "rtl/ihp/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "diopside_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases/*"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=arith", "+test=forward", "+test=noops", "+test=memport", "+test=link",
                 "+test=resets", "+test=clear", "+test=cond", "+test=apb"]
  },
  "spec": "doc/interface.rst",
  "model": "model/diopside_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["flow/diopside.sdc"]},
  "goal": {"figure": "bench_cmac_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
