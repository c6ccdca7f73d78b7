source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] stage_report.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ROUTED PARASITICS AND PORT BUDGETS
# The port budgets count from the mean clock arrival, and the database's
# constraints hold the reference register that was at the mean when the
# tree was built. The routed tree is later, so on the first routed layout a
# mesh input read 23.6 ps of setup slack with those constraints and 0.5 ps
# with the constraints read again, and sign-off found it 0.2 ps short. The
# constraints are therefore read again on the extracted layout, and the
# parasitics after them, for each corner on its own, since a load set after
# a SPEF is timed wrongly until the SPEF is read again.
proc extract_both_corners {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  set ::clock_tree_built 1
  source $::env(PROJECT_SDC)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
}
define_process_corner -ext_model_index 0 X
extract_both_corners

# STATE OF THE LAYOUT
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

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

proc misses {} {
  list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]
}

proc report_misses {when values} {
  lassign $values setup hold slews capacitances
  utl::report [format "ECO %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
                 $when [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slews $capacitances]
}

# A layout is clean with the setup margin of the repair below (in seconds).
proc clean {values} {
  lassign $values setup hold slews capacitances
  expr {$setup >= 5e-12 && $hold >= 0 && $slews == 0 && $capacitances == 0}
}

# SRAM CLOCK DELAY
# The SRAMs' own clock buffers drive long wires whose routed delay came out
# 20 to 60 ps under the tree's estimate, and on route-04 the earliest SRAM
# pin stood exactly 80 ps before the latest core register. Each SRAM pin that
# leads that register by more than 65 ps gets a delay buffer beside it, aimed
# at 40 ps ahead, which its input hold (73 ps of slack at SS) and its read
# path (283 ps) can give. The buffer's size is chosen by the arrival it gives,
# because one fixed BUFx2 added 70 to 115 ps at an SRAM pin on the first
# clean run, against the 15 ps planned.
proc sram_clock_delays {} {
  set divided {}
  foreach clock {clk_div2 clk_div4} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      lappend divided [get_full_name $cell]
    }
  }
  set latest 0.0
  set srams {}
  foreach cell [all_registers -clock [get_clocks clk_core] -cells] {
    set name [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      lappend srams $name
    } elseif {$name ni $divided && [llength $pin] == 1} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  set aims {}
  foreach name $srams {
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set late [expr {$latest - $arrival > 65.0}]
    utl::report [format "SRAM clock %s at %.1f ps, latest core register %.1f ps%s" \
                   [string map {\\ ""} $name] $arrival $latest [expr {$late ? ", to be delayed" : ""}]]
    if {$late} {
      lappend aims $name [expr {$latest - 40.0}]
    }
  }
  return $aims
}

proc insert_sram_delays {block aims} {
  set dbu [$block getDbUnitsPerMicron]
  set sizes {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
             BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  dict for {name aim} $aims {
    set pin [get_pins $name/clk]
    set box [[[$block findInst $name] findITerm clk] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu - 1.0}] [expr {double([$box yMin]) / $dbu}]]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
                  -buffer_name sram_clock_delay -net_name sram_clock_delay]
    set inst [$block findInst [get_full_name $buffer]]
    set choices {}
    foreach size $sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
      lappend choices [list [expr {abs([get_property $pin arrival_max_rise] - $aim)}] $size]
    }
    set size [lindex [lsort -real -index 0 $choices] 0 1]
    $inst swapMaster [[ord::get_db] findMaster $size]
    utl::report [format "SRAM clock %s: %s, now %.1f ps against an aim of %.1f ps" \
                   [string map {\\ ""} $name] $size [get_property $pin arrival_max_rise] $aim]
  }
}

# CORE TREE BALANCE
# The clk_core root stands east of the keep-out, and its wire to the west
# branch runs round it. Routed, that wire came out slower than the tree
# builder's estimate: on release 2.1's first layout the west branch's
# earliest register was clocked 33 to 39 ps after the other branches'
# earliest at SS, and the domain's skew read 79.7 ps at SS and 82.8 ps at FF
# against 80. Each other first-level branch whose earliest sink leads the
# latest branch's earliest by more than 20 ps gets a delay buffer ahead of
# it, sized by the delay it adds to bring that lead to 15 ps. Arrivals are
# the late ones at SS.
proc tree_sinks {cell} {
  set sinks {}
  set todo [list $cell]
  while {[llength $todo]} {
    set todo [lassign $todo name]
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV)} [get_property $load ref_name]]} {
        lappend todo [get_full_name $load]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc branch_delays {} {
  set select [get_pins -of_objects [get_cells u_clock_reset.u_mux_core.u_select] -filter "direction == output"]
  set roots [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $select] -filter "direction == input"]]
  if {[llength $roots] != 1} {
    utl::error FLW 952 "the core clock select drives [llength $roots] cells, not one tree root"
  }
  set output [get_pins -of_objects $roots -filter "direction == output"]
  set earliest [dict create]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set branch [get_full_name [get_cells -of_objects $pin]]
    set times [lmap sink [tree_sinks $branch] {get_property $sink arrival_max_rise}]
    dict set earliest $branch [tcl::mathfunc::min {*}$times]
  }
  set latest [tcl::mathfunc::max {*}[dict values $earliest]]
  set delays {}
  dict for {branch time} $earliest {
    set lead [expr {$latest - $time}]
    utl::report [format "Core branch %s: earliest sink %.1f ps, %.1f ps before the latest branch's" $branch $time $lead]
    if {$lead > 20.0} {
      lappend delays $branch [expr {$lead - 15.0}]
    }
  }
  return $delays
}

