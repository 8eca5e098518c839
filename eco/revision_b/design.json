{
  "top": "chip_eq",
  "files": [
    "build/eco/revision_b/patched/rtl/reset_sync.sv",
    "build/eco/revision_b/patched/rtl/clock_gate.sv",
    "build/eco/revision_b/patched/rtl/sample_writer.sv",
    "build/eco/revision_b/patched/rtl/bank_scheduler.sv",
    "build/eco/revision_b/patched/rtl/sram_bank.sv",
    "build/eco/revision_b/patched/rtl/read_crossbar.sv",
    "build/eco/revision_b/patched/rtl/mac_lane.sv",
    "build/eco/revision_b/patched/rtl/carrier_accumulator.sv",
    "build/eco/revision_b/patched/rtl/descrambler.sv",
    "build/eco/revision_b/patched/rtl/fht16.sv",
    "build/eco/revision_b/patched/rtl/symbol_packer.sv",
    "build/eco/revision_b/patched/rtl/axil_regs.sv",
    "build/eco/revision_b/patched/rtl/chip_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.0208,
      "target_ns": 13.0208
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 26.0416,
      "target_ns": 26.0416
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chip_eq_tb",
    "files": [
      "tb/chip_eq_tb_pkg.sv",
      "tb/chip_eq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=b",
      "+test=burst +then=double_gap +revision=b",
      "+test=contention +then=retire_order +revision=b",
      "+test=core_reset +revision=b",
      "+test=lite_reset +revision=b",
      "+test=backpressure +revision=b",
      "+test=registers +then=retire_pairs +revision=b",
      "+test=delay_max +revision=b",
      "+test=frames +then=delay_lowered +revision=b",
      "+test=full_scale +revision=b",
      "+test=frame_reference +revision=b",
      "+test=core_reset_writes +revision=b"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/chip_eq_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/chip_eq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chip_cycles",
    "claimed": 20.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
