# After the tree: the SRAM clock pins on the register leaves, the SDC again with
# propagated clocks, then setup and hold repair and legalization.

global waterton_macro_clocks

# Clock buffers and inverters that the tree builder or the RTL put on a clock net
proc waterton_is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]
}

# The nets of a clock tree below its root net that drive a register's clock
# pin, found through buffers and inverters only
proc waterton_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[waterton_is_tree_cell $inst]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } else {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc waterton_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

set block [ord::get_db_block]
foreach entry $waterton_macro_clocks {
  lassign $entry inst_name pin root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 910 "clock net $root_name of $inst_name/$pin is gone after the tree"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [waterton_leaf_nets $root] {
    set location [waterton_driver_location $leaf]
    if {$location eq ""} continue
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $root
  }
  $iterm connect $best
  puts "cts_post: $inst_name/$pin on [$best getName], driver [expr {$best_distance / 1000.0}] um away"
}

set ::clock_tree_built 1
read_sdc $::env(WATERTON_SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
