# Core and die outline from the synthesized netlist
source [file join [file dirname [info script]] scan_common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard cells count as they will be placed: flops that the swap turns into
# scan flops are counted at their twin's size.
set swapped [dict create]
foreach inst [scan_swap_candidates $block] {
  dict set swapped [$inst getName] 1
}
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $swapped [$inst getName]]} {
    set master [$db findMaster [scan_twin [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps: the platform's checkerboard comes to one tap per 100 um of row, plus
# one at each row end. Every macro splits the rows it spans, and facing or
# stacked neighbours share about half of the new ends. A first estimate of
# the core gives the row count and width.
set target [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set ratio $::env(CORE_WIDTH_TO_HEIGHT)
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set row_height [expr {double([$tap getHeight]) / $dbu}]
set site_width [expr {double([$tap getWidth]) / $dbu}]
set macro_rows 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_rows [expr {$macro_rows + double([[$inst getMaster] getHeight]) / $dbu / $row_height}]
  }
}
# Placement repair, the clock trees and timing repair add cells inside the
# fixed outline. Run 028's repairs added 9.5% to the netlist with its scan
# flops (15,887 um2 routed against 14,507), and its core came out at 51.94%.
# The specification's die limit of 64,000 um2 leaves room for less: the
# netlist of the due-ordered arbiter is 15,538 um2 with its scan flops, and
# sized for 8% its die would be 64,208 um2. Sized for 6.5%, the core is
# that of runs 028 and 030, 282.960 x 217.620 um (die 63,759 um2), and with
# 9.5% of growth the routed block would read about 53.8%.
set growth 1.065
set cell_area [expr {$cell_area * $growth}]
set core_area [expr {($cell_area + $macro_area) / $target}]
set width [expr {sqrt($core_area * $ratio)}]
set rows [expr {$width / $ratio / $row_height}]
set taps [expr {$rows * (2 + $width / 100.0) + $macro_rows / 2}]
set tap_total [expr {$taps * $tap_area}]
set core_area [expr {($cell_area + $macro_area + $tap_total) / $target}]

# rectangle on the site grid: whole rows high, whole sites wide
set height [expr {sqrt($core_area / $ratio)}]
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round($height * $ratio / $site_width) * $site_width}]
set margin [expr {8 * $row_height}]

# The specification bounds the die at DIE_AREA_LIMIT. The netlist of 907bb7c
# sized so gave a die of 287.928 x 222.480 um, 64,058 um2, so a core over the
# bound loses whole rows, which raises its utilization a little.
while {($width + 2 * $margin) * ($height + 2 * $margin) > $::env(DIE_AREA_LIMIT)} {
  set height [expr {$height - $row_height}]
  set width [expr {round($height * $ratio / $site_width) * $site_width}]
}
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]

puts [format "core sizing: cells %.1f um2 with growth (%d flops as scan flops), taps %.1f um2, macros %.1f um2 (%d)" \
  $cell_area [dict size $swapped] $tap_total $macro_area $macro_count]
puts [format "core sizing: %.3f x %.3f um at %.0f%%, die %s" $width $height [expr {$target * 100}] $::env(DIE_AREA)]
puts [format "core sizing: %.2f%% of the core after sizing" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($width * $height)}]]
