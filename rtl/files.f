rtl/zns_pkg.sv
rtl/clock_gate.sv
rtl/data_select.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_sp_256x64.sv
rtl/sram_sp_256x34.sv
rtl/sram_tp_64x64.sv
rtl/zns_intake.sv
rtl/zns_window.sv
rtl/zns_hold_queue.sv
rtl/zns_zone_alloc.sv
rtl/zns_reorder.sv
rtl/zns_noc_if.sv
rtl/zns_dispatch.sv
rtl/zns_gc_port.sv
rtl/zns_map_pipe.sv
rtl/zns_regs.sv
rtl/zns_reg_bridge.sv
rtl/manghen_zns.sv
