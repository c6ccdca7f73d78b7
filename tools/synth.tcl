lassign $argv out_dir
set sources [lrange $argv 1 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# The standard cells come first because the first library sets the time unit (ps).
# The SRAM views are in ns and follow them.
set cell_libs {}
foreach vt {R L SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[subst $group]
  }
}
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
read_liberty $cell_libs
read_liberty $macro_libs

# CELL SELECTION
# DFFHQx4 has no scan twin, so plain flops must map to DFFHQN for the later swap to SDFH.
# Scan flops and the thin xp cells are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}
set_thread_count 4

# READ
read_rtl -top sunward_mru $sources

# REGISTERS
# Registers keep their RTL names and polarity, and none are merged, so the
# register-by-register comparison against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The tracker array is built from flops.
set_memory_limit 16384

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Cells are timed 5% later than at sign-off, to leave room for the wires and the clock tree.
set_timing_derate -late 1.10 -cell_delay

# CLOCK AND RESET CELLS
set_dont_touch [get_cells {u_clock_reset.u_gate_* u_clock_reset.u_mux_* u_clock_reset.u_sync_*}]

# SYNTHESIS
file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results > $out_dir/sunward_mru.results.txt
report_cell_usage -flat > $out_dir/sunward_mru.stat.txt
report_estimate > $out_dir/sunward_mru.estimate.txt
write_register_record -flat $out_dir/sunward_mru.registers.tsv
write_netlist -flat $out_dir/sunward_mru.v

# The equivalence check reads the same libraries.
set list [open $out_dir/libraries.txt w]
puts $list [join [concat $cell_libs $macro_libs] \n]
close $list
