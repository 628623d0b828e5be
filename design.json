{
  "top": "ndt_engine",
  "files": [
    "rtl/common/ndt_sync.sv",
    "rtl/common/ndt_reset_sync.sv",
    "rtl/common/ndt_clock_gate.sv",
    "rtl/common/ndt_sram_256x256.sv",
    "rtl/common/ndt_sram_256x32.sv",
    "rtl/common/ndt_sram_256x64.sv",
    "rtl/lane/ndt_lane_tables.sv",
    "rtl/lane/ndt_lane_config.sv",
    "rtl/lane/ndt_lane_adder.sv",
    "rtl/lane/ndt_lane_multiplier.sv",
    "rtl/lane/ndt_lane_product_group.sv",
    "rtl/lane/ndt_lane_arithmetic.sv",
    "rtl/lane/ndt_lane_accumulators.sv",
    "rtl/lane/ndt_lane_frame_control.sv",
    "rtl/lane/ndt_lane_request_buffer.sv",
    "rtl/lane/ndt_lane_lookup.sv",
    "rtl/lane/ndt_lane_map_memory.sv",
    "rtl/lane/ndt_lane_sum_read.sv",
    "rtl/lane/ndt_lane.sv",
    "rtl/frontend/ndt_frontend_booth_encoder.sv",
    "rtl/frontend/ndt_frontend_multiplier.sv",
    "rtl/frontend/ndt_frontend_dot.sv",
    "rtl/frontend/ndt_frontend_neighbours.sv",
    "rtl/frontend/ndt_frontend_transform.sv",
    "rtl/frontend/ndt_frontend_queue.sv",
    "rtl/frontend/ndt_frontend_issue.sv",
    "rtl/frontend/ndt_frontend_control.sv",
    "rtl/frontend/ndt_frontend.sv",
    "rtl/top/ndt_request_sender.sv",
    "rtl/top/ndt_request_receiver.sv",
    "rtl/top/ndt_core_crossing.sv",
    "rtl/top/ndt_host_interface.sv",
    "rtl/top/ndt_stream_buffer.sv",
    "rtl/top/ndt_scan_load.sv",
    "rtl/top/ndt_scan_buffer.sv",
    "rtl/top/ndt_refill.sv",
    "rtl/top/ndt_pair_corridor.sv",
    "rtl/top/ndt_iteration_control.sv",
    "rtl/top/ndt_result_path.sv",
    "rtl/top/ndt_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ndt_engine_tb",
    "files": [
      "tb/ndt_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single_pair",
      "+test=three_hits",
      "+test=index_stress",
      "+test=cases",
      "+test=host",
      "+test=core_reset_stream",
      "+test=core_reset_iteration",
      "+test=fabric_reset",
      "+test=reset_together",
      "+test=core_reset_ready",
      "+test=status_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ndt_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram_256x64",
    "ndt_lane",
    "ndt_frontend"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ndt_engine/config.mk",
    "sdc": [
      "constraints/ndt_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
