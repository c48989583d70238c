# After the tree: far registers on nearer leaves, a buffer for each SRAM clock pin, the SDC again with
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

# Distance from a point to the nearest register clock pin on a leaf net. The
# leaf's wire passes its sinks, so this is about the branch that a new pin adds.
# Measured to the leaf's driver instead, eight hung SRAM pins ended up to 40 um
# from their leaf and had 185 ps of clock slew (run 013).
proc waterton_sink_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[waterton_is_tree_cell [$iterm getInst]]} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# The tree builder buffers the net from the row buffer to the divider and the
# three root muxes once more, two levels and 59 ps on every domain in a trial
# on run 013's netlist. The row buffer drives them alone.
set block [ord::get_db_block]
set row_buffer ""
foreach inst [$block getInsts] {
  if {[string match clk_800_row_buffer* [$inst getName]]} {
    set row_buffer $inst
  }
}
if {$row_buffer eq ""} {
  utl::error FLW 915 "no clk_800 row buffer found"
}
set extra {}
set queue [list [[$row_buffer findITerm Y] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend extra [$inst getName]
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $extra] > 0} {
  remove_buffers {*}$extra
}
puts "cts_post: [llength $extra] tree buffers taken off the clk_800 row net"

# The output side of a net: its driving instance, or "" for a port
proc waterton_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Leaf nets of the three trees by clock, from the names that the tree builder
# gives them (clknet_leaf_N_clk_fast, _clk_mid, _clk_slow)
proc waterton_leaves_by_clock {} {
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clknet_leaf_\d+_(clk_\w+)$} [$net getName] -> clock]} {
      set driver [waterton_net_driver $net]
      if {$driver eq ""} continue
      dict lappend leaves $clock [list $net {*}[$driver getLocation]]
    }
  }
  return $leaves
}

# A leaf's registers stand within about 15 um of its buffer, but the tree
# builder left a few up to 43 um away: in run 024 two such clock pins, 42.6
# um (u_payload.g_bank[1].u_bank.data_q[137], a clk_400 leaf) and 31.2 um
# (g_wl[7].u_egress.next_tail[0], clk_200) from their leaf buffers, had 145.5
# ps of clock slew at TT against 60. Every register farther than this from
# its leaf buffer moves to the leaf of its clock whose buffer is nearest; the
# neighbouring leaves stand at the same depth of the tree.
set waterton_far_sink 20.0
proc waterton_far_sinks {limit} {
  set block [ord::get_db_block]
  set limit [expr {$limit * [$block getDbUnitsPerMicron]}]
  set moved 0
  dict for {clock leaves} [waterton_leaves_by_clock] {
    foreach leaf $leaves {
      lassign $leaf net driver_x driver_y
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[waterton_is_tree_cell $inst] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $limit} continue
        set best $net
        set best_distance $distance
        foreach other $leaves {
          lassign $other other_net other_x other_y
          set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$other_distance < $best_distance} {
            set best $other_net
            set best_distance $other_distance
          }
        }
        if {$best eq $net} continue
        $iterm connect $best
        incr moved
        puts [format "cts_post: %s/%s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [[$iterm getMTerm] getName] \
          [$net getName] [expr {$distance / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
      }
    }
  }
  puts "cts_post: $moved register clock pins moved to a nearer leaf"
}
waterton_far_sinks $waterton_far_sink

