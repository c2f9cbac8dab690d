rtl/ragwort_pkg.sv
rtl/rg_sync.sv
rtl/rg_reset_sync.sv
rtl/rg_clock_gate.sv
rtl/rg_revision.sv
rtl/rg_sram_256x64.sv
rtl/rg_sram_256x32.sv
rtl/rg_skid.sv
rtl/rg_crc32c.sv
rtl/rg_crc16.sv
rtl/rg_marker.sv
rtl/rg_cmd.sv
rtl/rg_host.sv
rtl/rg_seg.sv
rtl/rg_hdr.sv
rtl/rg_hdg.sv
rtl/rg_dif.sv
rtl/rg_ddg.sv
rtl/rg_conn.sv
rtl/rg_frm.sv
rtl/rg_rtx.sv
rtl/rg_rbuf.sv
rtl/rg_regs_fab.sv
rtl/rg_event_counter.sv
rtl/rg_regs_core.sv
rtl/rg_regs.sv
rtl/rg_mbist.sv
rtl/ragwort_dis.sv
