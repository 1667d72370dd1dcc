{
  "top": "emt_bank",
  "files": [
    "rtl/common/emt_pkg.sv",
    "rtl/common/emt_ecc_pkg.sv",
    "rtl/common/emt_check_arm.sv",
    "rtl/common/emt_clock_gate.sv",
    "rtl/common/emt_ecc_decode.sv",
    "rtl/common/emt_ecc_encode.sv",
    "rtl/common/emt_reset_sync.sv",
    "rtl/common/emt_sram_bucket.sv",
    "rtl/common/emt_sram_indir.sv",
    "rtl/common/emt_sram_key.sv",
    "rtl/common/emt_sync.sv",
    "rtl/bank/emt_bank.sv",
    "rtl/bank/emt_bank_access.sv",
    "rtl/bank/emt_bank_compare.sv",
    "rtl/bank/emt_bank_correct.sv",
    "rtl/bank/emt_bank_input.sv",
    "rtl/bank/emt_bank_rank.sv",
    "rtl/bank/emt_bank_readback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "emt_tb",
    "files": [
      "rtl/frontend/emt_bank_queue.sv",
      "rtl/frontend/emt_cmd_mem.sv",
      "rtl/frontend/emt_cmd_queue.sv",
      "rtl/frontend/emt_cmd_read.sv",
      "rtl/frontend/emt_cmd_write.sv",
      "rtl/frontend/emt_crc32c.sv",
      "rtl/frontend/emt_dispatch.sv",
      "rtl/frontend/emt_engine.sv",
      "rtl/frontend/emt_engine_crc.sv",
      "rtl/frontend/emt_engine_first.sv",
      "rtl/frontend/emt_engine_freemap.sv",
      "rtl/frontend/emt_engine_regroup.sv",
      "rtl/frontend/emt_frontend.sv",
      "rtl/frontend/emt_lane.sv",
      "rtl/frontend/emt_ready.sv",
      "rtl/top/emt_bay_request.sv",
      "rtl/top/emt_bay_response.sv",
      "rtl/top/emt_counters.sv",
      "rtl/top/emt_regport.sv",
      "rtl/top/emt_rob.sv",
      "rtl/top/emt_top.sv",
      "model/emt_model_pkg.sv",
      "models/fakeram7_256x32.v",
      "models/fakeram7_256x34.v",
      "models/fakeram_256x128.v",
      "models/fakeregfile_64x64.v",
      "tb/emt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=latency",
      "+test=collide",
      "+test=fill8",
      "+test=occupancy",
      "+test=errors",
      "+test=threshold",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/emt_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "flow/constraints/emt_bank.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
