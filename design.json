{
  "top": "chip_eq",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sample_writer.sv",
    "rtl/bank_scheduler.sv",
    "rtl/sram_bank.sv",
    "rtl/read_crossbar.sv",
    "rtl/mac_lane.sv",
    "rtl/carrier_accumulator.sv",
    "rtl/descrambler.sv",
    "rtl/fht16.sv",
    "rtl/symbol_packer.sv",
    "rtl/axil_regs.sv",
    "rtl/chip_eq.sv"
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
      "+test=workload",
      "+test=burst +then=double_gap",
      "+test=contention",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=backpressure",
      "+test=registers +then=retire_pairs",
      "+test=delay_max",
      "+test=frames +then=delay_lowered",
      "+test=full_scale",
      "+test=frame_reference",
      "+test=core_reset_writes"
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
