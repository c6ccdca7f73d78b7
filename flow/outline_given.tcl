# OUTLINE GIVEN BY THE CHIPLET FLOORPLAN
# The full-depth derivative is a drop-in for release 1.2: the die, its core
# margin and with them the keep-out, macro places, pins and supply grid are
# release 1.2's, taken as given (GIVEN_DIE, width and height in um) and not
# solved from the netlist. The utilization that this outline starts at is
# reported for the floorplan check, which measures it on the floorplan.
set margin      1.08
set site_width  0.054
set row_height  0.27

eliminate_dead_logic

lassign $::env(GIVEN_DIE) width height
set core_width  [expr {$width - 2.0 * $margin}]
set core_height [expr {$height - 2.0 * $margin}]
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6
    || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  utl::error FLW 920 [format "Given outline %.3f x %.3f um puts the core off the row and site grid" $width $height]
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$width - $margin}] [expr {$height - $margin}]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::report [format "Given outline %.3f x %.3f um, core %.1f um2; cells %.1f um2 before scan, macros %.1f um2" \
               $width $height [expr {$core_width * $core_height}] $cell_area $macro_area]
