# CLOCK WIRES
# Clock wires are estimated as M5 at 19.3 ohm/um, not the platform's 51, and
# the tree is built from SLVT buffers, as the insertion target needs.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Port buffering passes by inputs that the constraints hold constant, such
# as scan_clk, and a few others. Each input that still meets logic other
# than a buffer or an inverter gets a buffer beside its pin; the tree gives
# clk_core its own.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$port getName] eq "clk_core" || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2 * $dbu) / double($dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $dbu) / double($dbu)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
  utl::report "Port buffer added on [$port getName]"
}

# Outputs driven straight from logic, such as the scan outputs that the
# stitch step connects, get a buffer beside their pin in the same way. The
# port keeps a net of its own name, so that the netlist stays readable.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $dbu)}]
  set name [$port getName]
  set label [regsub -all {[][]} $name _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "port_buffer_$label"]
  $port disconnect
  if {[$net getName] eq $name} {
    $net rename "port_driver_$label"
  }
  set port_net [odb::dbNet_create $block $name]
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::report "Port buffer added on $name"
}
