# The divided port delays as they stand with no gate delay added: every
# budget counts from the gate output.
set_input_delay -clock clk_div2 -min 0 [get_ports -filter "direction == input" {pa_flit_* pa_ack_* pb_flit_* pb_ack_* axi_*}]
set_output_delay -clock clk_div2 -max 940 [get_ports -filter "direction == output" {pa_flit_* pa_ack_* pb_flit_* pb_ack_*}]
set_output_delay -clock clk_div2 -max 1030 [get_ports -filter "direction == output" axi_*]
set_input_delay -clock clk_div4 -min 0 [get_ports -filter "direction == input" {pa_sb_* pb_sb_*}]
set_output_delay -clock clk_div4 -max 1690 [get_ports -filter "direction == output" {pa_sb_* pb_sb_*}]
