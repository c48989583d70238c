# Post-route ECO, crossing pairs: a register clock pin moves to a nearby leaf
# net of its own clock when that brings its crossing pairs within the bound
#
# Run 035's routed tree read 82.1 ps on one clk_800 to clk_200 pair,
# u_rsp_fifo.storage[7][32] into u_rsp_port.beat_last, at SS with the
# routed wires (make clock-skew on 5_route_drt.odb). The launch flop sat
# alone on a BUFx2 crossing leaf and arrived 10.2 ps before the other flops
# of its column, which share the crossing leaf beside it; the pair next in
# line (78.5 ps) has a lone launch flop too. The crossing leaves place their
# buffers on the tree estimate, so a lone flop's leaf comes out earlier than
# aimed once routed.
#
# The session times the routed block at SS in func, as make clock-skew does
# (scripts/clock_skew.tcl, arrivals mid-way between early and late). For
# each pair over the bound less ECO_PAIR_MARGIN, worst first, it tries both
# flops on every other leaf net of the same clock and edge whose driver
# stands within ECO_PAIR_REACH of the flop, taking the leaf's mean sink
# arrival for the flop's. A move must keep the flop within its domain's
# present earliest and latest arrival, and every pair of that flop within
# the bound less the margin; of those, the one with the smallest worst pair
# is taken. The two nets lose their wires, and the round's routing routes
# them. A flop moves at most once a session.
#
# Without ECO_OUTPUT (the ECO's last round, timing only) the session only
# reports the pairs. A pair that no move mends is reported, not counted as
# a miss: make clock-skew judges the routed block.
set ::env(ECO_DATABASE) $::env(ECO_INPUT)
set ::env(ECO_PARASITICS) $::env(ECO_SPEF)
source [file join [file dirname [info script]] eco_common.tcl]
set ::clock_skew_procs_only 1
source [file join [file dirname [file normalize [info script]]] ../../scripts/clock_skew.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bound [expr {$clock_skew::limit - $::env(ECO_PAIR_MARGIN)}]
set reach [expr {$::env(ECO_PAIR_REACH) * $units}]
set repair [expr {$::env(ECO_OUTPUT) ne ""}]

set registers [clock_skew::registers ""]
set pairs [clock_skew::crossing_pairs $registers "" others]

# every flop's clock net, the nets' sinks by clock and edge, the domains' span
set flop_net {}
set net_sinks {}
set span {}
dict for {name register} $registers {
  if {[dict get $register kind] ne "flop"} continue
  set net [[sta::sta_to_db_pin [dict get $register pin]] getNet]
  dict set flop_net $name $net
  set key [list [$net getName] [dict get $register clock] [dict get $register edge]]
  dict lappend net_sinks $key [dict get $register arrival]
  set clock [dict get $register clock]
  set time [dict get $register arrival]
  if {![dict exists $span $clock]} {
    dict set span $clock [list $time $time]
  } else {
    lassign [dict get $span $clock] low high
    dict set span $clock [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
  }
}

# candidate leaves: nets with a buffer driver, by clock and edge
set leaves {}
dict for {key times} $net_sinks {
  lassign $key net_name clock edge
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  dict lappend leaves [list $clock $edge] [list $net [clock_skew::mean $times] [$driver getLocation]]
}

# pairs by flop, as {other role}, and the pairs over the bound, worst first
set flop_pairs {}
set over {}
foreach pair $pairs {
  lassign $pair launch capture
  dict lappend flop_pairs $launch [list $capture launch]
  dict lappend flop_pairs $capture [list $launch capture]
  set difference [expr {[dict get $registers $capture arrival] - [dict get $registers $launch arrival]}]
  if {abs($difference) > $bound} {
    lappend over [list [expr {abs($difference)}] $difference $launch $capture]
  }
}
set over [lsort -real -decreasing -index 0 $over]
puts [format "eco: %d crossing pairs over %.1f ps at slow in func, worst %.1f ps" [llength $over] $bound \
  [expr {[llength $over] ? [lindex $over 0 0] : 0.0}]]

# the worst pair of a flop with the flop at the given arrival
proc worst_with {name time} {
  global flop_pairs registers
  set worst 0.0
  foreach entry [dict get $flop_pairs $name] {
    lassign $entry other role
    set other_time [dict get $registers $other arrival]
    set difference [expr {$role eq "launch" ? $other_time - $time : $time - $other_time}]
    set worst [expr {max($worst, abs($difference))}]
  }
  return $worst
}

set moved {}
set moves {}
set left 0
foreach entry $over {
  lassign $entry size difference launch capture
  if {[dict exists $moved $launch] || [dict exists $moved $capture]} {
    puts [format "eco: pair %s -> %s, %.1f ps, has a flop moved already" $launch $capture $difference]
    continue
  }
  set best ""
  foreach name [list $launch $capture] {
    set register [dict get $registers $name]
    set clock [dict get $register clock]
    set net [dict get $flop_net $name]
    lassign [[[sta::sta_to_db_pin [dict get $register pin]] getInst] getLocation] x y
    lassign [dict get $span $clock] low high
    foreach leaf [dict get $leaves [list $clock [dict get $register edge]]] {
      lassign $leaf candidate time location
      if {$candidate eq $net} continue
      lassign $location leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance > $reach} continue
      if {$time < $low || $time > $high} continue
      set worst [worst_with $name $time]
      if {$worst > $bound} continue
      if {$best eq "" || $worst < [lindex $best 0] || ($worst == [lindex $best 0] && $distance < [lindex $best 4])} {
        set best [list $worst $name $candidate $time $distance $net]
      }
    }
  }
  if {$best eq ""} {
    puts [format "eco: pair %s -> %s, %.1f ps, no leaf within reach mends it" $launch $capture $difference]
    incr left
    continue
  }
  lassign $best worst name candidate time distance net
  dict set moved $name 1
  lappend moves [list $name $net $candidate]
  puts [format "eco: pair %s -> %s, %.1f ps: %s from %s (%.1f ps) to %s (%.1f ps, driver %.1f um away), worst pair of the flop %.1f ps" \
    $launch $capture $difference $name [$net getName] [dict get $registers $name arrival] [$candidate getName] \
    $time [expr {$distance / double($units)}] $worst]
}

if {!$repair} {
  puts "eco: timing only, [llength $moves] moves found and none made, $left pairs that no move mends"
} elseif {[llength $moves] == 0} {
  puts "eco: nothing to repair at slow in clock, $left pairs that no move mends"
} else {
  puts "eco: misses at slow in clock: crossing pairs"
  global_route -start_incremental
  set nets {}
  foreach move $moves {
    lassign $move name old new
    set pin [dict get $registers $name pin]
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $new
    dict set nets [$old getName] $old
    dict set nets [$new getName] $new
  }
  # A leaf buffer left with no load goes, and the net above it loses a sink.
  set removed 0
  foreach move $moves {
    lassign $move name old new
    set loads 0
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} continue
    set above [[$driver findITerm A] getNet]
    dict set nets [$above getName] $above
    dict unset nets [$old getName]
    puts "eco: [$driver getName] drives no load now, removed with [$old getName]"
    if {[$old getWire] ne "NULL"} {
      odb::dbWire_destroy [$old getWire]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    incr removed
  }
  dict for {net_name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $moves] register clock pins moved, $removed leaf buffers removed, wires removed from [dict size $nets] clock nets"
  global_route -end_incremental
  write_db $::env(ECO_OUTPUT)
  puts "eco: repaired database written"
}
