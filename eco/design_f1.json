{
  "top": "kmb",
  "files": [
    "build/f1/src/rtl/kmb_pkg.sv",
    "build/f1/src/rtl/sram_pair.sv",
    "build/f1/src/rtl/clock_gate.sv",
    "build/f1/src/rtl/sync_cell.sv",
    "build/f1/src/rtl/reset_sync.sv",
    "build/f1/src/rtl/morton_enc.sv",
    "build/f1/src/rtl/vox_in.sv",
    "build/f1/src/rtl/radix_sort.sv",
    "build/f1/src/rtl/bank_slice.sv",
    "build/f1/src/rtl/top_levels.sv",
    "build/f1/src/rtl/probe_gen.sv",
    "build/f1/src/rtl/search_ctx.sv",
    "build/f1/src/rtl/search_retire.sv",
    "build/f1/src/rtl/map_writer.sv",
    "build/f1/src/rtl/ring_node.sv",
    "build/f1/src/rtl/kmb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kmb_tb",
    "files": ["build/f1/src/model/kmb_model.sv", "build/f1/src/tb/kmb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 13,
    "plusargs": ["+test=workload", "+test=full", "+test=small_full", "+test=slots",
                 "+test=stalls +seed=1", "+test=stalls +seed=2", "+test=core_reset",
                 "+test=ring", "+test=ring_reset", "+test=core_pulse",
                 "+test=snapshot_reset", "+test=directed"]
  },
  "spec": "doc/spec.rst",
  "model": "model/kmb_model.sv",
  "macros": ["fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/func_f0.sdc"]},
  "goal": {"figure": "bench_cycles_per_probe", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
