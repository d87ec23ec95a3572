{
  "top": "tile_engine",
  "files": [
    "rtl/lib/sram_256x128.v",
    "rtl/engine/bound_select.v",
    "rtl/engine/byte_packer.v",
    "rtl/engine/cdf_adapt.v",
    "rtl/engine/cdf_bank.v",
    "rtl/engine/cdf_path.v",
    "rtl/engine/context_sequencer.v",
    "rtl/engine/issue_control.v",
    "rtl/engine/range_coder.v",
    "rtl/engine/symbol_fifo.v",
    "rtl/engine/tile_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tile_engine_tb",
    "files": [
      "tb/engine/tile_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/engine"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=reset",
      "+test=idle",
      "+test=cases +case=alphabets",
      "+test=cases +case=carry_runs",
      "+test=cases +case=same_row",
      "+test=cases +case=reload",
      "+test=cases +case=derive",
      "+test=cases +case=out_of_range,multi_tile,save,flush_round",
      "+test=cases +case=carry_long",
      "+test=cases +case=carry_ff"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile_engine/config.mk",
    "sdc": [
      "sdc/tile_engine_func_1100.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msymbols_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
