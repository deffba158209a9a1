{
  "top": "trv_tile",
  "files": [
    "rtl/trv_sync.sv",
    "rtl/trv_clock_gate.sv",
    "rtl/trv_fifo.sv",
    "rtl/trv_ray_ram.sv",
    "rtl/trv_ptr_rf.sv",
    "rtl/trv_node_ram.sv",
    "rtl/trv_tag_ram.sv",
    "rtl/trv_slab.sv",
    "rtl/trv_merge.sv",
    "rtl/trv_box.sv",
    "rtl/trv_sched.sv",
    "rtl/trv_fetch.sv",
    "rtl/trv_adv.sv",
    "rtl/trv_queues.sv",
    "rtl/trv_ctrl.sv",
    "rtl/trv_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
      "sync": false
    }
  ],
  "bench": {
    "top": "trv_tile_tb",
    "files": [
      "tb/trv_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random",
      "+test=stalls",
      "+test=thrash",
      "+test=hits",
      "+test=reuse",
      "+test=rebase",
      "+test=mainreset",
      "+test=fabricreset",
      "+test=idle",
      "+test=regs",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trv_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/trv_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_visits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Siliconarts, RayChip: Real-time Ray-tracing Chip for Embedded Applications, Hot Chips 2014"
    ]
  }
}
