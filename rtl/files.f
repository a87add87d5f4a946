rtl/sgs_pkg.sv
rtl/sgs_clock_mux.sv
rtl/sgs_clock_gate.sv
rtl/sgs_sync.sv
rtl/sgs_reset_sync.sv
rtl/sgs_ram_1r1w_128x64.sv
rtl/sgs_ram_1p_256x128.sv
rtl/sgs_rr_arbiter.sv
rtl/sgs_slot_alloc.sv
rtl/sgs_regs.sv
rtl/sgs_cdc.sv
rtl/sgs_cmd_intake.sv
rtl/sgs_fetch_buffer.sv
rtl/sgs_fetch_classify.sv
rtl/sgs_fetch.sv
rtl/sgs_dispatch.sv
rtl/sgs_lane.sv
rtl/sgs_xbar.sv
rtl/sgs_chan_queue.sv
rtl/sgs_tally_bank.sv
rtl/sgs_tally.sv
rtl/sgs_open_count.sv
rtl/sgs_retire.sv
rtl/murdochite_sgs.sv
