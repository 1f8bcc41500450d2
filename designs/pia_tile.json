{
  "top": "pia_tile",
  "files": [
    "rtl/pia_pkg.sv",
    "rtl/pia_clock_gate.sv",
    "rtl/pia_fifo.sv",
    "rtl/pia_credit_counter.sv",
    "rtl/pia_lane_input.sv",
    "rtl/pia_match_unit.sv",
    "rtl/pia_match_queue.sv",
    "rtl/pia_force_table.sv",
    "rtl/pia_pair_pipe.sv",
    "rtl/pia_resident_bank.sv",
    "rtl/pia_join.sv",
    "rtl/pia_unload_port.sv",
    "rtl/pia_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pia_top_tb",
    "files": [
      "rtl/pia_row_fifo.sv",
      "rtl/pia_row_launcher.sv",
      "rtl/pia_reset_stretch.sv",
      "rtl/pia_west_strip.sv",
      "rtl/pia_egress_stage.sv",
      "rtl/pia_east_strip.sv",
      "rtl/pia_unload_sequencer.sv",
      "rtl/pia_south_strip.sv",
      "rtl/pia_top.sv",
      "tb/pia_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls",
      "+test=onerow",
      "+test=batchend",
      "+test=partial",
      "+test=wrap",
      "+test=reload",
      "+test=reset_stream",
      "+test=reset_unload",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_tile_r0_c2"
  },
  "spec": "doc/interface.rst",
  "model": "model/pia_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pia_tile.sdc"
    ]
  },
  "goal": {
    "figure": "synth_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "On the Feasibility of FPGA Acceleration of Molecular Dynamics Simulations, Technical Report v0.1, section PP Interaction Pipelines"
    ]
  }
}