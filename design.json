{
  "top": "leu_tile",
  "files": [
    "rtl/leu_clock_gate.v",
    "rtl/leu_sync.v",
    "rtl/leu_reset_sync.v",
    "rtl/leu_sram_256x128.v",
    "rtl/leu_sram_256x64.v",
    "rtl/leu_regfile_128x64.v",
    "rtl/leu_register_port.v",
    "rtl/leu_program_load.v",
    "rtl/leu_sequencer.v",
    "rtl/leu_net_memory.v",
    "rtl/leu_crossbar.v",
    "rtl/leu_lane.v",
    "rtl/leu_link_adapter.v",
    "rtl/leu_trace.v",
    "rtl/leu_tile.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.68, "target_ns": 0.68},
    {"port": "hclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hrst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "leu_tile_tb",
    "files": ["tb/leu_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=loop",
      "+test=import",
      "+test=order",
      "+test=reset",
      "+test=crossing",
      "+test=window",
      "+test=stop",
      "+test=workload",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/leu_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "link_phy"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/leu_tile.func.sdc"]},
  "goal": {"figure": "bench_sop_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
