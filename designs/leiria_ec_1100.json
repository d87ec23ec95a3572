{
  "top": "leiria_ec",
  "files": [
    "rtl/lib/clock_gate.v",
    "rtl/lib/reset_sync.v",
    "rtl/lib/sram_256x256.v",
    "rtl/lib/sram_256x64.v",
    "rtl/lib/sync_2ff.v",
    "rtl/lib/sync_2ff_no_reset.v",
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
    "rtl/engine/tile_engine.v",
    "rtl/top/ahb_slave.v",
    "rtl/top/bitstream_assembler.v",
    "rtl/top/byte_staging.v",
    "rtl/top/cdf_store.v",
    "rtl/top/distributor.v",
    "rtl/top/register_file.v",
    "rtl/top/save_merge.v",
    "rtl/top/save_port.v",
    "rtl/top/symbol_channel.v",
    "rtl/top/leiria_ec.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "leiria_ec_tb",
    "files": [
      "tb/block/leiria_ec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/block"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=frames",
      "+test=update_reuse",
      "+test=back_to_back",
      "+test=gaps",
      "+test=stalls +seed=5",
      "+test=reset_clk",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=backpressure",
      "+test=flush"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/block.py",
  "macros": [
    "tile_engine",
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/leiria_ec/config.mk",
    "sdc": [
      "sdc/leiria_ec_func_1100.sdc"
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
