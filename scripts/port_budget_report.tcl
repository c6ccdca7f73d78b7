source [file join [file dirname [info script]] load_timing.tcl]

# DIVIDED PORT BUDGETS
# Budgets in ps from the clk_core pin, as the specification's Port budgets
# table gives them. The first pattern that matches a port binds.
set budgets {
  clk_div2 {pa_flit_* 940.0 pa_ack_* 940.0 pb_flit_* 940.0 pb_ack_* 940.0 axi_* 1030.0}
  clk_div4 {pa_sb_* 1690.0 pb_sb_* 1690.0}
}
set tolerance 0.5
set faults {}

# GATE DELAY
# The timer counts a divided clock from its gate output, so the clk_core pin
# edge lies the gate's late arrival before it.
set gate_delay [dict create]
foreach clock [dict keys $budgets] {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  lassign [arrival $source] early late
  if {$late <= 0.0} {
    error "$clock has no delay from the clk_core pin to [get_full_name $source]"
  }
  dict set gate_delay $clock $late
}

# PORT DELAYS AS READ
close [file tempfile written .sdc]
write_sdc -digits 6 $written
set file [open $written]
set text [read $file]
close $file
file delete $written

set counts [dict create]
foreach line [split [string map {"\\\n" " "} $text] \n] {
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} \
          $line -> way value clock side port]} {
    continue
  }
  if {![dict exists $budgets $clock]} {
    continue
  }
  set budget ""
  foreach {pattern amount} [dict get $budgets $clock] {
    if {[string match $pattern $port]} {
      set budget $amount
      break
    }
  }
  if {$budget eq ""} {
    lappend faults "$port is timed against $clock but has no budget"
    continue
  }
  set delay [dict get $gate_delay $clock]
  set expected [dict get [list input,max $budget input,min [expr {-$delay}] \
                              output,max [expr {$budget + $delay}] output,min 0.0] $way,$side]
  if {abs($value - $expected) > $tolerance} {
    lappend faults [format "%s %s %s delay %.1f ps, expected %.1f ps with a gate delay of %.1f ps" \
                      $port $way $side $value $expected $delay]
  }
  dict incr counts $clock,$way,$side
}

# REPORT
foreach clock [dict keys $budgets] {
  puts [format "%s: gate delay %.1f ps; port delays checked: %d input max, %d input min, %d output max, %d output min" \
          $clock [dict get $gate_delay $clock] \
          {*}[lmap key {input,max input,min output,max output,min} {
            expr {[dict exists $counts $clock,$key] ? [dict get $counts $clock,$key] : 0}}]]
  foreach key {input,max input,min output,max output,min} {
    if {![dict exists $counts $clock,$key]} {
      lappend faults "no $key port delay against $clock"
    }
  }
}
foreach fault [lrange $faults 0 19] {
  puts "  fault: $fault"
}
if {[llength $faults] > 20} {
  puts "  and [expr {[llength $faults] - 20}] more"
}
if {[llength $faults]} {
  puts "PORT BUDGETS FAIL [lindex $faults 0]"
} else {
  puts "PORT BUDGETS PASS"
}
