set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# KEEP-OUT
# The base die's power TSV field: a square of 9% of the outline centred at
# (W/3, H/2), closed to cells and to every wire on M1 to M7, straps included.
set side [expr {0.3 * sqrt($width * $height)}]
set x1 [expr {round(($width / 3.0 - $side / 2.0) / 0.054) * 0.054}]
set y1 [expr {round(($height / 2.0 - $side / 2.0) / 0.27) * 0.27}]
set x2 [expr {$x1 + round($side / 0.054) * 0.054}]
set y2 [expr {$y1 + round($side / 0.27) * 0.27}]
set box [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}]

odb::dbBlockage_create $block {*}$box
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] {*}$box
}

# Rows are cut at the keep-out, and one row beyond its lower and upper
# edges, where the rails would lie on the obstruction's edge.
lassign $box box_x1 box_y1 box_x2 box_y2
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] < $box_y1 || [$row_box yMin] > $box_y2} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set row_x1 [$row_box xMin]
  set row_x2 [$row_box xMax]
  set row_y [$row_box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($box_x1 - $row_x1) / $spacing}]
  set east_x [expr {$row_x1 + (($box_x2 - $row_x1 + $spacing - 1) / $spacing) * $spacing}]
  set east_sites [expr {($row_x2 - $east_x) / $spacing}]
  odb::dbRow_create $block ${name}_WEST $site $row_x1 $row_y $orient HORIZONTAL $west_sites $spacing
  odb::dbRow_create $block ${name}_EAST $site $east_x $row_y $orient HORIZONTAL $east_sites $spacing
}

puts [format "Keep-out %.3f %.3f %.3f %.3f (%.2f um square)" $x1 $y1 $x2 $y2 [expr {$x2 - $x1}]]

# PINS
# Each interface sits on the edge of the unit that serves it. Buses are laid
# out in ascending bit order, west to east and south to north.
proc place_edge {edge ports from to} {
  upvar width width height height
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      south {set layer M5; set location [list $position 0]}
      north {set layer M5; set location [list $position $height]}
      west  {set layer M4; set location [list 0 $position]}
      east  {set layer M4; set location [list $width $position]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name} {
  lsort -dictionary [lmap port [get_ports $name] {get_name $port}]
}

# Path fields: the flit data of each bank lies under its column, so the
# pin spans follow the macro pitch worked out in macros.tcl.
set bank_width 16.72
set channel    14.04
set log_width  [expr {4 * $bank_width + $channel}]
set field_x    [expr {($x1 + $x2) / 2.0 + $log_width / 2.0 + $channel}]
set column_pitch [expr {$bank_width + $channel / 2.0}]

foreach path {pa pb} edge {south north} {
  set control [concat ${path}_flit_valid ${path}_flit_ready ${path}_ack_valid [bus ${path}_ack_seq*] \
                 ${path}_sb_valid ${path}_sb_ready [bus ${path}_sb_data*]]
  place_edge $edge $control [expr {$field_x - $channel - 4.0}] [expr {$field_x - 1.0}]
  set data [bus ${path}_flit_data*]
  for {set column 0} {$column < 5} {incr column} {
    set start [expr {$field_x + $column * $column_pitch}]
    place_edge $edge [lrange $data [expr {$column * 128}] [expr {$column * 128 + 127}]] \
      $start [expr {$start + $column_pitch}]
  }
}

# Mesh side, centred on the midline beside the ingress and completion.
set mesh [concat mesh_wr_valid mesh_wr_ready mesh_wr_last [bus mesh_wr_be*] [bus mesh_wr_hdr*] \
            [bus mesh_wr_data*] mesh_cpl_valid mesh_cpl_ready [bus mesh_cpl_tag*] \
            mesh_rgn_valid mesh_rgn_ready [bus mesh_rgn_number*] \
            mesh_rgn_done_valid [bus mesh_rgn_done_number*]]
place_edge west $mesh [expr {0.2 * $height}] [expr {0.8 * $height}]

# East strip: clock root on the midline, AXI4-Lite above, scan below.
place_pin -pin_name clk_core -layer M4 -location [list $width [expr {$height / 2.0}]] \
  -force_to_die_boundary
set write_channel [concat axi_awvalid axi_awready [bus axi_awaddr*] [bus axi_awprot*] \
                     axi_wvalid axi_wready [bus axi_wdata*] [bus axi_wstrb*] \
                     axi_bvalid axi_bready [bus axi_bresp*]]
set read_channel [concat axi_arvalid axi_arready [bus axi_araddr*] [bus axi_arprot*] \
                    axi_rvalid axi_rready [bus axi_rdata*] [bus axi_rresp*]]
set controls {clk_div_sync rst_core_n rst_div2_n rst_div4_n scan_clk}
place_edge east [concat $controls $write_channel] [expr {0.52 * $height}] [expr {0.9 * $height}]
place_edge east [concat $read_channel scan_en [bus scan_in*] [bus scan_out*]] \
  [expr {0.1 * $height}] [expr {0.48 * $height}]
