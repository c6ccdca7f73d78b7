source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_release.odb 5_0_release.sdc
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "ECO: net $name not found"
  }
  return $net
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "ECO: cell $name not found"
  }
  return $inst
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

proc touched_nets {block before} {
  set touched {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched $name
    }
  }
  return $touched
}

# START
set pins_before [net_pins $block]
set start_placed {}
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend start_placed [$inst getName]
  }
}
set clock_nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    lappend clock_nets_before [$net getName]
  }
}
remove_fillers
global_route -start_incremental

# GATE CHANGES
# The steps run in the order that the patch found them, because a bypass
# moves loads that a later step may name.
set new_insts {}
set removed_names {}
set hints [dict create]
set counts [dict create restitch 0 term 0 bypass 0 replace 0]
foreach step $eco_steps {
  set kind [lindex $step 0]
  dict incr counts $kind
  switch $kind {
    restitch {
      lassign $step _ name pin net_name
      set iterm [[find_inst $block $name] findITerm $pin]
      $iterm disconnect
      $iterm connect [find_net $block $net_name]
    }
    term {
      lassign $step _ gate pin inverter master_name source
      set inst [odb::dbInst_create $block [$db findMaster $master_name] $inverter]
      set output [odb::dbNet_create $block ${inverter}_Y]
      [$inst findITerm A] connect [find_net $block $source]
      [$inst findITerm Y] connect $output
      set iterm [[find_inst $block $gate] findITerm $pin]
      $iterm disconnect
      $iterm connect $output
      lappend new_insts $inst
      dict set hints $inverter [[find_inst $block $gate] getLocation]
    }
    bypass {
      lassign $step _ name output_name input_name
      set output [find_net $block $output_name]
      set input [find_net $block $input_name]
      set inst [find_inst $block $name]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      if {[llength [$output getBTerms]]} {
        utl::error FLW 972 "ECO: bypassed net $output_name reaches a port"
      }
      lappend removed_names [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    replace {
      lassign $step _ name new_name master_name output_pin connections
      set old [find_inst $block $name]
      set output [[$old findITerm $output_pin] getNet]
      dict set hints $new_name [$old getLocation]
      lappend removed_names [$old getName]
      odb::dbInst_destroy $old
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 973 "ECO: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $new_name]
      foreach connection $connections {
        lassign $connection pin net_name
        [$inst findITerm $pin] connect [find_net $block $net_name]
      }
      [$inst findITerm $output_pin] connect $output
      lappend new_insts $inst
    }
  }
}

# REMOVED CELLS
# The removed registers, the cells that a constant or the loss of every
# load left without a function, and the clock buffers among them.
foreach name $eco_remove {
  lappend removed_names [[find_inst $block $name] getName]
  odb::dbInst_destroy [find_inst $block $name]
}
set dangling 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {[loads $net] > 0 && $drivers == 0} {
    utl::warn FLW 974 "ECO: net [$net getName] has loads and no driver"
    incr dangling
  } elseif {[loads $net] == 0 && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
if {$dangling} {
  utl::error FLW 975 "ECO leaves $dangling nets without a driver"
}
utl::report "ECO: [dict get $counts restitch] scan links closed, [dict get $counts bypass] cells bypassed,\
  [dict get $counts replace] replaced, [dict get $counts term] terms, [llength $eco_remove] cells removed"

# PLACEMENT
# A replacement starts where the old cell stood, and the term's inverter at
# the gate it drives. The detailed placer then finds each new cell a free
# site with every start cell locked.
foreach inst $new_insts {
  $inst setLocation {*}[dict get $hints [$inst getName]]
  $inst setPlacementStatus PLACED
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

# SIZES, BUFFERS AND HOLD
# Only new cells change, and only on nets that the patch touched: every
# start cell and every other net is held while slew, setup and hold are
# repaired on estimated wires.
proc hold_start {block start_names touched} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set touched_names [dict create]
  foreach name $touched {
    dict set touched_names $name 1
  }
  foreach net [$block getNets] {
    if {![dict exists $touched_names [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

set held [hold_start $block $start_names [touched_nets $block $pins_before]]
lock_cells $block $start_placed LOCKED
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
lock_cells $block $start_placed PLACED
release $held
check_placement

# ROUTING
# Nets whose pins changed lose their wires and are routed again. Every other
# clock net keeps its wires: it is made special for the detailed router,
# with its shapes copied as special wires and its own wire set aside, and
# takes that wire back afterwards.
proc hold_clock_nets {block touched} {
  set touched_names [dict create]
  foreach name $touched {
    dict set touched_names $name 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"
        || [dict exists $touched_names [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  return $held
}

proc release_clock_nets {held} {
  foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
}

proc route_touched {block touched report} {
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set held [hold_clock_nets $block $touched]
  utl::report "ECO: [llength $touched] nets to route again, [llength $held] clock nets kept as routed"
  detailed_route -output_drc $report -verbose 1
  for {set pass 1} {[detailed_route_num_drvs] > 0 && $pass <= 3} {incr pass} {
    utl::report "ECO: [detailed_route_num_drvs] router violations, routing again"
    detailed_route -output_drc $report -verbose 1
  }
  release_clock_nets $held
  if {[detailed_route_num_drvs] > 0} {
    utl::error FLW 976 "ECO leaves [detailed_route_num_drvs] router violations"
  }
  return [llength $held]
}

set touched [touched_nets $block $pins_before]
set clock_touched [lmap name $touched {expr {[lsearch -exact $clock_nets_before $name] >= 0 ? $name : [continue]}}]
set kept_clock_nets [route_touched $block $touched $::env(REPORTS_DIR)/5_3_eco_recovery_drc.rpt]
set rerouted $touched

# ROUTED TIMING
# The routed layout is extracted. Hold is repaired again on the rerouted
# nets while any endpoint misses it, or the registers named for the ECO hold
# less than their floor, and the new cells are routed the same way.
proc hold_of {patterns} {
  set worst 1e9
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 0"] {
        if {[regexp {/D$} [get_full_name $pin]]} {
          set worst [expr {min($worst, [get_property $pin slack_min])}]
        }
      }
    }
  }
  return $worst
}

proc extract_both_corners {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_3_eco_recovery.spef
  read_spef $::env(RESULTS_DIR)/5_3_eco_recovery.spef
}
define_process_corner -ext_model_index 0 X
for {set round 1} {$round <= 4} {incr round} {
  extract_both_corners
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set named [hold_of $::env(ECO_HOLD_CELLS)]
  utl::report [format "ECO routed round %d: setup %.1f ps, hold %.1f ps, %.1f ps at the named registers" \
                 $round $setup $hold $named]
  if {($hold >= 0 && $named >= $::env(ECO_HOLD_FLOOR)) || $round == 4} {
    break
  }
  set pins_round [net_pins $block]
  remove_fillers
  global_route -start_incremental
  set held [hold_start $block $start_names $rerouted]
  lock_cells $block $start_placed LOCKED
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  detailed_placement
  lock_cells $block $start_placed PLACED
  release $held
  set touched [touched_nets $block $pins_round]
  route_touched $block $touched $::env(REPORTS_DIR)/5_3_eco_recovery_drc.rpt
  set rerouted [lsort -unique [concat $rerouted $touched]]
}
if {$hold < 0 || $named < $::env(ECO_HOLD_FLOOR)} {
  utl::error FLW 977 "ECO leaves hold at $hold ps, $named ps at the named registers"
}

# RESULT
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set report [open $::env(REPORTS_DIR)/5_3_eco_recovery.txt w]
puts $report "cells added [llength $added]"
puts $report "cells removed [llength $removed_names]"
puts $report "nets routed again [llength $rerouted]"
puts $report "clock nets routed again [llength $clock_touched]"
puts $report "clock nets kept as routed $kept_clock_nets"
foreach name $clock_touched {
  puts $report "clock net $name"
}
foreach name $added {
  puts $report "added $name"
}
foreach name $removed_names {
  puts $report "removed $name"
}
foreach name $eco_clock_buffers {
  puts $report "clock buffer removed $name"
}
close $report
utl::report "ECO: [llength $added] cells added, [llength $removed_names] removed, [llength $rerouted] nets routed again"

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
