# A copy of this file in the flow's results folder finds the shared files through SDC_FILE.
set constraints [file dirname [info script]]
if {![file exists $constraints/clocks.sdc]} { set constraints [file dirname $::env(SDC_FILE)] }

# SCAN_CLK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]

source $constraints/clocks.sdc

# MODE
# scan_en selects scan_clk at all three domain roots and puts every scan flop in shift.
set_case_analysis 1 [get_ports scan_en]

# The timer still passes the functional clocks through the root muxes under this select,
# so their arc from the functional input (A1 of the AO22 in mru_clock_mux) is disabled.
foreach cell [get_cells -hierarchical *u_mux_*] {
  if {[string match AO22* [get_property $cell ref_name]]} {
    set_disable_timing -from A1 -to Y $cell
  }
}

source $constraints/electrical.sdc
source /opt/signoff/sdc.tcl

# SCAN PORTS
# In shift every data port is timed against scan_clk, 40% of its period each way.
set outside [at_mean_arrival scan_clk]
set fixed {clk_core scan_clk clk_div_sync rst_core_n rst_div2_n rst_div4_n}
set shift_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $fixed} { lappend shift_inputs $port }
}
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# DIVIDER SYNC
# The divider stays on clk_core in shift, so its sync input keeps that clock.
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 376 [get_ports clk_div_sync]
set_input_delay {*}$core_outside -min 0 [get_ports clk_div_sync]

# DIVIDER TO SCAN DOMAINS
# The phase counter runs on clk_core through shift while the domain flops take scan_clk,
# and its phase outputs matter only in functional mode. The two clocks have no fixed
# phase, so the paths are bounded to one core period and carry no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks scan_clk] 939.8
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]

source $constraints/resets.sdc
