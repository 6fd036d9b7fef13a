{
  "top": "tcon_chip",
  "files": [
    "rtl/tcon_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/backlight.sv",
    "rtl/clock_gate.sv",
    "rtl/compensate.sv",
    "rtl/degamma.sv",
    "rtl/frame_ctrl.sv",
    "rtl/jtag_tap.sv",
    "rtl/led_link.sv",
    "rtl/mbist.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/pad_tri_out.sv",
    "rtl/pix_fifo.sv",
    "rtl/pnl_out.sv",
    "rtl/regs.sv",
    "rtl/solver.sv",
    "rtl/solver_fifo.sv",
    "rtl/solver_mac.sv",
    "rtl/solver_skid.sv",
    "rtl/solver_target.sv",
    "rtl/spi_port.sv",
    "rtl/sram_1p.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/tcon_chip.sv",
    "rtl/tcon_core.sv",
    "rtl/test_ctrl.sv",
    "rtl/test_ctrl_pad_mux.sv",
    "rtl/vid_in.sv",
    "rtl/zone_stats.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "vid_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcon_tb",
    "files": [
      "model/tcon_model_pkg.sv",
      "tb/tcon_led_monitor.sv",
      "tb/tcon_panel_monitor.sv",
      "tb/tcon_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=gaps +then=spi",
      "+test=fields",
      "+test=fifo",
      "+test=overrun",
      "+test=startup",
      "+test=dim",
      "+test=solver +then=dense",
      "+test=format",
      "+test=jtag +then=pixblank"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tcon_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "solve_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}