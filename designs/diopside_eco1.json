{
  "top": "diopside",
  "files": ["build/diopside_eco1/source/rtl/*.sv", "build/diopside_eco1/source/rtl/ihp/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "diopside_tb",
    "files": ["build/diopside_eco1/source/tb/*.sv"],
    "inc": [],
    "data": ["build/diopside_eco1/source/tests/cases/*"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload +cases=build/diopside_eco1/source/tests/cases", "+test=arith +cases=build/diopside_eco1/source/tests/cases",
                 "+test=forward +cases=build/diopside_eco1/source/tests/cases", "+test=noops +cases=build/diopside_eco1/source/tests/cases",
                 "+test=memport +cases=build/diopside_eco1/source/tests/cases", "+test=link +cases=build/diopside_eco1/source/tests/cases",
                 "+test=resets +cases=build/diopside_eco1/source/tests/cases", "+test=clear +cases=build/diopside_eco1/source/tests/cases",
                 "+test=cond +cases=build/diopside_eco1/source/tests/cases", "+test=apb +cases=build/diopside_eco1/source/tests/cases"]
  },
  "spec": "build/diopside_eco1/source/doc/interface.rst",
  "model": "build/diopside_eco1/source/model/diopside_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["flow/diopside.sdc"]},
  "goal": {"figure": "bench_cmac_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
