rtl/tme_pkg.sv
rtl/tme_sync.sv
rtl/tme_reset_sync.sv
rtl/tme_icg.sv
rtl/tme_sram_sp256x128.sv
rtl/tme_sram_rf128x64.sv
rtl/tme_hdr_in.sv
rtl/tme_post_in.sv
rtl/tme_ptab.sv
rtl/tme_uxs.sv
rtl/tme_resume.sv
rtl/tme_match.sv
rtl/tme_stage.sv
rtl/tme_dma_out.sv
rtl/tme_rsp.sv
rtl/tme_regs.sv
rtl/tme.sv
