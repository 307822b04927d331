{
  "top": "rac_top",
  "files": [
    "rtl/rac_pkg.sv",
    "rtl/rac_sram_256x128.sv",
    "rtl/rac_sram_256x64.sv",
    "rtl/rac_sram_64x256.sv",
    "rtl/rac_clock_gate.sv",
    "rtl/rac_secded_enc.sv",
    "rtl/rac_secded_dec.sv",
    "rtl/rac_bank_plru.sv",
    "rtl/rac_bank_compare.sv",
    "rtl/rac_bank_clear_queue.sv",
    "rtl/rac_bank_lookup_buffer.sv",
    "rtl/rac_bank_fill_buffer.sv",
    "rtl/rac_bank_skid.sv",
    "rtl/rac_bank.sv",
    "rtl/rac_sync.sv",
    "rtl/rac_reset_sync.sv",
    "rtl/rac_hop.sv",
    "rtl/rac_hub_round_robin.sv",
    "rtl/rac_hub_slots.sv",
    "rtl/rac_hub_epochs.sv",
    "rtl/rac_hub_fill.sv",
    "rtl/rac_hub_tlb.sv",
    "rtl/rac_hub_wait.sv",
    "rtl/rac_hub.sv",
    "rtl/rac_req_pipe.sv",
    "rtl/rac_rsp_merge.sv",
    "rtl/rac_rsp_path.sv",
    "rtl/rac_regs_diag.sv",
    "rtl/rac_regs.sv",
    "rtl/rac_apb_slave.sv",
    "rtl/rac_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rac_tb",
    "files": [
      "model/rac_ref_pkg.sv",
      "tb/rac_tb_checker.sv",
      "tb/rac_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=inval",
      "+test=ecc",
      "+test=region",
      "+test=xlat",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=diag",
      "+test=backpressure",
      "+test=models"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rac_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "rac_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rac_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
