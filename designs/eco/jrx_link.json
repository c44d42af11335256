{
  "top": "jrx_link",
  "files": [
    "build/eco/src/rtl/jrx_sync.sv",
    "build/eco/src/rtl/jrx_reset_sync.sv",
    "build/eco/src/rtl/jrx_clock_gate.sv",
    "build/eco/src/rtl/jrx_sram_2p.sv",
    "build/eco/src/rtl/jrx_ring_node.sv",
    "build/eco/src/rtl/jrx_mbist.sv",
    "build/eco/src/rtl/jrx_disparity.sv",
    "build/eco/src/rtl/jrx_dec8b10b.sv",
    "build/eco/src/rtl/jrx_lane_decode.sv",
    "build/eco/src/rtl/jrx_lane_align.sv",
    "build/eco/src/rtl/jrx_lane_cgs.sv",
    "build/eco/src/rtl/jrx_lane_ilas.sv",
    "build/eco/src/rtl/jrx_descrambler.sv",
    "build/eco/src/rtl/jrx_lane_rx.sv",
    "build/eco/src/rtl/jrx_deskew.sv",
    "build/eco/src/rtl/jrx_demap.sv",
    "build/eco/src/rtl/jrx_decimator.sv",
    "build/eco/src/rtl/jrx_link_regs.sv",
    "build/eco/src/rtl/jrx_link.sv"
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
      "build/eco/src/rtl/jrx_lane_input.sv",
      "build/eco/src/rtl/jrx_crossbar.sv",
      "build/eco/src/rtl/jrx_sysref_lmfc.sv",
      "build/eco/src/rtl/jrx_link_control.sv",
      "build/eco/src/rtl/jrx_buffer_writer.sv",
      "build/eco/src/rtl/jrx_pointer_reset.sv",
      "build/eco/src/rtl/jrx_buffer_reader.sv",
      "build/eco/src/rtl/jrx_sample_port.sv",
      "build/eco/src/rtl/jrx_emu_clock.sv",
      "build/eco/src/rtl/jrx_top_regs.sv",
      "build/eco/src/rtl/jrx_top.sv",
      "build/eco/src/tb/jrx_tb_pkg.sv",
      "build/eco/src/tb/jrx_tx_model.sv",
      "build/eco/src/tb/jrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=startup",
      "+test=align",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=flush",
      "+test=relink",
      "+test=collide",
      "+test=ring",
      "+test=mbist",
      "+test=idle",
      "+test=one_link",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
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
