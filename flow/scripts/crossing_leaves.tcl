# Own leaf buffers for the flops on clk_800 crossings, after the tree and before repair

set ::clock_skew_procs_only 1
source [file join [file dirname [file normalize [info script]]] ../../scripts/clock_skew.tcl]

namespace eval crossing_leaves {
  # Target move from the domain mean, the bound on every moved flop around
  # it, and the error at which a group is left
  variable reach 35.0
  variable bound 40.0
  variable tolerance 5.0
  variable rounds 10
  # An earlier buffer taps the leaf's parent net at most. A tap on a net
  # higher up delays every sink below it: on run 034's placement, taps up to
  # two levels above the leaf made the latest clk_200 sinks 32 ps later, and
  # make clock-skew on the tree estimate read 113.0 ps of clk_200 skew with
  # 167 crossing pairs over 80 ps; with the parent net only, 89.8 ps and 3.
  variable deepest 1
  # Each tap loads the tree net above the leaf and delays every sink below
  # it, so a net takes only a few.
  variable taps_per_net 2
  variable taps {}
  variable sizes {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}

  # The leaf net and the tree nets above it, up to the net of the first driver
  # that is not a buffer (root mux or port)
  proc ancestors {net} {
    variable deepest
    set nets [list $net]
    while {[llength $nets] <= $deepest} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
      lappend nets $net
    }
    return $nets
  }

  # Where the buffer stands for each level: the flops' centre on the leaf
  # net, else on the way from there to the tree buffer that it taps around,
  # at most the reach below from the centre. Standing beside the tree buffer,
  # buffers up to 50 um from their flops drove that wire alone, and 22 flops
  # read up to 242 ps of clock slew at TT after routing (run 019). Now the
  # tree buffer drives most of the way, and the own buffer's net stays short.
  variable output_reach 10.0
  # A group's flops stand within this of its first flop. Grouped by leaf net
  # alone, one buffer drove two flops 35 um apart in run 021, and the farther
  # read 120.3 ps of clock slew at TT with 19.9 fF of routed wire.
  variable spread 10.0
  proc locations {nets centre} {
    variable output_reach
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {$output_reach * $units}]
    lassign $centre centre_x centre_y
    set found [list $centre]
    foreach net [lrange $nets 0 end-1] {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance > $reach} {
          set scale [expr {$reach / double($distance)}]
          set x [expr {round($centre_x + ($x - $centre_x) * $scale)}]
          set y [expr {round($centre_y + ($y - $centre_y) * $scale)}]
        }
        lappend found [list $x $y]
      }
    }
    return $found
  }

  # Options from earliest to latest, the highest tree net with the largest
  # buffer first. The divided side never stays on its leaf net, where a
  # buffer can only add delay, and the clk_800 side never leaves it.
  proc options {levels count direction} {
    variable sizes
    set found {}
    set lowest [expr {$direction eq "earlier" ? 1 : 0}]
    if {$direction ne "earlier"} {
      set levels 1
    }
    for {set level [expr {$levels - 1}]} {$level >= $lowest} {incr level -1} {
      foreach size $sizes {
        if {$size eq "BUFx2_ASAP7_75t_L" && $count > 12} continue
        lappend found [list $level $size]
      }
    }
    return $found
  }

  # Only the nets at the buffer get new parasitics, so the next timing
  # update stays incremental. A swapped master drops the parasitics of both
  # nets, so they are estimated again after a resize too.
  proc apply {group} {
    set buffer [sta::sta_to_db_inst [dict get $group buffer]]
    variable taps
    set pin [dict get $group input]
    set output [[lindex [dict get $group pins] 0] net]
    lassign [lindex [dict get $group options] [dict get $group option]] level size
    set changed {}
    if {[[$buffer getMaster] getName] ne $size} {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set changed [list [$pin net] $output]
    }
    set input [$buffer findITerm A]
    set net [lindex [dict get $group nets] $level]
    if {[$input getNet] ne $net} {
      set before [$pin net]
      dict incr taps [$input getNet] -1
      dict incr taps $net
      $input disconnect
      $input connect $net
      $buffer setLocation {*}[lindex [dict get $group locations] $level]
      set changed [list $before [$pin net] $output]
    }
    foreach net [lsort -unique $changed] {
      est::estimate_parasitic_net $net
    }
  }

  # The group's mean arrival less its target, or how far its first flop
  # moved past the bound around the domain mean, and 1 for the latter
  proc measure {group scene} {
    variable bound
    set times {}
    foreach pin [dict get $group pins] {
      lappend times [clock_skew::arrival $pin [dict get $group clock] rise $scene late]
    }
    set centre [dict get $group centre]
    if {[dict get $group direction] eq "earlier"} {
      set overrun [expr {min([tcl::mathfunc::min {*}$times] - ($centre - $bound), 0)}]
    } else {
      set overrun [expr {max([tcl::mathfunc::max {*}$times] - ($centre + $bound), 0)}]
    }
    if {$overrun != 0} {
      return [list $overrun 1]
    }
    return [list [expr {[clock_skew::mean $times] - [dict get $group target]}] 0]
  }

  proc domain_means {registers} {
    set means {}
    foreach clock $clock_skew::clocks {
      set times {}
      dict for {name register} $registers {
        if {[dict get $register clock] eq $clock && [dict get $register kind] eq "flop"} {
          lappend times [dict get $register arrival]
        }
      }
      dict set means $clock [list [clock_skew::mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $means
  }

  proc summary {registers pairs label} {
    dict for {clock figures} [domain_means $registers] {
      lassign $figures average low high
      puts [format "crossing_leaves: %-6s %-7s late arrival mean %6.1f  min %6.1f  max %6.1f  skew %5.1f ps" \
        $label $clock $average $low $high [expr {$high - $low}]]
    }
    set spans {}
    foreach pair $pairs {
      lassign $pair launch capture
      set key "[dict get $registers $launch clock] to [dict get $registers $capture clock]"
      dict lappend spans $key [expr {[dict get $registers $capture arrival] - [dict get $registers $launch arrival]}]
    }
    dict for {key differences} $spans {
      puts [format "crossing_leaves: %-6s %-18s %6d pairs, capture minus launch %6.1f to %6.1f ps" \
        $label $key [llength $differences] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
    }
  }

  # Among the options from low to high whose net can take another tap and
  # that were not tried, the one nearest to the aim, or -1
  proc nearest_open {options nets current tried low high aim} {
    variable taps
    variable taps_per_net
    set best -1
    for {set option $low} {$option <= $high} {incr option} {
      if {[dict exists $tried $option]} continue
      set net [lindex $nets [lindex $options $option 0]]
      if {$net ne $current && [dict exists $taps $net] && [dict get $taps $net] >= $taps_per_net} continue
      if {$best < 0 || abs($option - $aim) < abs($best - $aim)} {
        set best $option
      }
    }
    return $best
  }

  proc remove {group} {
    variable taps
    set buffer [sta::sta_to_db_inst [dict get $group buffer]]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set before [[dict get $group input] net]
    set leaf [lindex [dict get $group nets] 0]
    foreach pin [dict get $group pins] {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $leaf
    }
    dict incr taps $input -1
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    est::estimate_parasitic_net $before
    est::estimate_parasitic_net [[lindex [dict get $group pins] 0] net]
  }

  proc input_net {group} {
    return [[[sta::sta_to_db_inst [dict get $group buffer]] findITerm A] getNet]
  }

  # Bisection over the options, which run from early to late. Returns 1
  # while the group still steps.
  proc step {group_name scene} {
    variable tolerance
    upvar $group_name group
    set option [dict get $group option]
    lassign [measure $group $scene] error overrun
    dict set group tried $option $error
    if {$error > 0} {
      dict set group high [expr {$option - 1}]
    } else {
      dict set group low [expr {$option + 1}]
    }
    set low [dict get $group low]
    set high [dict get $group high]
    set next [nearest_open [dict get $group options] [dict get $group nets] [input_net $group] [dict get $group tried] \
      $low $high [expr {($low + $high) / 2}]]
    if {($overrun || abs($error) > $tolerance) && $next >= 0} {
      dict set group option $next
      apply $group
      return 1
    }
    dict for {tried tried_error} [dict get $group tried] {
      if {abs($tried_error) < abs([dict get $group tried $option])} {
        set option $tried
      }
    }
    dict set group option $option
    dict set group done 1
    apply $group
    return 0
  }

  # One step toward the target for a group that the others' steps pushed
  # off it. A group that would step back to where it came from keeps the
  # better of the two and stops. Returns 1 when the group changed.
  proc settle {group_name scene} {
    variable tolerance
    upvar $group_name group
    if {[dict get $group settled]} {
      return 0
    }
    set option [dict get $group option]
    lassign [measure $group $scene] error overrun
    set next [expr {$option + ($error > 0 ? -1 : 1)}]
    if {(!$overrun && abs($error) <= $tolerance) || $next < 0 || $next >= [llength [dict get $group options]]
        || [nearest_open [dict get $group options] [dict get $group nets] [input_net $group] {} $next $next $next] != $next} {
      return 0
    }
    if {[dict exists $group came] && [lindex [dict get $group came] 0] == $next} {
      dict set group settled 1
      if {abs([lindex [dict get $group came] 1]) >= abs($error)} {
        return 0
      }
    }
    dict set group came [list $option $error]
    dict set group option $next
    apply $group
    return 1
  }
}

# Moves each flop on a clk_800 crossing toward the point where the two
# domain means meet, by at most the reach from its own domain mean. The
# clk_800 side gets a buffer of its own on its leaf net, the divided side one
# on a net higher up the tree. Level and size follow the measured late
# arrival at the scene given. Returns the number of buffers added.
proc waterton_crossing_leaves {{scene slow}} {
  set started [clock seconds]
  set scenes [sta::scenes]
  if {$scene ni $scenes} {
    if {[llength $scenes] != 1} {
      error "crossing_leaves: scene $scene not among $scenes"
    }
    set scene [lindex $scenes 0]
  }
  if {![est::have_estimated_parasitics]} {
    estimate_parasitics -placement
  }

  set registers [clock_skew::registers $scene late]
  set pairs [clock_skew::crossing_pairs $registers $scene others]
  crossing_leaves::summary $registers $pairs before
  set domain_means [crossing_leaves::domain_means $registers]

  # The divided clocks reach the same depth, so only the pairs with clk_800
  # on one side are moved.
  set meetings {}
  foreach pair $pairs {
    set clocks [lmap name $pair {dict get $registers $name clock}]
    if {"clk_800" ni $clocks} continue
    set middle [expr {([lindex [dict get $domain_means [lindex $clocks 0]] 0] + [lindex [dict get $domain_means [lindex $clocks 1]] 0]) / 2.0}]
    foreach name $pair {
      dict lappend meetings $name $middle
    }
  }

  # groups by leaf net, direction and place: a flop joins the first group
  # of its leaf net and direction whose first flop stands within the spread
  set groups {}
  set firsts {}
  set reach $crossing_leaves::reach
  set spread [expr {$crossing_leaves::spread * [[ord::get_db_block] getDbUnitsPerMicron]}]
  dict for {name points} $meetings {
    set centre [lindex [dict get $domain_means [dict get $registers $name clock]] 0]
    set target [expr {min(max([clock_skew::mean $points], $centre - $reach), $centre + $reach)}]
    set shift [expr {$target - [dict get $registers $name arrival]}]
    if {abs($shift) <= $crossing_leaves::tolerance} continue
    set iterm [sta::sta_to_db_pin [dict get $registers $name pin]]
    set net [$iterm getNet]
    set direction [expr {$shift > 0 ? "later" : "earlier"}]
    lassign [[$iterm getInst] getLocation] x y
    set place 0
    while {[dict exists $firsts [list $net $direction $place]]} {
      lassign [dict get $firsts [list $net $direction $place]] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $spread} break
      incr place
    }
    if {![dict exists $firsts [list $net $direction $place]]} {
      dict set firsts [list $net $direction $place] [list $x $y]
    }
    dict lappend groups [list $net $direction $place] [list $name $target $shift]
  }

  # The groups that need to move earliest go first, since the tree nets
  # above them take only a few taps.
  set order {}
  dict for {key members} $groups {
    lappend order [list $key [clock_skew::mean [lmap member $members {lindex $member 2}]]]
  }
  set order [lsort -real -index 1 $order]

  # While the buffers are trimmed, the registers' data arcs are disabled, so
  # a timing update covers the clock network alone and takes milliseconds
  # instead of a minute. The divider's registers keep theirs, since they
  # carry the divided clocks. The arcs are enabled again whatever happens.
  set sources {}
  foreach pin [clock_skew::divider_pins] {
    dict set sources [get_full_name [$pin instance]] 1
  }
  set cut {}
  foreach cell [all_registers -cells] {
    if {![dict exists $sources [get_full_name $cell]]} {
      lappend cut $cell
    }
  }
  set_disable_timing $cut
  set failed [catch {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set added 0
    set moved 0
    set stuck 0
    set state {}
    set crossing_leaves::taps {}

    # own leaf buffers
    foreach entry $order {
      lassign $entry key shift
      set members [dict get $groups $key]
      lassign $key net direction place
      set nets [crossing_leaves::ancestors $net]
      set flops [lmap member $members {lindex $member 0}]
      set options [crossing_leaves::options [llength $nets] [llength $flops] $direction]
      set first [lsearch -exact $options [list [lindex $options 0 0] BUFx4_ASAP7_75t_L]]
      set option [crossing_leaves::nearest_open $options $nets "" {} 0 [expr {[llength $options] - 1}] $first]
      if {$option < 0} {
        incr stuck [llength $flops]
        continue
      }
      set pins [lmap flop $flops {dict get $registers $flop pin}]
      set x 0
      set y 0
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
      }
      set centre [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
        -location [lmap value $centre {expr {$value / double($units)}}] -buffer_name crossing_leaf -net_name crossing_leaf_net]
      set input [get_pins -of_objects $buffer -filter "direction == input"]
      est::estimate_parasitic_net [$input net]
      est::estimate_parasitic_net [[lindex $pins 0] net]
      incr added
      incr moved [llength $flops]
      set clock [dict get $registers [lindex $flops 0] clock]
      set group [dict create pins $pins clock $clock centre [lindex [dict get $domain_means $clock] 0] direction $direction \
        target [clock_skew::mean [lmap member $members {lindex $member 1}]] buffer $buffer input $input nets $nets \
        locations [crossing_leaves::locations $nets $centre] options $options option $option \
        low 0 high [expr {[llength $options] - 1}] tried {} done 0 settled 0 shift $shift]
      crossing_leaves::apply $group
      dict set state $added $group
    }

    # trim by measured arrival
    set measured 0
    for {set round 0} {$round < $crossing_leaves::rounds} {incr round} {
      sta::worst_slack_cmd max
      incr measured
      set stepping 0
      dict for {index group} $state {
        if {[dict get $group done]} continue
        incr stepping [crossing_leaves::step group $scene]
        dict set state $index $group
      }
      if {$stepping == 0} break
    }

    # settle what the other groups' steps moved
    for {set round 0} {$round < 2 * $crossing_leaves::rounds} {incr round} {
      sta::worst_slack_cmd max
      incr measured
      set stepping 0
      dict for {index group} $state {
        incr stepping [crossing_leaves::settle group $scene]
        dict set state $index $group
      }
      if {$stepping == 0} break
    }

    # A buffer that leaves its flops farther from the target than they
    # started, or one of them past the bound, is taken out again.
    sta::worst_slack_cmd max
    dict for {index group} $state {
      lassign [crossing_leaves::measure $group $scene] error overrun
      if {$overrun || abs($error) >= abs([dict get $group shift])} {
        crossing_leaves::remove $group
        dict unset state $index
        incr added -1
        incr moved -[llength [dict get $group pins]]
        incr stuck [llength [dict get $group pins]]
      }
    }
  } message failure]
  unset_disable_timing $cut
  if {$failed} {
    return -options $failure $message
  }

  # Only the new buffers move in legalization.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match crossing_leaf* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  set registers [clock_skew::registers $scene late]
  crossing_leaves::summary $registers $pairs after

  set farthest 0.0
  dict for {index group} $state {
    set centre [lindex [dict get $domain_means [dict get $group clock]] 0]
    foreach pin [dict get $group pins] {
      set name [get_full_name [$pin instance]]
      set farthest [expr {max($farthest, abs([dict get $registers $name arrival] - $centre))}]
    }
  }
  puts [format "crossing_leaves: %d buffers for %d of %d crossing flops in %d rounds, %d left as they were, farthest %.1f ps from its domain mean, %d s" \
    $added $moved [dict size $meetings] $measured $stuck $farthest [expr {[clock seconds] - $started}]]
  return $added
}
