source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_release.odb 5_0_release.sdc
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]

# NETS OF THE PATCH
# A patch reference names a new net, the net on a pin of a layout cell, or
# an input port, which drives the new cone through a buffer of its own.
proc patch_net {block reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 960 "ECO: layout cell $name not found"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 961 "ECO: pin $name/$pin has no net"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 962 "ECO: port $name not found"
      }
      return [$bterm getNet]
    }
  }
  utl::error FLW 962 "ECO: unknown reference $reference"
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# START
set pins_before [net_pins $block]
set cells_before [llength [$block getInsts]]
remove_fillers
set start_placed {}
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend start_placed [$inst getName]
  }
}
global_route -start_incremental

# NEW CELLS
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 963 "ECO: no master $master_name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}
foreach connection $eco_connections {
  lassign $connection name pin reference
  [[$block findInst $name] findITerm $pin] connect [patch_net $block $reference]
}

# CHANGED REGISTERS
# Each changed register input moves to the new cone. The old cone's net is
# kept for the sweep below.
set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [patch_net $block $reference]
}
utl::report "ECO: [llength $new_insts] cells added, [llength $eco_endpoints] register inputs moved"

# DEAD LOGIC
# Cells whose outputs no longer reach a load are removed, back through their
# inputs, as are the repair buffers among them. Registers, macros and clock
# cells stay.
set removed {}
set work $old_nets
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [loads $net] > 0 || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match *clock* [$inst getName]]} {
      continue
    }
    set dead 1
    foreach other [$inst getITerms] {
      if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL" && [loads [$other getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [$other getIoType] ne "OUTPUT" && ![[$other getNet] isSpecial]} {
        lappend work [[$other getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::report "ECO: [llength $removed] cells of the old logic removed"

# PLACEMENT
# A new cell goes to the mean of the centres of its nets, each centre taken
# over the net's placed pins and ports. Cells that reach no placed pin wait
# for a neighbour, and every cell is then moved twice more with all its
# neighbours placed.
proc net_centre {net skip} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq $skip || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

proc cell_point {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set centre [net_centre $net [$inst getName]]
    if {[llength $centre]} {
      lappend xs [lindex $centre 0]
      lappend ys [lindex $centre 1]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  set master [$inst getMaster]
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2)}] \
       [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2)}]
}

set waiting $new_insts
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set point [cell_point $inst]
    if {[llength $point]} {
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
    } else {
      lappend still $inst
    }
  }
  if {[llength $still] == [llength $waiting]} {
    utl::error FLW 964 "ECO: [llength $still] new cells reach no placed pin"
  }
  set waiting $still
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $new_insts {
    $inst setLocation {*}[cell_point $inst]
  }
}

# Every start cell is locked while the detailed placer finds the new cells
# free sites, and takes its own status back afterwards.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
proc lock_cells {block names status} {
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}
lock_cells $block $start_placed LOCKED
detailed_placement
lock_cells $block $start_placed PLACED

# SIZES AND BUFFERS
# The new cells come with the sizes that synthesis gave them, without wires.
# They are sized and buffered on estimated wires while every other cell and
# every net that the patch left alone are held, so that no start cell moves
# or changes. Start cells stay locked, because setup repair otherwise moves
# its neighbours.
set touched_names [dict create]
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched_names $name 1
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched_names [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
lock_cells $block $start_placed LOCKED
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -skip_pin_swap
detailed_placement
lock_cells $block $start_placed PLACED
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
check_placement

# ROUTING
# Every net whose pins changed loses its wires and is routed again.
set touched 0
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::report "ECO: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_functional_drc.rpt -verbose 1
for {set pass 1} {[detailed_route_num_drvs] > 0 && $pass <= 3} {incr pass} {
  utl::report "ECO: [detailed_route_num_drvs] router violations, routing again"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_functional_drc.rpt -verbose 1
}
if {[detailed_route_num_drvs] > 0} {
  utl::error FLW 965 "ECO leaves [detailed_route_num_drvs] router violations"
}

# RESULT
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set report [open $::env(REPORTS_DIR)/5_3_eco_functional.txt w]
puts $report "cells added [llength $added]"
puts $report "cells removed [llength $removed]"
puts $report "nets routed again $touched"
foreach name $added {
  puts $report "added $name"
}
foreach name $removed {
  puts $report "removed $name"
}
close $report
utl::report "ECO: [llength $added] cells added, [llength $removed] removed, $touched nets routed again"

filler_placement $::env(FILL_CELLS)
global_connect

# The repair stage reads the database under the routed stage's name.
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
