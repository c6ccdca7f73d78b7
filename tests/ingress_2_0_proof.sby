[tasks]
rtl
bad

[options]
rtl: mode prove
rtl: depth 10
bad: mode bmc
bad: depth 540

[engines]
rtl: smtbmc yices
bad: abc bmc3

[script]
rtl: read_slang mru_pkg.sv mru_ingress.sv mru_sequencer.sv ingress_2_0_proof.sv tracker_depth_check.sv --top ingress_2_0_proof --top tracker_depth_check
bad: read_slang mru_pkg.sv mru_ingress.sv mru_sequencer.sv ingress_2_0_proof.sv tracker_depth_check.sv --top ingress_2_0_proof --top tracker_depth_check -G INVARIANTS=0 -G FILL=1
eval -show tracker_depth tracker_depth_check
prep -top ingress_2_0_proof

[files]
build/d256/reset_entry/src/rtl/mru_pkg.sv
rtl: build/d256/reset_entry/src/rtl/mru_ingress.sv
bad: tests/cases/reset_entry_admit_room/mru_ingress.sv
build/d256/reset_entry/src/rtl/mru_sequencer.sv
tests/ingress_2_0_proof.sv
tests/tracker_depth_check.sv
