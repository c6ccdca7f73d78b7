[tasks]
rtl
bad

[options]
rtl: mode prove
rtl: depth 4
bad: mode bmc
bad: depth 8

[engines]
smtbmc yices

[script]
rtl: read_slang mru_pkg.sv -v reference=reference/mru_ingress.sv -v reference=reference/mru_sequencer.sv -v derivative=derivative/mru_ingress.sv -v derivative=derivative/mru_sequencer.sv recovery_2_0_proof.sv tracker_depth_check.sv --top recovery_2_0_pair --top tracker_depth_check
bad: read_slang mru_pkg.sv -v reference=reference/mru_ingress.sv -v reference=reference/mru_sequencer.sv -v derivative=derivative/mru_ingress.sv -v derivative=derivative/mru_sequencer.sv recovery_2_0_proof.sv tracker_depth_check.sv --top recovery_2_0_pair --top tracker_depth_check -G INVARIANTS=0
eval -show tracker_depth tracker_depth_check
prep -top recovery_2_0_proof

[files]
mru_pkg.sv build/d256/src/rtl/mru_pkg.sv
reference/mru_ingress.sv build/d256/reset_entry/src/rtl/mru_ingress.sv
reference/mru_sequencer.sv build/d256/reset_entry/src/rtl/mru_sequencer.sv
rtl: derivative/mru_ingress.sv build/d256/src/rtl/mru_ingress.sv
bad: derivative/mru_ingress.sv tests/cases/admission_path_b_stall/mru_ingress.sv
derivative/mru_sequencer.sv build/d256/src/rtl/mru_sequencer.sv
tests/recovery_2_0_proof.sv
tests/tracker_depth_check.sv
