# Own leaf buffers for the flops on clk_800 crossings, after the tree and before repair

set ::clock_skew_procs_only 1
source [file join [file dirname [file normalize [info script]]] ../../scripts/clock_skew.tcl]

namespace eval crossing_leaves {
  # Largest move from the domain mean, and the error at which a group is left
  variable reach 35.0
  variable tolerance 5.0
  variable rounds 10
  variable deepest 2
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
  # net, else beside the tree buffer that it taps around, so that the tapped
  # net gains a pin but almost no wire
  proc locations {nets centre} {
    set found [list $centre]
    foreach net [lrange $nets 0 end-1] {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          lappend found [[$iterm getInst] getLocation]
        }
      }
    }
    return $found
  }

  # Options from earliest to latest: the highest tree net with the largest
  # buffer first, the leaf net with the smallest buffer last
  proc options {levels count} {
    variable sizes
    set found {}
    for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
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
      $input disconnect
      $input connect $net
      $buffer setLocation {*}[lindex [dict get $group locations] $level]
      set changed [list $before [$pin net] $output]
    }
    foreach net [lsort -unique $changed] {
      est::estimate_parasitic_net $net
    }
  }

  proc mean_arrival {group scene} {
    set times {}
    foreach pin [dict get $group pins] {
      lappend times [clock_skew::arrival $pin [dict get $group clock] rise $scene late]
    }
    return [clock_skew::mean $times]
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

  # Bisection over the options, which run from early to late. Returns 1
  # while the group still steps.
  proc step {group_name scene} {
    variable tolerance
    upvar $group_name group
    set option [dict get $group option]
    set error [expr {[mean_arrival $group $scene] - [dict get $group target]}]
    dict set group tried $option $error
    if {$error > 0} {
      dict set group high [expr {$option - 1}]
    } else {
      dict set group low [expr {$option + 1}]
    }
    set next [expr {([dict get $group low] + [dict get $group high]) / 2}]
    if {abs($error) > $tolerance && [dict get $group low] <= [dict get $group high] && ![dict exists $group tried $next]} {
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
    set error [expr {[mean_arrival $group $scene] - [dict get $group target]}]
    set next [expr {$option + ($error > 0 ? -1 : 1)}]
    if {abs($error) <= $tolerance || $next < 0 || $next >= [llength [dict get $group options]]} {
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

  # groups by leaf net and direction
  set groups {}
  set reach $crossing_leaves::reach
  dict for {name points} $meetings {
    set centre [lindex [dict get $domain_means [dict get $registers $name clock]] 0]
    set target [expr {min(max([clock_skew::mean $points], $centre - $reach), $centre + $reach)}]
    set shift [expr {$target - [dict get $registers $name arrival]}]
    if {abs($shift) <= $crossing_leaves::tolerance} continue
    set net [[sta::sta_to_db_pin [dict get $registers $name pin]] getNet]
    dict lappend groups [list $net [expr {$shift > 0 ? "later" : "earlier"}]] [list $name $target]
  }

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

    # own leaf buffers
    dict for {key members} $groups {
      lassign $key net direction
      set nets [crossing_leaves::ancestors $net]
      if {$direction eq "earlier" && [llength $nets] < 2} {
        incr stuck [llength $members]
        continue
      }
      set flops [lmap member $members {lindex $member 0}]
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
        -location [lmap value $centre {expr {$value / double($units)}}] -buffer_name crossing_leaf -net_name crossing_leaf]
      set input [get_pins -of_objects $buffer -filter "direction == input"]
      est::estimate_parasitic_net [$input net]
      est::estimate_parasitic_net [[lindex $pins 0] net]
      incr added
      incr moved [llength $flops]

      # divided side one net up, clk_800 side on its own leaf net
      set options [crossing_leaves::options [llength $nets] [llength $flops]]
      set level [expr {$direction eq "earlier" ? 1 : 0}]
      set group [dict create pins $pins clock [dict get $registers [lindex $flops 0] clock] \
        target [clock_skew::mean [lmap member $members {lindex $member 1}]] buffer $buffer input $input nets $nets \
        locations [crossing_leaves::locations $nets $centre] options $options \
        option [lsearch -exact $options [list $level BUFx4_ASAP7_75t_L]] low 0 high [expr {[llength $options] - 1}] \
        tried {} done 0 settled 0]
      crossing_leaves::apply $group
      dict set state $added $group
    }

    # trim by measured arrival
    for {set round 0} {$round < $crossing_leaves::rounds} {incr round} {
      sta::worst_slack_cmd max
      set stepping 0
      dict for {index group} $state {
        if {[dict get $group done]} continue
        incr stepping [crossing_leaves::step group $scene]
        dict set state $index $group
      }
      if {$stepping == 0} break
    }
    for {set round 0} {$round < 2 * $crossing_leaves::rounds} {incr round} {
      sta::worst_slack_cmd max
      set stepping 0
      dict for {index group} $state {
        incr stepping [crossing_leaves::settle group $scene]
        dict set state $index $group
      }
      if {$stepping == 0} break
    }
    crossing_leaves::summary [clock_skew::registers $scene late] $pairs trimmed
    set ::crossing_leaves_debug $state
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
  puts [format "crossing_leaves: %d buffers for %d of %d crossing flops in %d rounds, %d left on the root, farthest %.1f ps from its domain mean, %d s" \
    $added $moved [dict size $meetings] [expr {min($round + 1, $crossing_leaves::rounds)}] $stuck $farthest [expr {[clock seconds] - $started}]]
  return $added
}
