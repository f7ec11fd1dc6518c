{
  "top": "islander_eis_l4",
  "files": [
    "rtl/bank_address.sv",
    "rtl/bilinear_lane.sv",
    "rtl/clock_gate.sv",
    "rtl/config_registers.sv",
    "rtl/coordinate_generator.sv",
    "rtl/cordic_rotate.sv",
    "rtl/cordic_vector.sv",
    "rtl/fetch_queue.sv",
    "rtl/group_footprint.sv",
    "rtl/group_tiles.sv",
    "rtl/imu_ingress.sv",
    "rtl/lane_position.sv",
    "rtl/lane_select_decode.sv",
    "rtl/lock_table.sv",
    "rtl/output_packer.sv",
    "rtl/output_stager.sv",
    "rtl/pass_controller.sv",
    "rtl/position_stepper.sv",
    "rtl/register_ring.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_cells.sv",
    "rtl/roll_estimator.sv",
    "rtl/roll_history.sv",
    "rtl/row_table.sv",
    "rtl/source_reader.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x21.sv",
    "rtl/sync_2ff.sv",
    "rtl/tile_cache.sv",
    "rtl/tile_prefetcher.sv",
    "rtl/islander_eis.sv",
    "rtl/islander_eis_l4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "islander_eis_tb",
    "files": [
      "tb/bench_clocks.sv",
      "tb/axi_memory.sv",
      "tb/axi_read_checker.sv",
      "tb/axi_write_checker.sv",
      "tb/imu_driver.sv",
      "tb/ring_master.sv",
      "tb/islander_eis_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases/l4",
      "tests/cases/l4/more"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=angles",
      "+test=shutter",
      "+test=frame",
      "+test=stress +seed=1",
      "+test=abort",
      "+test=clk_reset",
      "+test=ring_reset",
      "+test=ring_handshake",
      "+test=registers",
      "+test=history",
      "+test=warm"
    ],
    "defines": [
      "ISLANDER_EIS_L4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eis_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_strip45_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
