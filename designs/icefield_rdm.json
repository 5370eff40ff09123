{
  "top": "icefield_rdm",
  "files": [
    "rtl/rdm_pkg.sv",
    "rtl/rdm_clock_gate.sv",
    "rtl/rdm_lockup.sv",
    "rtl/rdm_lane_add.sv",
    "rtl/rdm_valid_bits.sv",
    "rtl/rdm_bank.sv",
    "rtl/rdm_bank_arbiter.sv",
    "rtl/rdm_dec_read.sv",
    "rtl/rdm_combine.sv",
    "rtl/rdm_slot_store.sv",
    "rtl/rdm_free_list.sv",
    "rtl/rdm_close_fifo.sv",
    "rtl/rdm_head_copy.sv",
    "rtl/rdm_reorder.sv",
    "rtl/rdm_slice.sv",
    "rtl/rdm_sync.sv",
    "rtl/rdm_sync_noreset.sv",
    "rtl/rdm_reset.sv",
    "rtl/rdm_zc_divider.sv",
    "rtl/rdm_lane_walker.sv",
    "rtl/rdm_desc_setup.sv",
    "rtl/rdm_lane_tags.sv",
    "rtl/rdm_desc_queue.sv",
    "rtl/rdm_llr_buffer.sv",
    "rtl/rdm_dispatch.sv",
    "rtl/rdm_completion.sv",
    "rtl/rdm_counters.sv",
    "rtl/rdm_snapshot.sv",
    "rtl/rdm_ring.sv",
    "rtl/icefield_rdm.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "icefield_rdm_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=conflict",
      "+test=aligned",
      "+test=qm6",
      "+test=smallzc",
      "+test=newdata",
      "+test=illegal,rejects",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=snapshot_reset,short_reset",
      "+test=ring_regs",
      "+test=order"
    ],
    "timescale": "1ns/1ps"
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/rdm_model.py",
  "macros": [
    "rdm_slice",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_gllr_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "flow": {
    "config": "flow/settings_top.tcl",
    "sdc": [
      "constraints/icefield_rdm_func.sdc"
    ]
  }
}
