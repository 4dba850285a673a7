{
  "top": "kmb",
  "files": [
    "rtl/kmb_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/morton_enc.sv",
    "rtl/vox_in.sv",
    "rtl/radix_sort.sv",
    "rtl/bank_slice.sv",
    "rtl/top_levels.sv",
    "rtl/probe_gen.sv",
    "rtl/search_ctx.sv",
    "rtl/search_retire.sv",
    "rtl/map_writer.sv",
    "rtl/ring_node.sv",
    "rtl/kmb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kmb_tb",
    "files": ["model/kmb_model.sv", "tb/kmb_tb.sv"],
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
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_probe", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
