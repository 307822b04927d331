{
  "top": "rac_bank",
  "files": [
    "build/final/rtl/rac_pkg.sv",
    "build/final/rtl/rac_sram_256x128.sv",
    "build/final/rtl/rac_sram_256x64.sv",
    "build/final/rtl/rac_sram_64x256.sv",
    "build/final/rtl/rac_clock_gate.sv",
    "build/final/rtl/rac_secded_enc.sv",
    "build/final/rtl/rac_secded_dec.sv",
    "build/final/rtl/rac_bank_lru.sv",
    "build/final/rtl/rac_bank_history.sv",
    "build/final/rtl/rac_bank_compare.sv",
    "build/final/rtl/rac_bank_clear_queue.sv",
    "build/final/rtl/rac_bank_lookup_buffer.sv",
    "build/final/rtl/rac_bank_fill_buffer.sv",
    "build/final/rtl/rac_bank_skid.sv",
    "build/final/rtl/rac_bank.sv"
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
    "top": "rac_tb",
    "files": [
      "build/final/rtl/rac_sync.sv",
      "build/final/rtl/rac_reset_sync.sv",
      "build/final/rtl/rac_hop.sv",
      "build/final/rtl/rac_hub_round_robin.sv",
      "build/final/rtl/rac_hub_slots.sv",
      "build/final/rtl/rac_hub_epochs.sv",
      "build/final/rtl/rac_hub_fill.sv",
      "build/final/rtl/rac_hub_tlb.sv",
      "build/final/rtl/rac_hub_wait.sv",
      "build/final/rtl/rac_hub.sv",
      "build/final/rtl/rac_req_pipe.sv",
      "build/final/rtl/rac_rsp_merge.sv",
      "build/final/rtl/rac_rsp_path.sv",
      "build/final/rtl/rac_regs_diag.sv",
      "build/final/rtl/rac_regs.sv",
      "build/final/rtl/rac_apb_slave.sv",
      "build/final/rtl/rac_top.sv",
      "build/final/model/rac_ref_pkg.sv",
      "build/final/tb/rac_tb_checker.sv",
      "build/final/tb/rac_tb.sv"
    ],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=final_history",
      "+test=final_victim",
      "+test=final_marks",
      "+test=final_traffic",
      "+test=random +seed=1 +then=random +then_seed=2",
      "+test=inval",
      "+test=ecc",
      "+test=region +then=xlat",
      "+test=core_reset +then=apb_reset",
      "+test=diag",
      "+test=backpressure +then=models"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/final/model/rac_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rac_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
