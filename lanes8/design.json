{
  "top": "guymon_dcr_lanes8",
  "files": [
    "build/lanes8/src/rtl/dcr_pkg.sv",
    "build/lanes8/src/rtl/dcr_clock_gate.sv",
    "build/lanes8/src/rtl/dcr_core_ctrl.sv",
    "build/lanes8/src/rtl/dcr_entropy.sv",
    "build/lanes8/src/rtl/dcr_far.sv",
    "build/lanes8/src/rtl/dcr_ingest.sv",
    "build/lanes8/src/rtl/dcr_lane.sv",
    "build/lanes8/src/rtl/dcr_log2.sv",
    "build/lanes8/src/rtl/dcr_march.sv",
    "build/lanes8/src/rtl/dcr_mbist_ctrl.sv",
    "build/lanes8/src/rtl/dcr_mem_1p.sv",
    "build/lanes8/src/rtl/dcr_mem_2clk.sv",
    "build/lanes8/src/rtl/dcr_metal_revision.sv",
    "build/lanes8/src/rtl/dcr_near.sv",
    "build/lanes8/src/rtl/dcr_regs.sv",
    "build/lanes8/src/rtl/dcr_release_sync.sv",
    "build/lanes8/src/rtl/dcr_reset_sync.sv",
    "build/lanes8/src/rtl/dcr_result.sv",
    "build/lanes8/src/rtl/dcr_rob.sv",
    "build/lanes8/src/rtl/dcr_scan.sv",
    "build/lanes8/src/rtl/dcr_scan_half.sv",
    "build/lanes8/src/rtl/dcr_scan_mult.sv",
    "build/lanes8/src/rtl/dcr_sketch.sv",
    "build/lanes8/src/rtl/dcr_sync.sv",
    "build/lanes8/src/rtl/dcr_tap.sv",
    "build/lanes8/src/rtl/dcr_thru.sv",
    "build/lanes8/src/rtl/guymon_dcr_lanes8.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "hclk",
      "period_ns": 2.724,
      "target_ns": 2.724
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "guymon_dcr_tb",
    "files": [
      "build/lanes8/src/tb/dcr_ref_model.sv",
      "build/lanes8/src/tb/dcr_tb_pkg.sv",
      "build/lanes8/src/tb/dcr_ahb_master.sv",
      "build/lanes8/src/tb/dcr_index_engine.sv",
      "build/lanes8/src/tb/dcr_tap_driver.sv",
      "build/lanes8/src/tb/guymon_dcr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=lengths,end_of_stream +power_up=clk_late +verilator+rand+reset+2 +verilator+seed+1",
      "+test=core_reset +power_up=hclk_late +verilator+rand+reset+2 +verilator+seed+2",
      "+test=fabric_reset +power_up=clk_late +verilator+rand+reset+2 +verilator+seed+3",
      "+test=tap,mbist,mbist_reset +power_up=hclk_late_quick +verilator+rand+reset+2 +verilator+seed+27",
      "+test=regs,rob +power_up=hclk_late +verilator+rand+reset+2 +verilator+seed+6",
      "+test=mbist_fail +mem_stuck=_1__u_ +mem_stuck_bit=5 +mem_stuck_value=1 +power_up=clk_late +verilator+rand+reset+2 +verilator+seed+7",
      "+test=mbist_fail +mem_stuck=_7__u_ +mem_stuck_bit=63 +mem_stuck_value=0 +power_up=clk_late +verilator+rand+reset+2 +verilator+seed+5",
      "+test=off_power_up,off_behind_flush,off_resets",
      "+test=off_stuck_request,off_replies,off_cleared +power_up=hclk_late +verilator+rand+reset+2 +verilator+seed+8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lanes8/src/tb/dcr_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_lanes8.mk",
    "sdc": [
      "constraints/guymon_dcr_lanes8_func.sdc"
    ]
  },
  "goal": {
    "figure": "ingest_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Measuring static parameters of embedded ADC core, section 4.2"
    ]
  }
}
