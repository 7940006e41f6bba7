{
  "top": "diopside",
  "files": ["rtl/*.sv", "rtl/sky130/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 11.76, "target_ns": 11.76},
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
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["flow/diopside_sky130.sdc"]},
  "goal": {"figure": "bench_cmac_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
