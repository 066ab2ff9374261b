rtl/pfu_pkg.sv
rtl/pfu_sram_64x21.sv
rtl/pfu_sram_256x128.sv
rtl/pfu_sram_64x256.sv
rtl/pfu_clock_gate.sv
rtl/pfu_sync.sv
rtl/pfu_reset_sync.sv
rtl/pfu_list_walker.sv
rtl/pfu_axi_read.sv
rtl/pfu_tag_lookup.sv
rtl/pfu_fill_buffer.sv
rtl/pfu_retire.sv
rtl/pfu_data_store.sv
rtl/pfu_decode.sv
rtl/pfu_mad.sv
rtl/pfu_rebase.sv
rtl/pfu_out_port.sv
rtl/pfu_ahb_regs.sv
rtl/pfu_cdc.sv
rtl/pfu.sv
