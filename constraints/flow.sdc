# Layout constraints. The sign-off modes are func.sdc and shift.sdc.
set constraints [file dirname [info script]]
if {![file exists $constraints/clocks.sdc]} { set constraints [file dirname $::env(SDC_FILE)] }
source $constraints/func.sdc

# SCAN ENABLE
# scan_en is left free at the scan flops, so that the shift paths into SI get
# their hold repair on the same tree that shifts, and scan_en gets a buffer
# tree. The clock roots and the divider gates keep their functional select.
unset_case_analysis [get_ports scan_en]
foreach cell [get_cells -hierarchical *u_mux_*] {
  switch -glob [get_property $cell ref_name] {
    INV*  { set_case_analysis 0 [get_pins -of_objects $cell -filter "lib_pin_name == A"] }
    AO22* { set_case_analysis 0 [get_pins -of_objects $cell -filter "lib_pin_name == B2"] }
  }
}
foreach cell [get_cells -hierarchical *u_gate_div*] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    set_case_analysis 0 [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  }
}

# scan_en is steady in both modes: 0 in func, and 1 in shift. It is timed in
# neither, so the layout gives it no timing either.
set_false_path -from [get_ports scan_en]

# DIVIDER SYNC HOLD
# In shift the core clock reaches only the divider, so sign-off counts the
# sync pulse's budget from the divider's own registers, which the tree
# clocks up to about 100 ps before the core registers' mean. The layout
# takes the minimum input delay 100 ps early to cover both modes.
set_input_delay {*}[at_mean_arrival clk_core] -min -100 [get_ports clk_div_sync]
