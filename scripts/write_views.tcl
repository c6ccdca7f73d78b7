# LAYOUT VIEWS
# The checks read the layout as DEF and Verilog. Taps and fill carry no logic
# and are left out of the netlist.
read_db $::env(ODB_FILE)

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_def $::env(DEF_FILE)
write_verilog -remove_cells $physical_only $::env(VERILOG_FILE)
