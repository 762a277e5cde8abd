{
  "top": "spmv_top",
  "files": [
    "rtl/spmv_pkg.sv",
    "rtl/slot_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/fp64_full_adder.sv",
    "rtl/fp64_carry_save_adder.sv",
    "rtl/fp64_booth_encoder.sv",
    "rtl/fp64_booth_row.sv",
    "rtl/fp64_mul.sv",
    "rtl/lane_element_fifo.sv",
    "rtl/vector_ram.sv",
    "rtl/spmv_lane.sv",
    "rtl/fp64_leading_zero_count.sv",
    "rtl/fp64_add.sv",
    "rtl/reduce_adder_tree.sv",
    "rtl/reduce_row_accumulator.sv",
    "rtl/reduce_row_merge.sv",
    "rtl/result_ram.sv",
    "rtl/result_block.sv",
    "rtl/result_update.sv",
    "rtl/reduce_drain.sv",
    "rtl/reduce_output_buffer.sv",
    "rtl/spmv_reduce.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/axis_skid_buffer.sv",
    "rtl/register_queue.sv",
    "rtl/slot_queue.sv",
    "rtl/descriptor_decoder.sv",
    "rtl/value_realigner.sv",
    "rtl/run_expander.sv",
    "rtl/issue_control.sv",
    "rtl/spmv_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "spmv_tb",
    "files": [
      "model/spmv_model_pkg.sv",
      "tb/spmv_stimulus_pkg.sv",
      "tb/spmv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset",
      "+test=malformed",
      "+test=fp_special",
      "+test=backpressure",
      "+test=packing",
      "+test=vload_order",
      "+test=flush",
      "+test=reclose"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spmv_model_pkg.sv",
  "macros": [
    "spmv_lane",
    "spmv_reduce",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/spmv_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_run_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "BVCSR SpMV paper, sections \"BVCSR storage format\" and \"Implementation on FPGA\""
    ]
  }
}
