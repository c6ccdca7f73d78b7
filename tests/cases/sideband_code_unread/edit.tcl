# deliberate test bug: the loads of pa_sb_data[31], the top bit of path A's
# sideband code, are moved to pa_sb_data[30] in the routed layout, so the code
# bit goes unread. The structure check must name the input.
foreach name {FLOW_HOME} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef} {
  read_lef $lefs/$lef
}
set def build/flow/results/asap7/sunward_mru/d256/6_final.def
read_def $def

set block [ord::get_db_block]
set from [$block findNet {pa_sb_data[31]}]
set to [$block findNet {pa_sb_data[30]}]
if {$from eq "NULL" || $to eq "NULL" || ![llength [$from getITerms]]} {
  error "pa_sb_data[31] or pa_sb_data[30] is missing or unread in $def"
}
foreach iterm [$from getITerms] {
  set inst [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  $iterm connect $to
  puts "$inst/$pin moved from pa_sb_data\[31\] to pa_sb_data\[30\]"
}
write_def $def
