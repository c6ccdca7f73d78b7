# INPUTS
foreach name {CHECK_LEFS CHECK_LIBS CHECK_DEF CHECK_SDC CHECK_RC CHECK_CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? [string trim $::env(CHECK_SPEF)] : ""}]
set edit [expr {[info exists ::env(CHECK_EDIT)] ? [string trim $::env(CHECK_EDIT)] : ""}]
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_DEF) $::env(CHECK_SDC) $::env(CHECK_RC) \
                $spef $edit] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# LAYOUT AND ONE CORNER
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
if {$spef ne ""} {
  read_spef $spef
}

# CONSTRAINTS
# The port budgets follow the built tree, as they do at sign-off.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
foreach clock {clk_core clk_div2 clk_div4} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "the constraints define no $clock"
  }
}

# PARASITICS
# Without extracted parasitics the wires are estimated from placement, with
# clock wires taken as M5, as the trial tree was built.
if {$spef eq ""} {
  source $::env(CHECK_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics [file tail $spef]
}
set_propagated_clock [all_clocks]
puts "Corner $::env(CHECK_CORNER), [file tail $::env(CHECK_DEF)], parasitics $parasitics"

# A bad case changes the loaded layout here.
if {$edit ne ""} {
  source $edit
}
sta::worst_slack_cmd max

# DOMAINS
# The master clock also reaches the divided registers through the clock
# gates, so a register belongs to the last of these clocks that lists it.
set domain [dict create]
foreach clock {clk_core clk_div2 clk_div4} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain [get_full_name $cell] $clock
  }
}

proc clock_pin {name} {
  set pins [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"]
  if {[llength $pins] != 1} {
    error "$name has [llength $pins] clock pins"
  }
  return $pins
}

# Early and late arrival of the rising clock edge, in ps.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  list $early $late
}