# The divider's phase registers hang on the clk_core tree ahead of the core
# select, 10 to 19 ps before the earliest register behind it once the
# branches are balanced. Their path is shorter, so it carries less derate,
# and the late arrival alone hides most of that lead. Each clk_core register
# that is not behind the select and leads the earliest one there by more
# than 5 ps, midway between early and late arrival, gets a delay buffer
# beside its clock pin, sized to bring it level.
proc middle {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc insert_register_delays {block} {
  set select [get_pins -of_objects [get_cells u_clock_reset.u_mux_core.u_select] -filter "direction == output"]
  set behind [dict create]
  foreach root [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $select] -filter "direction == input"]] {
    foreach sink [tree_sinks [get_full_name $root]] {
      dict set behind [get_full_name $sink] [middle $sink]
    }
  }
  # A few pins of odd arrival are left out of the level.
  set earliest [lindex [lsort -real [dict values $behind]] 20]
  set divided {}
  foreach clock {clk_div2 clk_div4} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      lappend divided [get_full_name $cell]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set sizes {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
             BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
  foreach cell [all_registers -clock [get_clocks clk_core] -cells] {
    set name [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {$name in $divided || [llength $pin] != 1 || [dict exists $behind [get_full_name $pin]]} {
      continue
    }
    set before [middle $pin]
    utl::report [format "Core register %s ahead of the select: %.1f ps, level behind it %.1f ps" $name $before $earliest]
    if {$earliest - $before <= 5.0} {
      continue
    }
    set place [[$block findInst $name] getLocation]
    set location [list [expr {double([lindex $place 0]) / $dbu - 1.0}] [expr {double([lindex $place 1]) / $dbu}]]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin -location $location \
                  -buffer_name core_register_delay -net_name core_register_delay]
    set inst [$block findInst [get_full_name $buffer]]
    set choices {}
    foreach size $sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
      lappend choices [list [expr {abs([middle $pin] - $earliest)}] $size]
    }
    set size [lindex [lsort -real -index 0 $choices] 0 1]
    $inst swapMaster [[ord::get_db] findMaster $size]
    utl::report [format "Core register %s: %s, now %.1f ps against %.1f ps before and %.1f ps behind the select" \
                   $name $size [middle $pin] $before $earliest]
  }
}

proc insert_branch_delays {block delays} {
  set dbu [$block getDbUnitsPerMicron]
  set sizes {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
             BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
  dict for {branch wanted} $delays {
    set pin [get_pins -of_objects [get_cells $branch] -filter "direction == input"]
    set before [get_property $pin arrival_max_rise]
    set location [[$block findInst $branch] getLocation]
    set location [list [expr {double([lindex $location 0]) / $dbu - 1.0}] [expr {double([lindex $location 1]) / $dbu}]]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin -location $location \
                  -buffer_name core_branch_delay -net_name core_branch_delay]
    set inst [$block findInst [get_full_name $buffer]]
    set choices {}
    foreach size $sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
      lappend choices [list [expr {abs([get_property $pin arrival_max_rise] - $before - $wanted)}] $size]
    }
    set size [lindex [lsort -real -index 0 $choices] 0 1]
    $inst swapMaster [[ord::get_db] findMaster $size]
    utl::report [format "Core branch %s: %s adds %.1f ps against %.1f ps wanted" $branch $size \
                   [expr {[get_property $pin arrival_max_rise] - $before}] $wanted]
  }
}

# REPAIR ROUND
# Slew and capacitance are repaired first, then setup and hold. Fillers
# leave, so that new and resized cells find room. Every net whose pins
# changed, and every net of a moved cell, loses its wires and is routed
# again; the rest keep theirs. A rerouted net can break a limit again, so
# rounds repeat until the extracted layout is clean, at most five times (on
# route-05 three rounds left one pin over the slew limit).
proc repair_round {block round aims {branches {}}} {
  set pins_before [net_pins $block]
  set places_before [cell_places $block]

  remove_fillers
  global_route -start_incremental
  if {[llength $branches]} {
    insert_branch_delays $block $branches
    insert_register_delays $block
  }
  insert_sram_delays $block $aims
  repair_design -slew_margin 10 -cap_margin 10
  set extra [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : ""}]
  # The flow's constraints leave the scan enable free, where sign-off's modes
  # hold it, and read the worst mesh input 0.7 ps better, so setup is
  # repaired with 5 ps in hand.
  repair_timing -setup -setup_margin 5 -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning {*}$extra
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$extra
  detailed_placement

  set touched [dict create]
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name]
        && [dict get $places_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::report "ECO round $round: [dict size $touched] nets to route again"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

  # The router can stop with a few violations where wires crowd over a
  # macro (41 over a log bank on one run). A further call goes on from those
  # wires.
  for {set pass 1} {[detailed_route_num_drvs] > 0 && $pass <= 3} {incr pass} {
    utl::report "ECO round $round: [detailed_route_num_drvs] router violations, routing again"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  }
  if {[detailed_route_num_drvs] > 0} {
    utl::error FLW 951 "ECO round $round leaves [detailed_route_num_drvs] router violations"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_both_corners
}

set start [misses]
report_misses "before repair" $start
set result $start
set branches [branch_delays]
set aims [sram_clock_delays]
for {set round 1} {$round <= 5 && (![clean $result] || [llength $aims] || [llength $branches])} {incr round} {
  repair_round $block $round $aims $branches
  set aims {}
  set branches {}
  set result [misses]
  report_misses "after round $round" $result
}

# The SRAM clock pins as the repaired layout has them.
sram_clock_delays

# RESULT
# A repair that leaves both setup and hold worse is not kept.
stage_summary 5_4_eco
if {[lindex $result 0] < [lindex $start 0] && [lindex $result 1] < [lindex $start 1]} {
  utl::warn FLW 950 "ECO made setup and hold worse, the routed database stays as it was"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
} else {
  write_db $::env(RESULTS_DIR)/5_route.odb
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
