# Late branches of the clock trees, moved up the tree after the root trims
#
# The tree builder reaches a far cluster of sinks through long wires and
# repeaters below an ordinary level of the tree, and balances it against
# nothing. In run 033 the clk_200 registers of the response port and of the
# reset sequencer at the west edge (x 5 to 43 um) hung below a BUFx16f
# repeater 30 um from their level-5 buffer and 100 um from their leaves, and
# arrived 78 ps after their domain mean: 116.6 ps of clk_200 skew and 132
# crossing pairs over 80 ps routed. So each topmost tree buffer whose sinks
# arrive on average more than the threshold after their domain mean takes its
# input from the net one, two or three levels higher, whichever brings the
# mean of its sinks nearest to the domain mean, unless that leaves a pin on
# the new net with more clock slew than the limit. A trial on run 033's
# placement moved three clk_200 branches, and make clock-skew on the tree
# estimate read 74.9 ps of clk_200 skew and 4 crossing pairs over 80 ps, where
# run 033's tree read 125.7 ps and 262.

set ::clock_skew_procs_only 1
source [file join [file dirname [file normalize [info script]]] ../../scripts/clock_skew.tcl]

namespace eval late_branches {
  variable threshold 30.0
  variable levels 3
  # SS clock slew at the pins of a net that takes a branch, in ps
  variable slew_limit 80.0

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        return [$iterm getInst]
      }
    }
    return ""
  }

  # Buffers above a net, nearest first, up to the root mux or port
  proc chain {net} {
    set found {}
    while 1 {
      set inst [driver $net]
      if {$inst eq "" || ![regexp {^BUF} [[$inst getMaster] getName]]} break
      lappend found $inst
      set net [[$inst findITerm A] getNet]
    }
    return $found
  }

  proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  # Connects a buffer input to a net, and times the clock network again.
  # Every clock net is estimated again: a trial that estimated only the two
  # nets that a move changed stopped with a segmentation fault in the
  # repair after the tree, and one that estimated every clock net did not.
  proc move {input net} {
    $input disconnect
    $input connect $net
    foreach clock_net [[ord::get_db_block] getNets] {
      if {[$clock_net getSigType] eq "CLOCK"} {
        est::estimate_parasitic_net [get_nets [$clock_net getName]]
      }
    }
    sta::worst_slack_cmd max
  }

  # Late arrivals of a set of register clock pins
  proc arrivals {pins clock scene} {
    set times {}
    foreach pin $pins {
      set time [clock_skew::arrival $pin $clock rise $scene late]
      if {$time eq ""} {
        error "late_branches: no $clock arrival at [get_full_name $pin]"
      }
      lappend times $time
    }
    return $times
  }

  # Worst SS slew at the input pins on a net
  proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
  }
}

# Returns the number of branches moved.
proc waterton_late_branches {{scene slow}} {
  set started [clock seconds]
  set scenes [sta::scenes]
  if {$scene ni $scenes} {
    set scene [lindex $scenes 0]
  }
  set registers [clock_skew::registers $scene late]

  # sinks below each tree buffer, and the domain means
  set below {}
  set domain {}
  dict for {name register} $registers {
    set kind [dict get $register kind]
    if {$kind eq "divider"} continue
    set clock [dict get $register clock]
    set pin [dict get $register pin]
    if {$kind eq "flop"} {
      dict lappend domain $clock [dict get $register arrival]
    }
    foreach buffer [late_branches::chain [[sta::sta_to_db_pin $pin] getNet]] {
      dict lappend below [list $clock [$buffer getName]] [list $pin [dict get $register arrival]]
    }
  }

  # late buffers, of which only the topmost move
  set late {}
  dict for {key members} $below {
    lassign $key clock name
    set centre [late_branches::mean_of [dict get $domain $clock]]
    set mean [late_branches::mean_of [lmap member $members {lindex $member 1}]]
    if {$mean - $centre > $late_branches::threshold} {
      dict set late $name [list $clock $centre $mean [lmap member $members {lindex $member 0}]]
    }
  }

  # Timing updates of the clock network alone, as in crossing_leaves.tcl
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
  set moved 0
  set failed [catch {
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    dict for {name entry} $late {
      lassign $entry clock centre mean pins
      set input [[$block findInst $name] findITerm A]
      set above [late_branches::chain [$input getNet]]
      if {[llength [lmap inst $above {if {[dict exists $late [$inst getName]]} {set inst} else continue}]] > 0} continue
      set original [$input getNet]
      set best $original
      set best_mean $mean
      foreach inst [lrange $above 0 [expr {$late_branches::levels - 1}]] {
        set net [[$inst findITerm A] getNet]
        late_branches::move $input $net
        set trial [late_branches::mean_of [late_branches::arrivals $pins $clock $scene]]
        set slew [late_branches::net_slew $net]
        puts [format "late_branches: %s (%s, %d sinks) on %s, sink mean %.1f ps, domain mean %.1f ps, %.1f ps of slew there" \
          $name $clock [llength $pins] [$net getName] $trial $centre $slew]
        if {$slew <= $late_branches::slew_limit && abs($trial - $centre) < abs($best_mean - $centre)} {
          set best $net
          set best_mean $trial
        }
      }
      late_branches::move $input $best
      if {$best ne $original} {
        incr moved
      }
      puts [format "late_branches: %s (%s, %d sinks) from %s to %s, sink mean %.1f -> %.1f ps, domain mean %.1f ps" \
        $name $clock [llength $pins] [$original getName] [$best getName] $mean $best_mean $centre]
    }
  } message failure]
  unset_disable_timing $cut
  if {$failed} {
    return -options $failure $message
  }
  estimate_parasitics -placement
  puts "late_branches: $moved branches moved up, [expr {[clock seconds] - $started}] s"
  return $moved
}
