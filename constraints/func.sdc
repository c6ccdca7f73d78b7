# A copy of this file in the flow's results folder finds the shared files through SDC_FILE.
set constraints [file dirname [info script]]
if {![file exists $constraints/clocks.sdc]} { set constraints [file dirname $::env(SDC_FILE)] }
source $constraints/clocks.sdc

# MODE
# scan_en is low outside scan, so every domain root takes its functional clock.
set_case_analysis 0 [get_ports scan_en]

# scan_clk is held low by the tester outside scan, so the domain roots see only clk_core.
set_case_analysis 0 [get_ports scan_clk]

source $constraints/electrical.sdc
source /opt/signoff/sdc.tcl

# CLK_CORE PORTS
# Mesh streams and the divider sync pulse, against the mean arrival at their registers.
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports -filter "direction == input" {mesh_* clk_div_sync}]
set core_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$outside -max 375 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 375 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Scan ports idle in this mode and get 40% of the core period.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 376 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 376 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# DIVIDED CLOCK SOURCE DELAY
# Divided-clock budgets count from the clk_core pin, but the timer counts a divided clock
# from its gate output. Once the tree is built, the gate's late arrival at this corner is
# added to every divided output maximum and taken off every divided input minimum, so no
# budget is loosened. The sign-off propagates the clocks only after reading this file, so
# they are propagated here before the delay is measured. With ideal clocks, as before the
# tree or in an early sign-off, it is 0.
proc source_delay {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} { return 0.0 }
  foreach master [all_clocks] { set_propagated_clock $master }
  if {![get_property [get_clocks clk_core] is_propagated]} { return 0.0 }
  set pin [lindex [get_property [get_clocks $clock] sources] 0]
  set delay [get_property $pin arrival_max_rise]
  if {![string is double -strict $delay] || $delay <= 0.0} {
    error "no clock arrival at [get_full_name $pin] for the $clock source delay"
  }
  return $delay
}

# CLK_DIV2 PORTS
set div2_delay [source_delay clk_div2]

# Path A and B flits and acknowledges
set path_inputs [get_ports -filter "direction == input" {pa_flit_* pa_ack_* pb_flit_* pb_ack_*}]
set path_outputs [get_ports -filter "direction == output" {pa_flit_* pa_ack_* pb_flit_* pb_ack_*}]
set_input_delay -clock clk_div2 -max 940 $path_inputs
set_input_delay -clock clk_div2 -min [expr {0 - $div2_delay}] $path_inputs
set_output_delay -clock clk_div2 -max [expr {940 + $div2_delay}] $path_outputs
set_output_delay -clock clk_div2 -min 0 $path_outputs

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay -clock clk_div2 -max 1030 $axi_inputs
set_input_delay -clock clk_div2 -min [expr {0 - $div2_delay}] $axi_inputs
set_output_delay -clock clk_div2 -max [expr {1030 + $div2_delay}] $axi_outputs
set_output_delay -clock clk_div2 -min 0 $axi_outputs

# CLK_DIV4 PORTS
# Path A and B sidebands
set div4_delay [source_delay clk_div4]
set sideband_inputs [get_ports -filter "direction == input" {pa_sb_* pb_sb_*}]
set sideband_outputs [get_ports -filter "direction == output" {pa_sb_* pb_sb_*}]
set_input_delay -clock clk_div4 -max 1690 $sideband_inputs
set_input_delay -clock clk_div4 -min [expr {0 - $div4_delay}] $sideband_inputs
set_output_delay -clock clk_div4 -max [expr {1690 + $div4_delay}] $sideband_outputs
set_output_delay -clock clk_div4 -min 0 $sideband_outputs

source $constraints/resets.sdc
