# The register inputs whose fan-in release 1.2's ECO changes: the mesh write
# port's registers, whose skid mux goes, and the registers that the
# sequencer's allocation reaches, whose full flag term goes.
set groups {
  ready        {u_ingress.mesh_wr_ready*}
  mesh_data    {u_ingress.main_data_q*}
  mesh_enables {u_ingress.main_be_q*}
  mesh_headers {u_ingress.main_hdr_q*}
  framing      {u_ingress.main_valid_q* u_ingress.first_valid_q* u_ingress.beat_second_q* u_ingress.framing_error*}
  allocation   {u_sequencer.head_* u_sequencer.stage1_* u_tracker.write_valid_q*}
  path_empty   {u_egress_a.pipe_empty_q* u_egress_b.pipe_empty_q*}
}

# Hold at the mesh write inputs may be no thinner at FF than the block's
# worst hold in release 1.1.
set hold_floors {
  mesh_data    8.1
  mesh_enables 8.1
  mesh_headers 8.1
  framing      8.1
}