# Each SRAM clock pin gets a buffer of its own, beside the buffer of the leaf
# nearest to it and on the same tree net, so that it arrives with that leaf.
# An SRAM clock pin is 25 fF (the macros' Liberty), about fifty register clock
# pins: hung on a leaf, as up to run 024, it made that leaf the latest of its
# clock, and in run 024 the two crossing pairs over 80 ps were both clk_200
# flops on the leaf that also carried g_wl[1]'s queue macro rclk pin, 451.9 ps
# against a mean of 422.5 ps. The new buffer stands at the macro's pin, so the
# long wire is on the tree net, whose buffer is stronger.
set dbu [$block getDbUnitsPerMicron]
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
    set distance [waterton_sink_distance $leaf $x $y]
    if {$distance eq ""} continue
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 924 "no leaf of $root_name found for $inst_name/$pin"
  }
  set leaf_buffer [waterton_net_driver $best]
  if {$leaf_buffer eq "" || ![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
    utl::error FLW 925 "leaf [$best getName] of $inst_name/$pin has no buffer as its driver"
  }
  set tree_net [[$leaf_buffer findITerm A] getNet]
  set name [regsub -all {[^A-Za-z0-9]+} $inst_name _]_$pin
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_clkbuf]
  set net [odb::dbNet_create $block ${name}_clknet]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # beside the pin, outside the macro, on the side of the edge that it is on
  set width [[$leaf_buffer getMaster] getWidth]
  set outline [$inst getBBox]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set buffer_x [expr {[$outline xMin] - $width - 2 * $dbu}]
  } else {
    set buffer_x [expr {[$outline xMax] + 2 * $dbu}]
  }
  $buffer setLocation $buffer_x [expr {$y - $y % 270}]
  $buffer setPlacementStatus PLACED
  puts "cts_post: $inst_name/$pin by [$buffer getName] on [$tree_net getName], beside [$leaf_buffer getName] of [$best getName], nearest sink [expr {$best_distance / 1000.0}] um away"
}
detailed_placement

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

# Root trims to the plan's insertion: 350 ps on clk_800, 420 ps on the
# divided clocks, at SS after routing. The placement estimate of the tree runs
# ahead of the routed tree: run 019 read 406.3, 475.4 and 472.7 ps after its
# root delays, and its routed database 257.8, 335.5 and 321.9 ps (make
# clock-skew at SS), so each aim is the target plus that difference. Aimed at
# the estimate alone, the divided roots had been matched to the later of the
# two and clk_800 set 70 ps ahead, and every domain came out 85 to 98 ps
# early. Aimed so, the divided domains also land within a few ps of each
# other after routing, and clk_800 70 ps ahead of them. A BUFx12 next to the
# root mux adds 10 to 22 ps, depending on the trunk it then drives, so each
# root gets one stage at a time until its mean is within half a stage of its
# aim. A root that comes out of the tree later than its aim keeps its tree.
proc waterton_trim {clock mux aim} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [$block findInst $mux]
  if {$driver eq "NULL"} {
    utl::error FLW 913 "root mux $mux not found"
  }
  lassign [$driver getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set mean [waterton_domain_mean $clock]
  set step 20.0
  set stages 0
  while {$aim - $mean > $step / 2 && $stages < 30} {
    set root [[$driver findITerm Y] getNet]
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$root getName] -location $location \
      -buffer_name root_delay_${clock}_$stages]
    dict set ::waterton_root_stage $clock $buffer
    estimate_parasitics -placement
    set previous $mean
    set mean [waterton_domain_mean $clock]
    set step [expr {max($mean - $previous, 5.0)}]
    incr stages
  }
  puts "cts_post: $clock root delayed by $stages stages to [format %.1f $mean] ps (aim [format %.1f $aim])"
}

