# STAGE SUMMARY
# Setup at SS and hold at FF for each clock, clock insertion and skew at SS
# from the clk_core pin, cell counts and utilization, written after each
# stage to REPORTS_DIR/STAGE_summary.txt. The utilization is the plan's:
# standard cells, taps and macros over the core less the keep-out.
proc stage_summary {stage} {
  set clocks {clk_core clk_div2 clk_div4}
  set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]

  puts $report "clock      setup_wns_ps  setup_tns_ps  failing  hold_wns_ps  hold_failing"
  set late [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
              -endpoint_path_count 1 -slack_max 0]
  set early [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max 0]
  foreach clock $clocks {
    set setup [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 1]
    set hold [find_timing_paths -path_group $clock -path_delay min -corner fast -group_path_count 1]
    set tns 0.0
    set setup_count 0
    foreach path $late {
      if {[get_name [get_property $path endpoint_clock]] eq $clock} {
        set tns [expr {$tns + [get_property $path slack]}]
        incr setup_count
      }
    }
    set hold_count 0
    foreach path $early {
      if {[get_name [get_property $path endpoint_clock]] eq $clock} {
        incr hold_count
      }
    }
    puts $report [format "%-9s %13.1f %13.1f %8d %12.1f %13d" $clock \
                    [get_property [lindex $setup 0] slack] $tns $setup_count \
                    [get_property [lindex $hold 0] slack] $hold_count]
  }

  # Insertion at SS, late arrival at each register clock pin; a register
  # belongs to the slowest clock that reaches it, and SRAMs are left out.
  set domain [dict create]
  foreach clock $clocks {
    foreach register [all_registers -clock [get_clocks $clock] -cells] {
      dict set domain [get_full_name $register] $clock
    }
  }
  set arrivals [dict create]
  dict for {name clock} $domain {
    set cell [get_cells $name]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $pin] == 1} {
      dict lappend arrivals $clock [get_property $pin arrival_max_rise]
    }
  }
  puts $report "\ndomain     sinks  min_ps  mean_ps  max_ps  skew_ps"
  dict for {clock values} $arrivals {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts $report [format "%-9s %6d %7.1f %8.1f %7.1f %8.1f" $clock [llength $values] \
                    $low $mean $high [expr {$high - $low}]]
  }

  # Cells and utilization
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  set slvt 0
  set lvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock] || $type in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    } elseif {[string match *_ASAP7_75t_L [$master getName]]} {
      incr lvt
    }
  }
  set core [$block getCoreArea]
  set keepout [[lindex [$block getBlockages] 0] getBBox]
  set free [expr {(double([$core dx]) * [$core dy] - double([$keepout dx]) * [$keepout dy]) / ($dbu * $dbu)}]
  puts $report [format "\ncells %d, SLVT %.1f%%, LVT %.1f%%, utilization %.2f%% of %.1f um2" \
                  $cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * $lvt / $cells}] \
                  [expr {100.0 * $area / $free}] $free]
  close $report
}
