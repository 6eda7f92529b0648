rtl/dsr_sync.sv
rtl/dsr_reset_copy.sv
rtl/dsr_clock_gate.sv
rtl/dsr_clock_inv.sv
rtl/dsr_clock_nand3.sv
rtl/dsr_clock_buf.sv
rtl/dsr_clocks.sv
eco/rtl/dsr_axi_slave.sv
rtl/dsr_cfg.sv
eco/rtl/dsr_run_control.sv
rtl/dsr_sine_table.sv
rtl/dsr_rotator.sv
rtl/dsr_interp_coef.sv
rtl/dsr_interp_filter.sv
rtl/dsr_chip_assembler.sv
rtl/dsr_interp.sv
rtl/dsr_sram_code.sv
rtl/dsr_code.sv
rtl/dsr_slice_arm.sv
eco/rtl/dsr_slice_energy.sv
eco/rtl/dsr_slice.sv
rtl/dsr_leading_one.sv
rtl/dsr_loop_discriminator.sv
rtl/dsr_loop_filter.sv
eco/rtl/dsr_loop.sv
rtl/dsr_sram_reorder.sv
rtl/dsr_reorder_write.sv
rtl/dsr_reorder_read.sv
rtl/dsr_reorder.sv
eco/rtl/crewel_dsr.sv
