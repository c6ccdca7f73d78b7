set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

set keepout [[lindex [$block getBlockages] 0] getBBox]
set keepout_x1 [expr {double([$keepout xMin]) / $dbu}]
set keepout_x2 [expr {double([$keepout xMax]) / $dbu}]
set keepout_y1 [expr {double([$keepout yMin]) / $dbu}]
set keepout_y2 [expr {double([$keepout yMax]) / $dbu}]

# MACROS BY UNIT
proc macros {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

set log_banks [macros u_dirty_log.* fakeram_256x64]
set replay_a  [macros u_egress_a.* fakeram_256x128]
set replay_b  [macros u_egress_b.* fakeram_256x128]
set header_a  [macros u_egress_a.* fakeram_256x64]
set header_b  [macros u_egress_b.* fakeram_256x64]
foreach {name list count} [list log $log_banks 8 replay_a $replay_a 4 replay_b $replay_b 4 \
                             header_a $header_a 2 header_b $header_b 2] {
  if {[llength $list] != $count} {
    utl::error FLW 910 "Found [llength $list] $name macros, expected $count"
  }
}

# place_macro moves each macro by up to half a track to put its pins on the
# M4 tracks, so the log rows start one track clear of the keep-out.
# Pins are on the west edge in R0 and MX, on the east edge in MY and R180.
# Back-to-back pairs face their pins into channels of 14 um or more, the
# least width at which the channel rows still get taps.
set bank_width 16.72
set channel    14.04
set band       12.0

proc place {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# LOG ROWS
# Four banks under the keep-out and four over it, centred on it, next to the
# resync walker in the west strip.
set log_width [expr {4 * $bank_width + $channel}]
set log_x [expr {($keepout_x1 + $keepout_x2) / 2.0 - $log_width / 2.0}]
set log_x_list [list $log_x [expr {$log_x + $bank_width}] \
                  [expr {$log_x + 2 * $bank_width + $channel}] [expr {$log_x + 3 * $bank_width + $channel}]]
foreach name [lrange $log_banks 0 3] x $log_x_list orientation {R0 MY R0 MY} {
  place $name $x [expr {$keepout_y1 - 42.0 - 0.048}] $orientation
}
foreach name [lrange $log_banks 4 7] x $log_x_list orientation {MX R180 MX R180} {
  place $name $x [expr {$keepout_y2 + 0.048}] $orientation
}

# PATH FIELDS
# Four replay columns and the stacked header banks, east of the log rows.
# The first channel is shared with the last log bank. Path A takes the south
# half over its flit band, path B the mirror image in the north.
set field_x [expr {$log_x + $log_width + $channel}]
set column_x [list $field_x [expr {$field_x + $bank_width}] \
                [expr {$field_x + 2 * $bank_width + $channel}] [expr {$field_x + 3 * $bank_width + $channel}] \
                [expr {$field_x + 4 * $bank_width + 2 * $channel}]]
set field_end [expr {[lindex $column_x 4] + $bank_width}]

set a_y $band
set b_y [expr {$height - $band - 84.0}]
set b_shift 0.0
if {$b_y < $a_y + 84.0 + 2.0} {
  set b_shift [expr {$bank_width + $channel}]
  utl::warn FLW 911 "The path fields overlap in height: path B moves east by $b_shift um"
}
if {$field_end + $b_shift > $width - 8.0} {
  utl::error FLW 912 [format "Path fields end at %.1f um, past the east strip" [expr {$field_end + $b_shift}]]
}

foreach name $replay_a x [lrange $column_x 0 3] orientation {R0 MY R0 MY} {
  place $name $x $a_y $orientation
}
# The stacked header banks keep two rows apart, because a wire to the top
# pin of the lower bank otherwise breaks its spacing to the upper bank.
set stack_gap 0.54
foreach name $header_a y [list $a_y [expr {$a_y + 42.0 + $stack_gap}]] {
  place $name [lindex $column_x 4] $y R0
}
foreach name $replay_b x [lrange $column_x 0 3] orientation {MX R180 MX R180} {
  place $name [expr {$x + $b_shift}] $b_y $orientation
}
foreach name $header_b y [list [expr {$b_y + 42.0}] [expr {$b_y - $stack_gap}]] {
  place $name [expr {[lindex $column_x 4] + $b_shift}] $y MX
}

puts [format "Log rows from x %.2f to %.2f, path fields from %.2f to %.2f, east strip %.2f um" \
        $log_x [expr {$log_x + $log_width}] $field_x $field_end [expr {$width - $field_end - $b_shift}]]

# INGRESS BESIDE THE MESH PINS
# The placer pulls the ingress registers 150 to 200 um east, towards the
# tracker and sequencer that they feed, and the 375 ps mesh input budget then
# falls short by up to 114 ps at global route. A fence along the west edge,
# over the span of the mesh write pins, holds them by the pins. It is ten
# microns wide, so its registers fill about a third of it. The fence is made
# here, after the scan flops have replaced the plain ones, because a group
# keeps instances and not names.
set core [$block getCoreArea]
set fence [odb::dbRegion_create $block ingress_fence]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [$core xMin] [expr {round(0.2 * $height * $dbu)}] \
  [expr {[$core xMin] + round(10.8 * $dbu)}] [expr {round(0.75 * $height * $dbu)}]
set ingress [odb::dbGroup_create $block ingress_registers]
$fence addGroup $ingress
foreach inst [$block getInsts] {
  if {[string match u_ingress.* [$inst getName]]} {
    $ingress addInst $inst
  }
}
utl::report "Ingress fence: [llength [$ingress getInsts]] registers"
