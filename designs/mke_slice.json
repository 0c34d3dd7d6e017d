{
  "top": "mke_slice",
  "files": [
    "rtl/mke_pkg.sv",
    "rtl/common/mke_error_crossing.sv",
    "rtl/common/mke_regfile_128x64.sv",
    "rtl/common/mke_reset_sync.sv",
    "rtl/common/mke_sram_128x64.sv",
    "rtl/common/mke_sram_256x128.sv",
    "rtl/common/mke_sram_256x32.sv",
    "rtl/common/mke_sram_256x64.sv",
    "rtl/common/mke_sram_64x256.sv",
    "rtl/common/mke_sync.sv",
    "rtl/slice/mke_capture_enable.sv",
    "rtl/slice/mke_comparator_array.sv",
    "rtl/slice/mke_entry_sequencer.sv",
    "rtl/slice/mke_key_aligner.sv",
    "rtl/slice/mke_result_assembler.sv",
    "rtl/slice/mke_result_fifo.sv",
    "rtl/slice/mke_slice.sv",
    "rtl/slice/mke_slice_loader.sv",
    "rtl/slice/mke_value_predicates.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mke_tb",
    "files": [
      "rtl/mke_pkg.sv",
      "rtl/common/mke_clock_gate.sv",
      "rtl/common/mke_error_crossing.sv",
      "rtl/common/mke_regfile_128x64.sv",
      "rtl/common/mke_reset_sync.sv",
      "rtl/common/mke_sram_128x64.sv",
      "rtl/common/mke_sram_256x128.sv",
      "rtl/common/mke_sram_256x32.sv",
      "rtl/common/mke_sram_256x64.sv",
      "rtl/common/mke_sram_64x256.sv",
      "rtl/common/mke_sync.sv",
      "rtl/top/mke_apb_regs.sv",
      "rtl/top/mke_batch_loader.sv",
      "rtl/top/mke_egress_queue.sv",
      "rtl/top/mke_header_stage.sv",
      "rtl/top/mke_link_stage.sv",
      "rtl/top/mke_merger.sv",
      "rtl/top/mke_merger_receive.sv",
      "rtl/top/mke_program_store.sv",
      "rtl/top/mke_top.sv",
      "tb/mke_model.sv",
      "tb/mke_stimulus.sv",
      "tb/mke_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=interleave",
      "+test=egress_rate",
      "+test=short_runs",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_length",
      "+test=errors",
      "+test=corners",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=link"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/mke_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mke_slice/config.mk",
    "sdc": [
      "constraints/mke_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_entries_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
