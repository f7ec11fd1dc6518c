{
  "top": "islander_eis",
  "files": [
    "build/islander_eis_metal2/src/rtl/bank_address.sv",
    "build/islander_eis_metal2/src/rtl/bilinear_lane.sv",
    "build/islander_eis_metal2/src/rtl/clock_gate.sv",
    "build/islander_eis_metal2/src/rtl/config_registers.sv",
    "build/islander_eis_metal2/src/rtl/coordinate_generator.sv",
    "build/islander_eis_metal2/src/rtl/cordic_rotate.sv",
    "build/islander_eis_metal2/src/rtl/cordic_vector.sv",
    "build/islander_eis_metal2/src/rtl/fetch_queue.sv",
    "build/islander_eis_metal2/src/rtl/group_footprint.sv",
    "build/islander_eis_metal2/src/rtl/group_tiles.sv",
    "build/islander_eis_metal2/src/rtl/imu_ingress.sv",
    "build/islander_eis_metal2/src/rtl/lane_position.sv",
    "build/islander_eis_metal2/src/rtl/lane_select_decode.sv",
    "build/islander_eis_metal2/src/rtl/lock_table.sv",
    "build/islander_eis_metal2/src/rtl/output_packer.sv",
    "build/islander_eis_metal2/src/rtl/output_stager.sv",
    "build/islander_eis_metal2/src/rtl/pass_controller.sv",
    "build/islander_eis_metal2/src/rtl/position_stepper.sv",
    "build/islander_eis_metal2/src/rtl/register_ring.sv",
    "build/islander_eis_metal2/src/rtl/reset_sync.sv",
    "build/islander_eis_metal2/src/rtl/revision_cells.sv",
    "build/islander_eis_metal2/src/rtl/roll_estimator.sv",
    "build/islander_eis_metal2/src/rtl/roll_history.sv",
    "build/islander_eis_metal2/src/rtl/row_table.sv",
    "build/islander_eis_metal2/src/rtl/source_reader.sv",
    "build/islander_eis_metal2/src/rtl/sram_256x64.sv",
    "build/islander_eis_metal2/src/rtl/sram_64x21.sv",
    "build/islander_eis_metal2/src/rtl/sync_2ff.sv",
    "build/islander_eis_metal2/src/rtl/tile_cache.sv",
    "build/islander_eis_metal2/src/rtl/tile_prefetcher.sv",
    "build/islander_eis_metal2/src/rtl/islander_eis.sv"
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
      "build/islander_eis_metal2/src/tb/bench_clocks.sv",
      "build/islander_eis_metal2/src/tb/axi_memory.sv",
      "build/islander_eis_metal2/src/tb/axi_read_checker.sv",
      "build/islander_eis_metal2/src/tb/axi_write_checker.sv",
      "build/islander_eis_metal2/src/tb/imu_driver.sv",
      "build/islander_eis_metal2/src/tb/ring_master.sv",
      "build/islander_eis_metal2/src/tb/islander_eis_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
