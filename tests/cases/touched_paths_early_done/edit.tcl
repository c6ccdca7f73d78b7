# The chip drives the completion port 150 ps before the edge that its data is
# timed against, so the data reaches the completion number registers within
# their hold window.
set_input_delay {*}[at_mean_arrival clk_core] -min -150 [get_ports {mesh_rgn_done_number* mesh_rgn_done_valid}]
puts "mesh_rgn_done_number and mesh_rgn_done_valid now arrive 150 ps before the edge"
