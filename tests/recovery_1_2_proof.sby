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
rtl: read_slang mru_pkg.sv -v reference=reference/mru_ingress.sv -v reference=reference/mru_sequencer.sv -v recovery=recovery/mru_ingress.sv -v recovery=recovery/mru_sequencer.sv recovery_1_2_proof.sv --top recovery_1_2_pair
bad: read_slang mru_pkg.sv -v reference=reference/mru_ingress.sv -v reference=reference/mru_sequencer.sv -v recovery=recovery/mru_ingress.sv -v recovery=recovery/mru_sequencer.sv recovery_1_2_proof.sv --top recovery_1_2_pair -G INVARIANTS=0
prep -top recovery_1_2_proof

[files]
mru_pkg.sv build/eco12/src/rtl/mru_pkg.sv
reference/mru_ingress.sv build/eco/reset_entry/src/rtl/mru_ingress.sv
reference/mru_sequencer.sv build/eco/reset_entry/src/rtl/mru_sequencer.sv
rtl: recovery/mru_ingress.sv build/eco12/src/rtl/mru_ingress.sv
bad: recovery/mru_ingress.sv tests/cases/recovery_path_b_stall/mru_ingress.sv
recovery/mru_sequencer.sv build/eco12/src/rtl/mru_sequencer.sv
tests/recovery_1_2_proof.sv
