source $::env(SCRIPTS_DIR)/load.tcl
set views $::env(VIEWS_DIR)
set corner $::env(CORNERS)

# CONSTRAINTS WITHOUT DRIVING CELLS
# A driving cell on the clock port would count into every arc of the model,
# so the view is written from the final constraints without them.
set final [open $::env(RESULTS_DIR)/6_final.sdc]
set copy [open $::env(RESULTS_DIR)/6_views_$corner.sdc w]
foreach line [split [read $final] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $final
close $copy

# One corner is loaded in each session, so the model takes no other
# corner's clock-to-output.
load_design 6_final.odb 6_views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -corner $corner -library_name sunward_mru_$corner $views/sunward_mru_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sunward_mru.lef
}
