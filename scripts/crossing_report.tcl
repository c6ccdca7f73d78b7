source [file join [file dirname [info script]] load_timing.tcl]

set skew_limit 80.0
set crossings {
  {clk_core clk_div2} {clk_div2 clk_core} {clk_core clk_div4}
  {clk_div4 clk_core} {clk_div2 clk_div4} {clk_div4 clk_div2}
}

# REGISTER PAIRS
# Every input of a register but its clock is traced back to the registers
# that launch into it, so each crossing lists all its pairs, not only those
# on its worst paths.
set pairs [dict create]
dict for {name clock} $domain {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"]
  if {![llength $inputs]} {
    continue
  }
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells -trace_arcs enabled] {
    set start [get_full_name $start]
    if {[dict exists $domain $start] && [dict get $domain $start] ne $clock} {
      dict set pairs "[dict get $domain $start] $clock" $start $name 1
    }
  }
}

# CLOCK ARRIVALS
# Skew is taken midway between the early and late arrival, so that the
# derate does not count as skew.
set middle [dict create]
dict for {crossing starts} $pairs {
  dict for {start ends} $starts {
    foreach name [concat $start [dict keys $ends]] {
      if {![dict exists $middle $name]} {
        lassign [arrival [clock_pin $name]] early late
        dict set middle $name [expr {($early + $late) / 2.0}]
      }
    }
  }
}

# WORST PATHS AND SKEW
set rows {}
set faults {}
foreach crossing $crossings {
  lassign $crossing from to
  set label "$from>$to"
  if {![dict exists $pairs "$from $to"]} {
    lappend rows [list $label 0 0 "-" "-" "-" "no register pair"]
    continue
  }
  set starts [dict get $pairs "$from $to"]
  set ends [dict create]
  set count 0
  set worst_skew 0.0
  set worst_pair {}
  dict for {start captures} $starts {
    foreach end [dict keys $captures] {
      dict set ends $end 1
      incr count
      set skew [expr {[dict get $middle $end] - [dict get $middle $start]}]
      if {$worst_pair eq {} || abs($skew) > abs($worst_skew)} {
        set worst_skew $skew
        set worst_pair [list $start $end]
      }
    }
  }

  set slack [dict create]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_cells [dict keys $starts]] -to [get_cells [dict keys $ends]] \
                 -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] != 1} {
      lappend faults "$label: no timed $check path between its registers"
      dict set slack $check "-"
      continue
    }
    set path [lindex $paths 0]
    set clocks [list [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
    dict set slack $check [format "%.1f" [get_property $path slack]]
    if {$clocks ne [list $from $to]} {
      lappend faults "$label: worst $check path is timed from [lindex $clocks 0] to [lindex $clocks 1]"
    } elseif {[dict get $slack $check] < 0} {
      lappend faults "$label: $check slack [dict get $slack $check] ps"
    }
  }
  if {abs($worst_skew) > $skew_limit} {
    lappend faults [format "%s: skew %.1f ps from %s to %s" $label $worst_skew {*}$worst_pair]
  }
  lappend rows [list $label $count [dict size $ends] [dict get $slack setup] [dict get $slack hold] \
                  [format "%.1f" $worst_skew] [string map {\\ ""} [lindex $worst_pair 1]]]
}

# REPORT
puts [format "%-18s %6s %8s %9s %8s %8s  %s" crossing pairs captures setup_ps hold_ps skew_ps \
        "capture register of the worst skew"]
foreach row $rows {
  puts [format "%-18s %6s %8s %9s %8s %8s  %s" {*}$row]
}
puts "Skew is the capture register's clock arrival less the launch register's, limit $skew_limit ps."
foreach fault $faults {
  puts "  fault: $fault"
}
if {[llength $rows] != [llength $crossings]} {
  puts "CROSSINGS FAIL [llength $rows] of [llength $crossings] crossings reported"
} elseif {[llength $faults]} {
  puts "CROSSINGS FAIL [lindex $faults 0]"
} else {
  puts "CROSSINGS PASS"
}
