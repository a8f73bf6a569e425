{
  "top": "rdc_cluster",
  "files": [
    "rtl/rdc_pkg.sv",
    "rtl/rdc_fifo.sv",
    "rtl/rdc_clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/rdc_link_state.sv",
    "rtl/rdc_link_receiver.sv",
    "rtl/rdc_link_sender.sv",
    "rtl/rdc_switch.sv",
    "rtl/rdc_tile_config.sv",
    "rtl/rdc_integer_alu.sv",
    "rtl/rdc_bf16_multiply.sv",
    "rtl/rdc_fp32_add.sv",
    "rtl/rdc_lane_reduce.sv",
    "rtl/rdc_compute_lane.sv",
    "rtl/rdc_result_queue.sv",
    "rtl/rdc_compute_unit.sv",
    "rtl/rdc_address_generator.sv",
    "rtl/rdc_bank_map.sv",
    "rtl/rdc_bank_port.sv",
    "rtl/rdc_buffer_control.sv",
    "rtl/rdc_read_queue.sv",
    "rtl/rdc_memory_unit.sv",
    "rtl/rdc_tile.sv",
    "rtl/rdc_axi_port.sv",
    "rtl/rdc_axil_slave.sv",
    "rtl/rdc_beat_counter.sv",
    "rtl/rdc_clock_divider.sv",
    "rtl/rdc_clock_mux.sv",
    "rtl/rdc_cluster.sv",
    "rtl/rdc_coalescer.sv",
    "rtl/rdc_control_registers.sv",
    "rtl/rdc_gather_queue.sv",
    "rtl/rdc_load_channel.sv",
    "rtl/rdc_loader.sv",
    "rtl/rdc_memory_system.sv",
    "rtl/rdc_read_arbiter.sv",
    "rtl/rdc_round_robin.sv",
    "rtl/rdc_store_channel.sv",
    "rtl/rdc_stream_port.sv",
    "rtl/rdc_synchronizer.sv",
    "rtl/rdc_test_controller.sv",
    "rtl/rdc_write_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rdc_cluster_tb",
    "files": [
      "tb/rdc_axi_memory.sv",
      "tb/rdc_link_channel.sv",
      "tb/rdc_link_peer.sv",
      "tb/rdc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=compute",
      "+test=banking",
      "+test=full_rate",
      "+test=buffer_lag",
      "+test=gather",
      "+test=streams",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=reset_link",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rdc_model.py",
  "macros": [
    "fakeram7_256x32",
    "rdc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rdc_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "lane_utilization",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}