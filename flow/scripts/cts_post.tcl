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

# Mean late arrival of a domain's register clock pins at SS, less the 5% late
# derate, in ps from the clk_800 pin. The divider runs early by design and is
# left out.
proc waterton_domain_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match *u_divider* [get_full_name $pin]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 912 "no registers found on $clock"
  }
  return [expr {$total / $count / 1.05}]
}

proc waterton_report_means {label} {
  foreach clock {clk_800 clk_400 clk_200} {
    lappend means "$clock [format %.1f [waterton_domain_mean $clock]]"
  }
  puts "cts_post: mean insertion $label: [join $means {, }] ps"
}

# Root delays: the divided roots are matched to the later of the two, and the
# clk_800 root lands 70 ps ahead of them, which is the plan's 350 against 420
# ps. A BUFx12 stage adds about 22 ps at SS.
set stage_delay 22.0
set crossing_offset 70.0
waterton_report_means "after the tree"
set divided [expr {max([waterton_domain_mean clk_400], [waterton_domain_mean clk_200])}]
set dbu [$block getDbUnitsPerMicron]
foreach {clock mux target} [list clk_400 u_clocks.u_mux_mid.u_mux $divided \
                                 clk_200 u_clocks.u_mux_slow.u_mux $divided \
                                 clk_800 u_clocks.u_mux_fast.u_mux [expr {$divided - $crossing_offset}]] {
  set stages [expr {int(round(($target - [waterton_domain_mean $clock]) / $stage_delay))}]
  set driver [$block findInst $mux]
  if {$driver eq "NULL"} {
    utl::error FLW 913 "root mux $mux not found"
  }
  set root [[$driver findITerm Y] getNet]
  lassign [$driver getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$root getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name root_delay_${clock}_$stage
  }
  puts "cts_post: $clock root delayed by $stages stages"
}
estimate_parasitics -placement
waterton_report_means "after the root delays"
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt

# repair
source $::env(PROJECT_DIR)/flow/scripts/repair.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
