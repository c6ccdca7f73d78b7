# CLOCK WIRES
# Clock wires are estimated as M5 at 19.3 ohm/um, not the platform's 51, and
# the tree is built from LVT buffers, as the insertion target needs.
set_wire_rc -clock -layer M5

# SCAN CLOCK PORT BUFFER
# scan_clk is held at 0 in the layout's constraints, so port buffering
# passed it by. It gets its buffer here, beside its pin.
set port [[ord::get_db_block] findBTerm scan_clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {[$pin_box xMin] / double($dbu) - 3.0}] [expr {[$pin_box yMin] / double($dbu)}]]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$port getNet] getName] -location $location \
  -buffer_name scan_clk_buffer -net_name scan_clk_root
