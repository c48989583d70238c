# Pins by edge in the order of the neighbours' buses

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc bus {name msb lsb} {
  set bits {}
  for {set i $msb} {$i >= $lsb} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spreads the pins evenly along one edge, first pin at 'from'.
proc place_edge {names layer edge fixed from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set size [expr {$edge in {west east} ? {0.1 0.024} : {0.024 0.1}}]
  set position $from
  foreach name $names {
    set location [expr {$edge in {west east} ? [list $fixed $position] : [list $position $fixed]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# west, north to south: ingress then responses, above the payload row
set west [list in_tvalid in_tready in_tlast {*}[bus in_tuser 21 0] {*}[bus in_tdata 255 0] \
  rsp_tvalid rsp_tready rsp_tlast {*}[bus rsp_tdata 31 0]]

# east, north to south: frame tick then the eight egress ports, over the whole edge
set east [list frame_tick]
for {set w 0} {$w < 8} {incr w} {
  lappend east eg${w}_tvalid eg${w}_tready eg${w}_tlast {*}[bus eg${w}_tuser 10 0] \
    {*}[bus eg${w}_tkeep 7 0] {*}[bus eg${w}_tdata 63 0]
}

# north, west to east from the centre: clock, resets, align and test
set north [list clk_800 rst_800_n rst_400_n rst_200_n align scan_clk scan_mode scan_en \
  {*}[bus scan_in 15 0] {*}[bus scan_out 15 0]]

# every port exactly once
set listed [lsort [concat $west $east $north]]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {$listed ne $ports} {
  utl::error FLW 901 "pin lists and ports differ: [llength $listed] listed, [llength $ports] ports"
}

set payload [[ord::get_db] findMaster fakeram_256x128]
set payload_top [expr {$core_ly + double([$payload getHeight]) / $dbu + 4.0}]
place_edge $west M4 west $die_lx [expr {$core_uy - 1.0}] $payload_top
place_edge $east M4 east $die_ux [expr {$core_uy - 1.0}] [expr {$core_ly + 1.0}]
set centre [expr {($core_lx + $core_ux) / 2.0}]
place_edge $north M5 north $die_uy $centre [expr {$centre + 2.0 * ([llength $north] - 1)}]
