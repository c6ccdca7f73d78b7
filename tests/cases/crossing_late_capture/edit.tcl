# The leaf clock buffer of one flit register becomes a hold buffer, so the
# register takes the core domain's data long after the launch edge.
set flop [lindex [get_cells u_egress_a.flit_data*] 0]
set clock_net [get_nets -of_objects [get_pins -of_objects $flop -filter "is_clock == 1"]]
set leaf [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
puts "Leaf [get_full_name $leaf] of [get_full_name $flop] becomes HB4xp67_ASAP7_75t_R"
replace_cell $leaf HB4xp67_ASAP7_75t_R