# The stages come in steps of 10 to 22 ps, so a root can end up to half a
# step off its aim, and the crossing leaves then move the domain means again:
# in run 021 clk_800 ended 5.1 ps under its aim and clk_200 4.8 ps over it,
# the crossing leaves added 6.8 and 6.7 ps to those two means, and routed,
# their means stood 81.4 ps apart against the planned 70. So after the
# crossing leaves, the stage next to each root mux, which drives only the
# stage after it, takes the size and threshold voltage among these that
# brings its domain's mean nearest to the aim, or goes, where that comes
# nearer: in run 023 the last of clk_200's five stages put its mean 8.6 ps
# over the aim, and the sizes only reached 6.8 ps over it. On run 023's
# placement the root without that stage came out farther still, so the
# stage stayed (a trial of the tree stage alone).
set ::waterton_trim_masters {BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}
proc waterton_fine_trim {clock mux aim} {
  if {![dict exists $::waterton_root_stage $clock]} {
    puts "cts_post: $clock has no root stage to trim"
    return
  }
  set buffer [dict get $::waterton_root_stage $clock]
  set stage [sta::sta_to_db_inst $buffer]
  set best [[$stage getMaster] getName]
  set best_mean [waterton_domain_mean $clock]
  set before $best_mean
  set nets [lmap pin [get_pins -of_objects $buffer] {$pin net}]
  foreach master $::waterton_trim_masters {
    $stage swapMaster [[ord::get_db] findMaster $master]
    foreach net $nets {
      est::estimate_parasitic_net $net
    }
    set mean [waterton_domain_mean $clock]
    if {abs($mean - $aim) < abs($best_mean - $aim)} {
      set best $master
      set best_mean $mean
    }
  }
  $stage swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement

  # or without the stage, where the coarse trim's last stage overshot
  set name [$stage getName]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [lmap value [$stage getLocation] {expr {$value / double($dbu)}}]
  remove_buffers [get_cells $name]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    utl::error FLW 918 "root stage $name was not removed"
  }
  estimate_parasitics -placement
  set mean [waterton_domain_mean $clock]
  if {abs($mean - $aim) < abs($best_mean - $aim)} {
    dict unset ::waterton_root_stage $clock
    puts "cts_post: $clock root stage $name removed, mean [format %.1f $before] -> [format %.1f $mean] ps (aim [format %.1f $aim])"
    return
  }
  set root [[[[ord::get_db_block] findInst $mux] findITerm Y] getNet]
  set buffer [insert_buffer -buffer_cell $best -net [$root getName] -location $location -buffer_name ${name}_fine]
  dict set ::waterton_root_stage $clock $buffer
  estimate_parasitics -placement
  puts "cts_post: $clock root stage [get_full_name $buffer] as $best, mean [format %.1f $before] -> [format %.1f [waterton_domain_mean $clock]] ps (aim [format %.1f $aim])"
}

# The aims hold for the estimate after the fine trims. It ran 65.6, 44.9 and
# 47.9 ps ahead of run 028's routed means with the wires read (499.4, 564.0
# and 578.2 ps estimated; 433.8, 519.1 and 530.3 ps routed). The offsets
# used up to run 028 (151.3, 144.3 and 152.0 ps) came from routed means that
# make clock-skew had timed without wires, and left every tree 85 to 110 ps
# late.
set insertion_target {clk_800 350.0 clk_400 420.0 clk_200 420.0}
set estimate_ahead {clk_800 65.6 clk_400 44.9 clk_200 47.9}
set ::waterton_root_stage {}
set waterton_root_muxes {clk_400 u_clocks.u_mux_mid.u_mux clk_200 u_clocks.u_mux_slow.u_mux clk_800 u_clocks.u_mux_fast.u_mux}
waterton_report_means "after the tree"
foreach {clock mux} $waterton_root_muxes {
  waterton_trim $clock $mux [expr {[dict get $insertion_target $clock] + [dict get $estimate_ahead $clock]}]
}
estimate_parasitics -placement
waterton_report_means "after the root delays"

# late branches higher up the tree
source [file join $::env(PROJECT_DIR) flow scripts late_branches.tcl]
waterton_late_branches slow
waterton_report_means "after the late branches"
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt

# own leaf buffers for the flops on clk_800 crossings
source [file join $::env(PROJECT_DIR) flow scripts crossing_leaves.tcl]
waterton_crossing_leaves slow
estimate_parasitics -placement
waterton_report_means "after the crossing leaves"
foreach {clock mux} $waterton_root_muxes {
  waterton_fine_trim $clock $mux [expr {[dict get $insertion_target $clock] + [dict get $estimate_ahead $clock]}]
}
waterton_report_means "after the fine trims"

# Repair with scan_en free, so that the shift paths into the scan inputs get
# their hold buffers too.
unset_case_analysis [get_ports scan_en]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
