# TOOL INCLUDES
include tools/synth.mk
include tools/eqcheck.mk
include tools/pnr.mk
include tools/four_state.mk
include tools/scan_flush.mk
include tools/eco.mk
