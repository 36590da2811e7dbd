{
  "top": "tms",
  "files": [
    "rtl/tms_pkg.sv",
    "rtl/tms_sync.sv",
    "rtl/tms_reset_sync.sv",
    "rtl/tms_clock_gate.sv",
    "rtl/tms_payload_ram.sv",
    "rtl/tms_heap_ram_32x46.sv",
    "rtl/tms_heap_ram_64x64.sv",
    "rtl/tms_heap_ram_128x64.sv",
    "rtl/tms_min_stage.sv",
    "rtl/tms_merge_node.sv",
    "rtl/tms_slot_alloc.sv",
    "rtl/tms_payload_bank.sv",
    "rtl/tms_heap.sv",
    "rtl/tms_ingress.sv",
    "rtl/tms_merge.sv",
    "rtl/tms_egress.sv",
    "rtl/tms_horizon.sv",
    "rtl/tms_dtime.sv",
    "rtl/tms_ahb_slave.sv",
    "rtl/tms_regs.sv",
    "rtl/tms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tms_tb",
    "files": [
      "tb/tms_model.sv",
      "tb/tms_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rates,group_order +seed=2",
      "+test=traffic,single +seed=3",
      "+test=full,full_group +seed=6",
      "+test=errors +seed=7",
      "+test=latency,enable_stream,enable_advance,late_queue +seed=8",
      "+test=core_reset,fabric_reset +seed=9",
      "+test=equal_time,tie_priority +seed=11",
      "+test=enable_late,enable_time,freeze_hold +seed=12",
      "+test=no_enable,all_disabled +seed=13",
      "+test=late_order,far_data,crowded_queue,held_queue +seed=14",
      "+test=ahb_reset +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tms_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tms_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spread_out_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Sorting of STS-XYTER2 data for microslice building for CBM experiment",
      "Split and Merge Functions for Supporting Multiple Processing Pipelines in Mercury BLASTN"
    ]
  }
}