{
  "top": "crewel_dsr",
  "files": [
    "rtl/dsr_sync.sv",
    "rtl/dsr_reset_copy.sv",
    "rtl/dsr_clock_gate.sv",
    "rtl/dsr_clock_inv.sv",
    "rtl/dsr_clock_nand3.sv",
    "rtl/dsr_clock_buf.sv",
    "rtl/dsr_clocks.sv",
    "eco/rtl/dsr_axi_slave.sv",
    "rtl/dsr_cfg.sv",
    "eco/rtl/dsr_run_control.sv",
    "rtl/dsr_sine_table.sv",
    "rtl/dsr_rotator.sv",
    "rtl/dsr_interp_coef.sv",
    "rtl/dsr_interp_filter.sv",
    "rtl/dsr_chip_assembler.sv",
    "rtl/dsr_interp.sv",
    "rtl/dsr_sram_code.sv",
    "rtl/dsr_code.sv",
    "rtl/dsr_slice_arm.sv",
    "eco/rtl/dsr_slice_energy.sv",
    "eco/rtl/dsr_slice.sv",
    "rtl/dsr_leading_one.sv",
    "rtl/dsr_loop_discriminator.sv",
    "rtl/dsr_loop_filter.sv",
    "eco/rtl/dsr_loop.sv",
    "rtl/dsr_sram_reorder.sv",
    "rtl/dsr_reorder_write.sv",
    "rtl/dsr_reorder_read.sv",
    "rtl/dsr_reorder.sv",
    "eco/rtl/crewel_dsr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_hr", "period_ns": 8.889, "target_ns": 8.889},
    {"port": "clk_lr", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_scan", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "crewel_dsr_tb",
    "files": ["eco/tb/crewel_dsr_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lr_rate",
      "+test=closed_loop",
      "+test=exact",
      "+test=idle",
      "+test=rate_switch",
      "+test=resets",
      "+test=axi",
      "+test=deint",
      "+test=frame"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dsr_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/hr.sdc"]
  },
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
