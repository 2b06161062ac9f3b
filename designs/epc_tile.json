{
  "top": "epc_tile",
  "files": ["rtl/common/*.v", "rtl/tile/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.01725, "target_ns": 1.01725}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "epc_tile_tb",
    "files": ["tb/epc_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=width16", "+test=width8", "+test=width6", "+test=width4",
                 "+test=width2", "+test=inactive", "+test=kept", "+test=limits", "+test=resets", "+test=gaps"]
  },
  "spec": "doc/plan.rst",
  "model": "model/epc_model.tcl",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/epc_tile/config.mk", "sdc": ["flow/constraints/epc_tile.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Multiplication Algorithms for Radix-2 RN-Codings and Two's Complement Numbers"]}
}
