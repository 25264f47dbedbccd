{
  "top": "hxu_top",
  "files": [
    "rtl/hxu_pkg.sv",
    "rtl/hxu_clock_gate.sv",
    "rtl/hxu_crc32.sv",
    "rtl/hxu_fp16_add.sv",
    "rtl/hxu_link.sv",
    "rtl/hxu_link_init.sv",
    "rtl/hxu_link_port.sv",
    "rtl/hxu_link_proj.sv",
    "rtl/hxu_link_retry.sv",
    "rtl/hxu_link_rx.sv",
    "rtl/hxu_link_rx_fifo.sv",
    "rtl/hxu_link_stage.sv",
    "rtl/hxu_link_tx.sv",
    "rtl/hxu_mem.sv",
    "rtl/hxu_mem_arb.sv",
    "rtl/hxu_mem_chan.sv",
    "rtl/hxu_mem_fifo.sv",
    "rtl/hxu_mem_gen.sv",
    "rtl/hxu_mem_ret.sv",
    "rtl/hxu_mem_slice.sv",
    "rtl/hxu_mem_track.sv",
    "rtl/hxu_regfile_64x64.sv",
    "rtl/hxu_repeater.sv",
    "rtl/hxu_sram_128x64.sv",
    "rtl/hxu_sram_256x128.sv",
    "rtl/hxu_top.sv",
    "rtl/hxu_top_channel.sv",
    "rtl/hxu_top_events.sv",
    "rtl/hxu_top_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hxu_tb",
    "files": [
      "tb/hxu_tb_pkg.sv",
      "tb/hxu_tb_fabric.sv",
      "tb/hxu_tb_link_end.sv",
      "tb/hxu_tb_phy.sv",
      "tb/hxu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=link_errors",
      "+test=unit_reset",
      "+test=partner_reset",
      "+test=next_exchange",
      "+test=contention",
      "+test=reset",
      "+test=config",
      "+test=link_reset_window",
      "+test=link_reset_window +restart_delay=80",
      "+test=lost_beat,partner_reset_ahead,partner_reset_done,empty_exchange,partner_reset_after_done,partner_reset_after_done_lost_ack,unit_reset_after_done,partner_reset_lost_ack,unit_reset_lost_ack,both_reset_answer_only,answer_before_count,empty_first_start,unit_reset_acked"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hxu_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "hxu_link",
    "hxu_mem"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hxu_top.tcl",
    "sdc": [
      "constraints/hxu_top_func.sdc"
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
