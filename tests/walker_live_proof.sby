[tasks]
rtl
bad

[options]
rtl: mode prove
rtl: depth 2
bad: mode bmc
bad: depth 290

[engines]
rtl: smtbmc yices
bad: abc dc2; bmc3

[script]
rtl: read_slang mru_pkg.sv mru_ingress.sv mru_sequencer.sv mru_egress.sv mru_completion.sv mru_dirty_log.sv walker_live_stubs.sv walker_live_proof.sv tracker_depth_check.sv --top walker_live_proof --top tracker_depth_check
bad: read_slang mru_pkg.sv mru_ingress.sv mru_sequencer.sv mru_egress.sv mru_completion.sv mru_dirty_log.sv walker_live_stubs.sv walker_live_proof.sv tracker_depth_check.sv --top walker_live_proof --top tracker_depth_check -G INVARIANTS=0 -G DIRECTED=1 -G PATHS=2
eval -show tracker_depth tracker_depth_check
prep -top walker_live_proof
rtl: select -assert-count 2 w:*.u_egress.flit_valid
bad: select -assert-count 1 w:*.u_egress.flit_valid
cutpoint -noscopeinfo w:*.u_egress.flit_valid
setundef -undriven -anyseq

[files]
build/d256/src/rtl/mru_pkg.sv
build/d256/src/rtl/mru_ingress.sv
build/d256/src/rtl/mru_sequencer.sv
rtl: build/d256/src/rtl/mru_egress.sv
bad: tests/cases/walker_live_early/mru_egress.sv
build/d256/src/rtl/mru_completion.sv
build/d256/src/rtl/mru_dirty_log.sv
tests/walker_live_stubs.sv
tests/walker_live_proof.sv
tests/tracker_depth_check.sv
