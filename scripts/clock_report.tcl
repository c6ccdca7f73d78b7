proc fail {message} {
  puts "CLOCK REPORT FAIL $message"
  exit 1
}

foreach name {NETLIST TOP SDC CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach flavour {RVT LVT SLVT} {
    lappend libraries {*}[glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
  }
}
if {[llength $libraries] != 15} {
  fail "found [llength $libraries] of 15 cell libraries for corner $corner"
}

# DESIGN
foreach library [concat $libraries [glob $library_dir/fakeram_256x*.lib]] {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
set_propagated_clock [all_clocks]

set domains {clk_core clk_div2 clk_div4}
foreach clock $domains {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "no clock $clock in $::env(SDC)"
  }
}

# Limits of the plan, in ps: insertion from the clk_core pin by domain, and
# skew within a domain and between launch and capture at a crossing.
set insertion_limit [dict create clk_core 350.0 clk_div2 420.0 clk_div4 420.0]
set skew_limit 80.0
set misses {}

proc clock_pin {pin} {
  get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"
}

proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

set report [open $::env(REPORT) w]
puts $report "Corner $corner, netlist [file tail $::env(NETLIST)], parasitics\
  [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? [file tail $::env(SPEF)] : "none"}]"

# INSERTION AND SKEW BY DOMAIN
# Late arrival at each register clock pin from the clk_core pin, so a divided
# clock includes the divider's gate. SRAMs are left out, because they are
# clocked ahead of their registers on purpose.
set owner [dict create]
foreach clock $domains {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set owner [get_full_name $cell] $clock
  }
}
set arrivals [dict create]
dict for {name clock} $owner {
  set cell [get_cells $name]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
  if {[llength $pin] == 1} {
    dict lappend arrivals $clock [late_arrival $pin]
  }
}
puts $report "\nDomain      Sinks  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)"
foreach clock $domains {
  if {![dict exists $arrivals $clock]} {
    fail "no register on $clock"
  }
  set values [dict get $arrivals $clock]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts $report [format "%-10s %6d %9.1f %10.1f %9.1f %10.1f" $clock [llength $values] $low $mean $high \
                  [expr {$high - $low}]]
  if {$corner eq "SS" && $high > [dict get $insertion_limit $clock]} {
    lappend misses [format "%s insertion %.1f ps over %.0f" $clock $high [dict get $insertion_limit $clock]]
  }
  if {$high - $low > $skew_limit} {
    lappend misses [format "%s skew %.1f ps over %.0f" $clock [expr {$high - $low}] $skew_limit]
  }
}

# CROSSINGS
# Register to register paths only. Skew is the capture register's clock
# arrival less the launch register's, over every crossing endpoint. A pair
# of clocks that no register path joins is listed as such.
set crossings 0
puts $report "\nLaunch     Capture    Endpoints  Setup (ps)  Hold (ps)  Worst skew (ps)  At"
foreach {from to} {clk_core clk_div2 clk_div2 clk_core clk_core clk_div4 clk_div4 clk_core \
                     clk_div2 clk_div4 clk_div4 clk_div2} {
  # Path objects do not outlive the next timing query, so their pins are
  # taken first and the clock arrivals read afterwards.
  set worst [dict create]
  set pairs {}
  foreach delay {max min} {
    set slacks {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[get_property $start is_port] || [get_property $end is_port]} {
        continue
      }
      lappend slacks [get_property $path slack]
      if {$delay eq "max"} {
        lappend pairs [list [get_full_name $start] [get_full_name $end]]
      }
    }
    if {[llength $slacks]} {
      dict set worst $delay [lindex $slacks 0]
    }
  }
  if {[dict size $worst] == 0} {
    puts $report [format "%-10s %-10s %9d  no register path" $from $to 0]
    continue
  }
  if {[dict size $worst] == 1} {
    fail "$from to $to has paths for one of setup and hold only"
  }
  incr crossings
  set count [llength $pairs]
  set skew 0.0
  set place ""
  foreach pair $pairs {
    lassign $pair start end
    set launch [late_arrival [clock_pin [get_pins $start]]]
    set capture [late_arrival [clock_pin [get_pins $end]]]
    if {abs($capture - $launch) > abs($skew)} {
      set skew [expr {$capture - $launch}]
      set place $end
    }
  }
  set setup [dict get $worst max]
  set hold [dict get $worst min]
  puts $report [format "%-10s %-10s %9d %11.1f %10.1f %16.1f  %s" $from $to $count $setup $hold $skew $place]
  if {$setup < 0} {
    lappend misses [format "%s to %s setup %.1f ps" $from $to $setup]
  }
  if {$hold < 0} {
    lappend misses [format "%s to %s hold %.1f ps" $from $to $hold]
  }
  if {abs($skew) > $skew_limit} {
    lappend misses [format "%s to %s skew %.1f ps over %.0f at %s" $from $to $skew $skew_limit $place]
  }
}

# VERDICT
if {$crossings == 0} {
  fail "no crossing between the three clocks"
}
if {[llength $misses]} {
  puts $report "\nMisses:"
  foreach miss $misses {
    puts $report "  $miss"
  }
  close $report
  fail "[llength $misses] targets missed at $corner: [join $misses {; }]"
}
puts $report "\nEvery target met at $corner."
close $report
puts "CLOCK REPORT PASS $corner"
exit 0
