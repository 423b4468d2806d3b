rtl/ks_csi_pkg.sv
rtl/ks_dec_pkg.sv
rtl/ks_sync.sv
rtl/ks_reset_bridge.sv
rtl/ks_cdc_fifo.sv
rtl/ks_clocks.sv
rtl/ks_eclk_start.sv
rtl/ks_resets.sv
rtl/ks_reset_sync.sv
rtl/ks_reset_copy.sv
rtl/ks_io_adc.sv
rtl/ks_io_sdram.sv
rtl/ks_dec_rom.sv
rtl/ks_cgs.sv
rtl/ks_line_lock.sv
rtl/ks_chroma_ram.sv
rtl/ks_chroma_sine.sv
rtl/ks_chroma.sv
rtl/ks_resampler.sv
rtl/ks_decoder.sv
rtl/ks_frame_timer.sv
rtl/ks_test_pattern.sv
rtl/ks_deinterlacer.sv
rtl/ks_line_sram.sv
rtl/ks_adc_check.sv
rtl/ks_channel.sv
rtl/ks_sdram_ctrl.sv
rtl/ks_sdram_test.sv
rtl/ks_field_store.sv
rtl/ks_credit_link.sv
rtl/ks_csi_packetizer.sv
rtl/ks_csi_sequencer.sv
rtl/ks_csi_gearbox.sv
rtl/ks_csi_phy.sv
rtl/ks_csi_port.sv
rtl/ks_port_balance.sv
rtl/ks_port_sched.sv
rtl/ks_i2c_slave.sv
rtl/ks_regfile.sv
rtl/ks_cfg_sync.sv
rtl/ks_stat_sync.sv
rtl/ks_mem_test_sync.sv
rtl/ks_control.sv
rtl/kingsnake_top.sv
