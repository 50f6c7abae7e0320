{
  "top": "thp_slice",
  "files": [
    "rtl/thp_slice.v",
    "rtl/thp_engine.v",
    "rtl/thp_engine_cmac.v",
    "rtl/thp_engine_loop.v",
    "rtl/thp_engine_queue.v",
    "rtl/thp_prefix_adder.v",
    "rtl/thp_sram_1p_128x64.v",
    "rtl/thp_sram_2p_32x46.v",
    "rtl/thp_sram_2p_64x64.v",
    "rtl/thp_mbist.v",
    "rtl/thp_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "thp_tb",
    "files": [
      "rtl/thp_clock_ctrl.v",
      "rtl/thp_config.v",
      "rtl/thp_distributor.v",
      "rtl/thp_distributor_credit.v",
      "rtl/thp_distributor_grid.v",
      "rtl/thp_distributor_split.v",
      "rtl/thp_ingress.v",
      "rtl/thp_lockup.v",
      "rtl/thp_realign.v",
      "rtl/thp_reset_sync.v",
      "rtl/thp_sram_1p_256x32.v",
      "rtl/thp_sram_2p_128x64.v",
      "rtl/thp_sync.v",
      "rtl/thp_sync_tck.v",
      "rtl/thp_tap.v",
      "rtl/thp_top.v",
      "tb/thp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=gaps",
      "+test=reconfig",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_tap",
      "+test=park",
      "+test=mbist +sram_collision=fakeregfile_32x46,fakeregfile_128x64",
      "+test=mbist_fault +sram_fault=fakeram7_256x32,fakeregfile_128x64,fakeregfile_32x46,fakeregfile_64x64 +sram_coupling=fakeram7_128x64 +fault_mask=1ffffffff",
      "+test=tap",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/thp_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/thp_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}