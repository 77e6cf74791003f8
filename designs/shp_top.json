{
  "top": "shp_top",
  "files": [
    "rtl/shp_pkg.sv",
    "rtl/cal_arbiter.sv",
    "rtl/cal_free_list.sv",
    "rtl/cal_out_queue.sv",
    "rtl/cal_slot_valid.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_outq.sv",
    "rtl/lane_recip.sv",
    "rtl/mbist_collar.sv",
    "rtl/pipe_ingress.sv",
    "rtl/pipe_ring_node.sv",
    "rtl/reg_fifo.sv",
    "rtl/release_queue.sv",
    "rtl/ring_node.sv",
    "rtl/shp_calendar.sv",
    "rtl/shp_lane.sv",
    "rtl/shp_pipe.sv",
    "rtl/shp_release.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/bank_pipe.sv",
    "rtl/bank_table.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/ovl_broadcast.sv",
    "rtl/ovl_pick.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_ctrl.sv",
    "rtl/shp_top.sv",
    "rtl/spine.sv",
    "rtl/spine_charge.sv",
    "rtl/spine_delay.sv",
    "rtl/spine_reset.sv",
    "rtl/tenant_buckets.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "shp_tb",
    "files": [
      "tb/tb_model_pkg.sv",
      "tb/shp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +ring_ns=1.7",
      "+test=latency +ring_ns=1.7",
      "+test=forwarding +ring_ns=1.7",
      "+test=tenants +ring_ns=1.7",
      "+test=shaping +ring_ns=1.7",
      "+test=stall +ring_ns=1.7",
      "+test=core_reset +ring_ns=1.7",
      "+test=ring_reset +ring_ns=1.7",
      "+test=fill +ring_ns=1.7 +last_reservation",
      "+test=bist +ring_ns=10 +answered_reset +sram_fault=shp_tb.dut.u_pipe2.g_lane[1].u_lane.u_sram1.u_mem +fault_node=3 +fault_bit=3 +sram_fault2=shp_tb.dut.u_buckets.g_bank[5].u_pipe.u_sram.u_mem +fault2_node=0 +fault2_bit=5 +decoder_fault=shp_tb.dut.u_pipe0.g_lane[2].u_lane.u_sram0.u_mem +decoder_word=6 +decoder_node=1 +decoder_bit=4",
      "+test=bist +ring_ns=1.7 +sram_fault=all +over_order",
      "+test=virus +ring_ns=1.7 +long_deferral"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/shp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "shp_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/shp_top.tcl",
    "sdc": [
      "flow/sdc/shp_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
