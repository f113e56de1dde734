{
  "top": "hollowware",
  "files": [
    "build/hollowware_b_eco/src/rtl/lib/clock_gate.sv",
    "build/hollowware_b_eco/src/rtl/lib/reset_sync.sv",
    "build/hollowware_b_eco/src/rtl/lib/sram_64x256_1rw.sv",
    "build/hollowware_b_eco/src/rtl/lib/sram_64x64_1r1w.sv",
    "build/hollowware_b_eco/src/rtl/lib/sync_2ff.sv",
    "build/hollowware_b_eco/src/rtl/slice/slice_pkg.sv",
    "build/hollowware_b_eco/src/rtl/slice/channel_slice.sv",
    "build/hollowware_b_eco/src/rtl/slice/crc32_d144.sv",
    "build/hollowware_b_eco/src/rtl/slice/event_merge.sv",
    "build/hollowware_b_eco/src/rtl/slice/mismatch_log.sv",
    "build/hollowware_b_eco/src/rtl/slice/owed_list.sv",
    "build/hollowware_b_eco/src/rtl/slice/skid_store.sv",
    "build/hollowware_b_eco/src/rtl/slice/slice_egress.sv",
    "build/hollowware_b_eco/src/rtl/slice/slice_ingress.sv",
    "build/hollowware_b_eco/src/rtl/slice/slice_scoreboard.sv",
    "build/hollowware_b_eco/src/rtl/slice/slice_vote.sv",
    "build/hollowware_b_eco/src/rtl/slice/window_timer.sv",
    "build/hollowware_b_eco/src/rtl/top/control_registers.sv",
    "build/hollowware_b_eco/src/rtl/top/east_buffer.sv",
    "build/hollowware_b_eco/src/rtl/top/event_counters.sv",
    "build/hollowware_b_eco/src/rtl/top/fence_control.sv",
    "build/hollowware_b_eco/src/rtl/top/hollowware.sv",
    "build/hollowware_b_eco/src/rtl/top/log_collector.sv",
    "build/hollowware_b_eco/src/rtl/top/north_outputs.sv",
    "build/hollowware_b_eco/src/rtl/top/register_bridge.sv",
    "build/hollowware_b_eco/src/rtl/top/saturating_counter.sv",
    "build/hollowware_b_eco/src/rtl/top/slice_link.sv",
    "build/hollowware_b_eco/src/rtl/top/west_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hollowware_tb",
    "files": [
      "build/hollowware_b_eco/src/tb/hollowware_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/models.hex",
      "tests/cases/regport.hex",
      "tests/cases/review.hex",
      "tests/cases/rules.hex",
      "tests/cases/second.hex",
      "tests/cases/slices.hex",
      "tests/cases/store.hex",
      "tests/cases/window.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rules",
      "+test=window",
      "+test=review",
      "+test=second,store +upset_word=BADC0FFEE0DDF00D +upset_mask=10000",
      "+test=regport,fence,fatal_time",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=resets +seed=3",
      "+test=resets +seed=4",
      "+test=models,fatal_time +seed=2",
      "+test=slices"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/hollowware_b_eco/src/model/hollowware_model.py",
  "macros": [
    "channel_slice",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hollowware.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
