{
  "top": "epc_tile",
  "files": ["rtl/common/*.v", "rtl/tile/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.01725, "target_ns": 1.01725}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "epc_tb",
    "files": ["rtl/top/*.v", "tb/epc_ahb_master.sv", "tb/epc_link_peer.sv", "tb/epc_row_source.sv", "tb/epc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_t0",
    "plusargs": ["+test=workload", "+test=relay", "+test=partial", "+test=idle",
                 "+test=registers", "+test=reset_core", "+test=reset_fabric", "+test=reset_peer",
                 "+test=layers", "+test=extremes", "+test=stalls", "+test=mismatch"]
  },
  "spec": "doc/plan.rst",
  "model": "model/epc_model.tcl",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/epc_tile/config.mk", "sdc": ["flow/constraints/epc_tile.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Multiplication Algorithms for Radix-2 RN-Codings and Two's Complement Numbers"]}
}
