# OUTLINE FROM THE SYNTHESIZED NETLIST
# Utilization counts standard cells, taps and macros over the core less the
# keep-out, with every flop outside u_clock_reset already a scan flop.
set utilization   0.53
set aspect        1.4
set keepout_share 0.09
set margin        1.08
set site_width    0.054
set row_height    0.27
set tap_share     0.0076   ;# tap area over the free row area, as tapcell leaves it

eliminate_dead_logic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set scan_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]
      && ![string match u_clock_reset.* [$inst getName]]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr scan_count
  }
}

# Solve (1 - keep-out) core area for height H, with W = aspect * H:
# (U - t)(core - keep-out) = cells + scan + macros - t * macros.
set free [expr {($cell_area + $scan_area + $macro_area * (1.0 - $tap_share))
                / ($utilization - $tap_share)}]
set a [expr {$aspect - $keepout_share * $aspect}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $free}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set core_height [expr {round(($height - 2.0 * $margin) / $row_height) * $row_height}]
set height [expr {$core_height + 2.0 * $margin}]
set core_width [expr {round(($aspect * $height - 2.0 * $margin) / $site_width) * $site_width}]
set width [expr {$core_width + 2.0 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$width - $margin}] [expr {$height - $margin}]]

set core_free [expr {$core_width * $core_height - $keepout_share * $width * $height}]
utl::report [format "Outline %.3f x %.3f um, core %.1f um2, %.1f um2 outside the keep-out" \
               $width $height [expr {$core_width * $core_height}] $core_free]
utl::report [format "Cells %.1f um2, scan flops %d adding %.1f um2, macros %.1f um2" \
               $cell_area $scan_count $scan_area $macro_area]

# Both path fields stack in the east only above this height.
if {$height < 196.0} {
  utl::warn FLW 901 [format "Outline height %.1f um is under 196 um: path B's field moves east" $height]
}
