{
  "top": "scan_engine",
  "files": [
    "rtl/scan_pkg.sv",
    "rtl/ahb_bridge.sv",
    "rtl/clock_gate.sv",
    "rtl/context_store.sv",
    "rtl/crossbar.sv",
    "rtl/float_adder.sv",
    "rtl/header_parser.sv",
    "rtl/host_port.sv",
    "rtl/operand_arbiter.sv",
    "rtl/output_fifo.sv",
    "rtl/psum_bank.sv",
    "rtl/psum_store.sv",
    "rtl/rank_map.sv",
    "rtl/reduction_array.sv",
    "rtl/reduction_lane.sv",
    "rtl/register_file.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/rx_port.sv",
    "rtl/scan_engine.sv",
    "rtl/schedule_decision.sv",
    "rtl/schedule_unit.sv",
    "rtl/send_unit.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/synchronizer.sv",
    "rtl/wait_tracker.sv",
    "rtl/work_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "sync": true
    }
  ],
  "bench": {
    "top": "scan_engine_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/axis_protocol_monitor.sv",
      "tb/ahb_protocol_monitor.sv",
      "tb/scan_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=operations",
      "+test=doubling",
      "+test=hazards",
      "+test=ordering",
      "+test=errors",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=7",
      "+test=resets +seed=1",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scan_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/scan_engine_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
