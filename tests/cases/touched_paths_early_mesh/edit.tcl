# The chip drives the mesh write port 150 ps before the edge that its data is
# timed against, so the data reaches the input registers within their hold
# window.
set_input_delay {*}[at_mean_arrival clk_core] -min -150 [get_ports {mesh_wr_data* mesh_wr_be* mesh_wr_hdr*}]
puts "mesh_wr_data, mesh_wr_be and mesh_wr_hdr now arrive 150 ps before the edge"
