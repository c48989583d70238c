# Worst paths of a placed database by clock, with start, end and logic depth
# Inputs: REPORT_VARIABLES (the flow's vars.tcl), REPORT_DATABASE, REPORT_SDC, REPORT_COUNT
source $::env(REPORT_VARIABLES)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(REPORT_DATABASE)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# cells by threshold voltage, taps and macros aside
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts "summary"
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts L] [dict get $counts R] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
foreach clock {clk_800 clk_400 clk_200} {
  # Each search frees the path ends of the one before.
  set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  if {[llength $ends] == 0} {
    puts "clock $clock: no paths"
    continue
  }
  set worst [get_property [lindex $ends 0] slack]
  set tns 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay max -path_group $clock -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $end slack]}]
    incr failing
  }
  puts [format "clock %s: worst %.1f ps, %d failing endpoints, tns %.1f ps" $clock \
    $worst $failing $tns]
}
puts "hold: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# One line a path: slack, clocks, cells between start and end, start and end
# pins. A path's points are an input and an output pin for each cell.
puts "paths"
foreach clock {clk_800 clk_400 clk_200} {
  foreach end [find_timing_paths -path_delay max -path_group $clock -group_path_count $::env(REPORT_COUNT) -endpoint_path_count 1] {
    set points [get_property $end points]
    puts [format "%8.1f %s>%s %2d %s %s" [get_property $end slack] \
      [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]] \
      [expr {([llength $points] - 2) / 2}] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
