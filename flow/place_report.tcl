# PLACED LAYOUT
# The netlist leaves out taps and fill, which carry no logic, so that the
# equivalence check reads every cell from Liberty.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells $physical_only $::env(RESULTS_DIR)/3_place.v

# TIMING AT SS
# Worst and total negative setup slack for each clock, and the worst paths
# with their start and end registers, for the RTL's owners.
set report [open $::env(REPORTS_DIR)/3_place_timing.txt w]
set failing [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max 0]
puts $report "clock      wns_ps    tns_ps  failing"
foreach clock {clk_core clk_div2 clk_div4} {
  set worst [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 1]
  set tns 0.0
  set count 0
  foreach path $failing {
    if {[get_name [get_property $path endpoint_clock]] eq $clock} {
      set tns [expr {$tns + [get_property $path slack]}]
      incr count
    }
  }
  puts $report [format "%-9s %8.1f %9.1f %8d" $clock [get_property [lindex $worst 0] slack] $tns $count]
}

puts $report "\nslack_ps  start  end"
foreach clock {clk_core clk_div2 clk_div4} {
  foreach path [find_timing_paths -path_group $clock -path_delay max -corner slow \
                  -group_path_count 25 -endpoint_path_count 1] {
    puts $report [format "%8.1f  %s  %s" [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
  }
}
close $report

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set free [expr {(double([$core dx]) * [$core dy] - double([$keepout dx]) * [$keepout dy]) / ($dbu * $dbu)}]
puts [format "Placed utilization %.2f%% of %.1f um2 outside the keep-out, %d cells, SLVT %.1f%%" \
        [expr {100.0 * $area / $free}] $free $cells [expr {100.0 * $slvt / $cells}]]
