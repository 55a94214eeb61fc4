{
  "top": "dca_top",
  "files": [
    "rtl/dca_pkg.sv",
    "rtl/dca_top_pkg.sv",
    "rtl/dca_sync.sv",
    "rtl/dca_clock_gate.sv",
    "rtl/dca_sram_data.sv",
    "rtl/dca_sram_tag.sv",
    "rtl/dca_sram_merge.sv",
    "rtl/dca_bank_tag_sweep.sv",
    "rtl/dca_bank_tag_buffer.sv",
    "rtl/dca_bank_replace.sv",
    "rtl/dca_bank_fill_buffer.sv",
    "rtl/dca_bank_victim_buffer.sv",
    "rtl/dca_bank_data_array.sv",
    "rtl/dca_bank.sv",
    "rtl/dca_ring_regs.sv",
    "rtl/dca_ring_node.sv",
    "rtl/dca_axi_slave.sv",
    "rtl/dca_replay_queue.sv",
    "rtl/dca_arbiter.sv",
    "rtl/dca_prt.sv",
    "rtl/dca_xbar.sv",
    "rtl/dca_cxl_port.sv",
    "rtl/dca_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dca_tb",
    "files": [
      "tb/dca_tb_pkg.sv",
      "tb/dca_tb_nic.sv",
      "tb/dca_tb_host.sv",
      "tb/dca_tb_ring.sv",
      "tb/dca_tb_checker.sv",
      "tb/dca_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=stress +seed=3",
      "+test=stress +seed=4",
      "+test=races +seed=5",
      "+test=ordering +seed=6",
      "+test=errors +seed=7",
      "+test=ring +seed=8",
      "+test=resets +seed=9",
      "+test=review +seed=10",
      "+test=second_review +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dca_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "dca_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dca_top/config.mk",
    "sdc": [
      "constraints/dca_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
