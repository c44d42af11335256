{
  "top": "jrx_link",
  "files": [
    "rtl/jrx_sync.sv",
    "rtl/jrx_reset_sync.sv",
    "rtl/jrx_clock_gate.sv",
    "rtl/jrx_sram_2p.sv",
    "rtl/jrx_ring_node.sv",
    "rtl/jrx_mbist.sv",
    "rtl/jrx_disparity.sv",
    "rtl/jrx_dec8b10b.sv",
    "rtl/jrx_lane_decode.sv",
    "rtl/jrx_lane_align.sv",
    "rtl/jrx_lane_cgs.sv",
    "rtl/jrx_lane_ilas.sv",
    "rtl/jrx_descrambler.sv",
    "rtl/jrx_lane_rx.sv",
    "rtl/jrx_deskew.sv",
    "rtl/jrx_demap.sv",
    "rtl/jrx_decimator.sv",
    "rtl/jrx_link_regs.sv",
    "rtl/jrx_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jrx_tb",
    "files": [
      "rtl/jrx_sync_clear.sv",
      "rtl/jrx_lane_input.sv",
      "rtl/jrx_crossbar.sv",
      "rtl/jrx_sysref_lmfc.sv",
      "rtl/jrx_link_control.sv",
      "rtl/jrx_buffer_writer.sv",
      "rtl/jrx_pointer_reset.sv",
      "rtl/jrx_buffer_reader.sv",
      "rtl/jrx_sample_port.sv",
      "rtl/jrx_emu_clock.sv",
      "rtl/jrx_top_regs.sv",
      "rtl/jrx_top.sv",
      "tb/jrx_tb_pkg.sv",
      "tb/jrx_tx_model.sv",
      "tb/jrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=startup+sysref_copy",
      "+test=align+fill_span+span_disable",
      "+test=resets+sysref_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=flush+stopped_flush",
      "+test=relink+sync_lost+stale_ilas",
      "+test=collide+ring+ring_start",
      "+test=mbist",
      "+test=idle",
      "+test=one_link",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=phase_drop+sync_loss"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_link0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/jrx_tb_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/jrx_link.sdc"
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