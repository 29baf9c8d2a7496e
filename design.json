{
  "top": "fse_engine",
  "files": [
    "rtl/lib/fse_pkg.sv",
    "rtl/lib/fse_sram_256x128.sv",
    "rtl/lib/fse_clock_gate.sv",
    "rtl/lib/fse_sync.sv",
    "rtl/lib/fse_reset_sync.sv",
    "rtl/part/fse_way.sv",
    "rtl/part/fse_way_select.sv",
    "rtl/part/fse_write_buffer.sv",
    "rtl/part/fse_table_clear.sv",
    "rtl/part/fse_subtable.sv",
    "rtl/top/fse_lookup_in.sv",
    "rtl/top/fse_hash.sv",
    "rtl/top/fse_filter_bank.sv",
    "rtl/top/fse_bus_ctrl.sv",
    "rtl/top/fse_update_seq.sv",
    "rtl/top/fse_merge.sv",
    "rtl/top/fse_apb_regs.sv",
    "rtl/top/fse_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fse_tb",
    "files": [
      "tb/fse_tb_pkg.sv",
      "tb/fse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=collide",
      "+test=same_key",
      "+test=counter",
      "+test=saturate",
      "+test=gaps",
      "+test=registers",
      "+test=core_reset +seed=2",
      "+test=apb_reset +seed=3",
      "+test=both_reset +seed=4",
      "+test=random +seed=5",
      "+test=ordering"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fse_model.py",
  "macros": [
    "fakeram_256x128",
    "fse_subtable"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fse_engine/settings.tcl",
    "sdc": [
      "constraints/fse_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}