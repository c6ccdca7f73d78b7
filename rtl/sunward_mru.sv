// Write-mirroring unit of one chiplet memory port, flat top level.
module sunward_mru (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_div2_n,
  input  logic         rst_div4_n,
  input  logic         clk_div_sync,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // MESH WRITE
  input  logic         mesh_wr_valid,
  output logic         mesh_wr_ready,
  input  logic [255:0] mesh_wr_data,
  input  logic [31:0]  mesh_wr_be,
  input  logic [47:0]  mesh_wr_hdr,
  input  logic         mesh_wr_last,

  // COMPLETION
  output logic         mesh_cpl_valid,
  input  logic         mesh_cpl_ready,
  output logic [11:0]  mesh_cpl_tag,

  // REGION STREAM
  output logic         mesh_rgn_valid,
  input  logic         mesh_rgn_ready,
  output logic [16:0]  mesh_rgn_number,
  input  logic         mesh_rgn_done_valid,
  input  logic [16:0]  mesh_rgn_done_number,

  // PATH A
  output logic         pa_flit_valid,
  input  logic         pa_flit_ready,
  output logic [639:0] pa_flit_data,
  input  logic         pa_ack_valid,
  input  logic [15:0]  pa_ack_seq,
  input  logic         pa_sb_valid,
  output logic         pa_sb_ready,
  input  logic [31:0]  pa_sb_data,

  // PATH B
  output logic         pb_flit_valid,
  input  logic         pb_flit_ready,
  output logic [639:0] pb_flit_data,
  input  logic         pb_ack_valid,
  input  logic [15:0]  pb_ack_seq,
  input  logic         pb_sb_valid,
  output logic         pb_sb_ready,
  input  logic [31:0]  pb_sb_data,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // Scan chains are stitched in the layout; the RTL ties the outputs low.
  assign scan_out = '0;

endmodule
