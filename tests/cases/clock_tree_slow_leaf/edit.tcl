# The leaf clock buffer of one tracker register becomes a hold buffer, and
# every RVT inverter and buffer takes its SLVT twin.
set flop [lindex [get_cells u_tracker.tag_q*] 0]
set clock_net [get_nets -of_objects [get_pins -of_objects $flop -filter "is_clock == 1"]]
set leaf [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
puts "Leaf [get_full_name $leaf] of [get_full_name $flop] becomes HB4xp67_ASAP7_75t_R"
replace_cell $leaf HB4xp67_ASAP7_75t_R

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^((INV|BUF)\w+_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    incr swapped
  }
}
puts "$swapped inverters and buffers swapped to SLVT"
