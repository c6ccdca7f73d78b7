# CLK_CORE
create_clock -name clk_core -period 939.8 [get_ports clk_core]
set_clock_uncertainty -setup 28.2 [get_clocks clk_core]

# CLK_DIV2 AND CLK_DIV4
# The divided clocks are clk_core pulses passed by the clock gates of the divider, so they
# are created on the gate outputs, ahead of the scan clock muxes, and rise with clk_core.
proc clock_gate_output {instance} {
  foreach cell [get_cells -hierarchical *${instance}*] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  error "no clock gate cell under $instance"
}

create_generated_clock -name clk_div2 -source [get_ports clk_core] -edges {1 2 5} \
  [clock_gate_output u_gate_div2]
set_clock_uncertainty -setup 56.4 [get_clocks clk_div2]

create_generated_clock -name clk_div4 -source [get_ports clk_core] -edges {1 2 9} \
  [clock_gate_output u_gate_div4]
set_clock_uncertainty -setup 112.8 [get_clocks clk_div4]

# HOLD
set_clock_uncertainty -hold 8 [all_clocks]
