source [file join [file dirname [info script]] load_timing.tcl]

# ENDPOINTS
# The register inputs that release 1.1's ECO gives new logic, and the
# completion input registers, whose hold from mesh_rgn_done_number was the
# block's thinnest in release 1.0. A release's own groups can come from a
# file instead.
set groups {
  done_number  {u_resync.done_number_q* u_resync.done_valid_q*}
  entry_passed {u_resync.entry_passed_q*}
  entry_done   {u_resync.entry_done_q*}
  entry_hold   {u_resync.entry_hold_q*}
  renewed      {u_resync.renewed_q*}
  rgn_done     {u_resync.rgn_done_error*}
}
if {[info exists ::env(TOUCHED_GROUPS)] && $::env(TOUCHED_GROUPS) ne ""} {
  source $::env(TOUCHED_GROUPS)
}

# WORST SLACK BY GROUP
# Slack is taken at the data pin of each register, setup and hold, in the
# mode and corner of this session. Every group must have its pins and meet
# both.
puts [format "%-14s %8s %10s %10s" group pins setup_ps hold_ps]
set missing 0
set failing 0
set worst_setup {1e9 none}
set worst_hold {1e9 none}
foreach {group patterns} $groups {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      lappend pins {*}[get_pins -of_objects $cell -filter "direction == input && is_clock == 0" -quiet]
    }
  }
  set data {}
  foreach pin $pins {
    if {[regexp {/(D)$} [get_full_name $pin]]} {
      lappend data $pin
    }
  }
  if {![llength $data]} {
    puts "no data pins in $group"
    incr missing
    continue
  }
  set setup 1e9
  set hold 1e9
  foreach pin $data {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    if {[get_property $pin slack_max] < [lindex $worst_setup 0]} {
      set worst_setup [list [get_property $pin slack_max] [get_full_name $pin]]
    }
    if {[get_property $pin slack_min] < [lindex $worst_hold 0]} {
      set worst_hold [list [get_property $pin slack_min] [get_full_name $pin]]
    }
  }
  set floor 0.0
  if {[info exists hold_floors] && [dict exists $hold_floors $group] && $::env(CHECK_CORNER) eq "fast"} {
    set floor [dict get $hold_floors $group]
  }
  puts [format "%-14s %8d %10.1f %10.1f%s" $group [llength $data] $setup $hold \
          [expr {$floor > 0 ? [format " (hold at least %.1f)" $floor] : ""}]]
  if {$setup < 0 || $hold < $floor} {
    incr failing
  }
}

puts [format "worst setup %.1f ps at %s" {*}$worst_setup]
puts [format "worst hold %.1f ps at %s" {*}$worst_hold]
if {$missing || $failing} {
  puts "TOUCHED PATHS FAIL $missing groups without pins, $failing groups with negative slack or hold under their floor"
} else {
  puts "TOUCHED PATHS PASS"
}
