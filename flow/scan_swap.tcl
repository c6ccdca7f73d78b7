# SCAN FLOPS
# Every plain flop becomes the mux-D scan flop of the same drive, with SE on
# scan_en. SDFH has only QN, as DFFHQN does, so the functional nets stay as
# they are. The divider and the reset synchronizers in u_clock_reset keep
# their plain flops and stay off the chains. SI is wired when the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
    continue
  }
  if {[string match u_clock_reset.* $name]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> drive flavour]} {
    if {[regexp {^(ICG|SDF)} $master]} {
      continue
    }
    utl::error FLW 920 "Flop $name ($master) has no scan twin"
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped swapped, $kept kept plain in u_clock_reset"
