rtl/mru_pkg.sv
rtl/mru_clock_gate.sv
rtl/mru_clock_mux.sv
rtl/mru_reset_sync.sv
rtl/mru_sram_256x128.sv
rtl/mru_sram_256x64.sv
rtl/mru_clock_reset.sv
rtl/mru_ingress.sv
rtl/mru_sequencer.sv
rtl/mru_tracker.sv
rtl/mru_completion.sv
rtl/mru_sideband_rx.sv
rtl/mru_egress.sv
rtl/mru_dirty_log.sv
rtl/mru_resync.sv
rtl/mru_csr.sv
rtl/sunward_mru.sv
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
model/mru_ref_model.sv
tb/mru_remote_model.sv
tb/sunward_mru_tb.sv
