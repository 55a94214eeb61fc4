{
  "top": "dca_bank",
  "files": [
    "rtl/dca_pkg.sv",
    "rtl/dca_clock_gate.sv",
    "rtl/dca_sram_data.sv",
    "rtl/dca_sram_tag.sv",
    "rtl/dca_bank_tag_sweep.sv",
    "rtl/dca_bank_tag_buffer.sv",
    "rtl/dca_bank_replace.sv",
    "rtl/dca_bank_fill_buffer.sv",
    "rtl/dca_bank_victim_buffer.sv",
    "rtl/dca_bank_data_array.sv",
    "rtl/dca_bank.sv"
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
    "top": "dca_bank_tb",
    "files": [
      "tb/dca_bank_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=cases +seed=1",
      "+test=cases +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dca_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dca_bank/config.mk",
    "sdc": [
      "constraints/dca_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
