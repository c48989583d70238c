# Slew and hold repair at FF on the global-route database, with the FF libraries alone
source $::env(HOLD_FAST_VARIABLES)

foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HOLD_FAST_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
if {![grt::have_routes]} {
  utl::error FLW 920 "no global routes in $::env(HOLD_FAST_INPUT)"
}

# scan_en free, so that shift paths are repaired as well
set ::clock_tree_built 1
read_sdc $::env(WATERTON_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

# Slew and capacitance on the final global routes. The stage before repairs
# them at SS before its last incremental routes, which then detoured some
# long nets around the queue macro columns: run 021's routed block read up to
# 487 ps at SS and 473 ps at FF on such nets (place16615/A, 90 um apart,
# routed by way of y = 160 um), where the limit is 320 ps, and its final
# global routes already showed them, 25 pins over at FF. With the wire
# dominant, FF shows them nearly as SS does. The repair comes first, since
# a buffered long net gets faster and can take hold with it.
puts [format "hold_fast: before repair, %d slew and %d capacitance misses at FF" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_fast_slew.rpt
estimate_parasitics -global_routing
puts [format "hold_fast: after slew repair, %d slew and %d capacitance misses at FF" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

puts [format "hold_fast: before repair, hold %.1f ps at FF, %d endpoints missing" \
  [sta::worst_slack -min] [sta::endpoint_violation_count min]]

# FF delays are about half of those at SS, so the margin is half the flow's.
# A second round takes the nets that the incremental global route changed:
# in a trial on run 018's database, 54 endpoints missed again after the first,
# one of them by -39.8 ps where a detoured net to a macro pin was routed short.
foreach round {1 2} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_FAST_MARGIN) -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_fast_$round.rpt
  estimate_parasitics -global_routing
  puts [format "hold_fast: after round %d, hold %.1f ps and setup %.1f ps at FF, %d endpoints missing" \
    $round [sta::worst_slack -min] [sta::worst_slack -max] [sta::endpoint_violation_count min]]
  if {[sta::endpoint_violation_count min] == 0} break
}

# what the two rounds left, one buffer at a time
if {[sta::endpoint_violation_count min] > 0} {
  source [file join [file dirname [info script]] hold_last.tcl]
  global_route -start_incremental
  waterton_hold_last $::env(HOLD_FAST_MARGIN)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_fast_last.rpt
  estimate_parasitics -global_routing
  puts [format "hold_fast: after the last buffers, hold %.1f ps and setup %.1f ps at FF, %d endpoints missing" \
    [sta::worst_slack -min] [sta::worst_slack -max] [sta::endpoint_violation_count min]]
}
puts [format "hold_fast: at the end, %d slew and %d capacitance misses at FF" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
write_db $::env(HOLD_FAST_OUTPUT)
