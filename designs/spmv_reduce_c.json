{
  "top": "spmv_reduce",
  "files": [
    "build/c_stepping/rtl/clock_gate.sv",
    "build/c_stepping/rtl/fp64_leading_zero_count.sv",
    "build/c_stepping/rtl/fp64_add.sv",
    "build/c_stepping/rtl/reduce_adder_tree.sv",
    "build/c_stepping/rtl/reduce_row_accumulator.sv",
    "build/c_stepping/rtl/reduce_row_merge.sv",
    "build/c_stepping/rtl/result_ram.sv",
    "build/c_stepping/rtl/result_block.sv",
    "build/c_stepping/rtl/result_update.sv",
    "build/c_stepping/rtl/reduce_drain.sv",
    "build/c_stepping/rtl/reduce_output_buffer.sv",
    "build/c_stepping/rtl/spmv_reduce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spmv_tb",
    "files": [
      "build/c_stepping/rtl/spmv_pkg.sv",
      "build/c_stepping/rtl/slot_pkg.sv",
      "build/c_stepping/rtl/fp64_full_adder.sv",
      "build/c_stepping/rtl/fp64_carry_save_adder.sv",
      "build/c_stepping/rtl/fp64_booth_encoder.sv",
      "build/c_stepping/rtl/fp64_booth_row.sv",
      "build/c_stepping/rtl/fp64_mul.sv",
      "build/c_stepping/rtl/lane_element_fifo.sv",
      "build/c_stepping/rtl/vector_ram.sv",
      "build/c_stepping/rtl/spmv_lane.sv",
      "build/c_stepping/rtl/reset_synchronizer.sv",
      "build/c_stepping/rtl/axis_skid_buffer.sv",
      "build/c_stepping/rtl/register_queue.sv",
      "build/c_stepping/rtl/slot_queue.sv",
      "build/c_stepping/rtl/descriptor_decoder.sv",
      "build/c_stepping/rtl/value_realigner.sv",
      "build/c_stepping/rtl/run_expander.sv",
      "build/c_stepping/rtl/issue_control.sv",
      "build/c_stepping/rtl/spmv_top.sv",
      "build/c_stepping/model/spmv_model_pkg.sv",
      "build/c_stepping/tb/spmv_stimulus_pkg.sv",
      "build/c_stepping/tb/spmv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset",
      "+test=malformed",
      "+test=fp_special",
      "+test=backpressure",
      "+test=packing",
      "+test=vload_order",
      "+test=flush",
      "+test=reclose",
      "+test=row_sums"
    ],
    "instance": "dut.u_reduce"
  },
  "spec": "doc/specification.rst",
  "model": "build/c_stepping/model/spmv_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/spmv_reduce/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "BVCSR SpMV paper, sections \"BVCSR storage format\" and \"Implementation on FPGA\""
    ]
  }
}
