{
  "top": "yt_slice",
  "files": [
    "rtl/yt_pkg.sv",
    "rtl/yt_sync.sv",
    "rtl/yt_clock_gate.sv",
    "rtl/yt_sram_2p_128x64.sv",
    "rtl/yt_sram_1p_256x64.sv",
    "rtl/yt_lane.sv",
    "rtl/yt_xbar.sv",
    "rtl/yt_bank.sv",
    "rtl/yt_rangemax.sv",
    "rtl/yt_accum.sv",
    "rtl/yt_land.sv",
    "rtl/yt_decode.sv",
    "rtl/yt_sched.sv",
    "rtl/yt_scan.sv",
    "rtl/yt_slice_regs.sv",
    "rtl/yt_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "yt_tb",
    "files": [
      "rtl/yt_reset_sync.sv",
      "rtl/yt_ctrl.sv",
      "rtl/yt_regport.sv",
      "rtl/yt_regs.sv",
      "rtl/yt_query.sv",
      "rtl/yt_fetch.sv",
      "rtl/yt_merger.sv",
      "rtl/yt_thr_copy.sv",
      "rtl/yt_spine.sv",
      "rtl/yt_engine.sv",
      "tb/yt_tb_axi.sv",
      "tb/yt_tb_ahb.sv",
      "tb/yt_tb_query.sv",
      "tb/yt_tb_result.sv",
      "tb/yt_tb.sv"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=cases +case=basic,sweep20,ties,fewdocs,prefetch,random +seed=1",
      "+test=cases +case=bankstress,overlap,rangemax,lateerror,conflictfree,slotwait +seed=2",
      "+test=errors +case=errors +seed=3 +decerr=1",
      "+test=cases +case=lateerror +seed=4 +late_latency=900 +res_stall=97",
      "+test=cases +case=random +seed=5 +grouped=1 +ar_stall=30 +r_gap=30 +res_stall=60 +jitter=64",
      "+test=regs +case=random +seed=6",
      "+test=reset_core +case=basic +seed=7",
      "+test=reset_ahb +case=basic +seed=8",
      "+test=reset_min +case=basic +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_min +case=fewdocs +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=cases +case=workload +seed=12 +reorder=1 +grouped=1 +ar_stall=20 +r_gap=20 +res_stall=50 +qry_gap=30 +jitter=32"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/yt_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/yt_slice/config.mk",
    "sdc": [
      "flow/yt_slice/yt_slice.sdc"
    ]
  },
  "goal": {
    "figure": "block_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}