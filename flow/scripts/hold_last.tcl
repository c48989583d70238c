# Hold endpoints that repair_timing leaves, mended one buffer at a time
#
# repair_timing -hold stops short on a few endpoints in every round. In run
# 019 six were left at -39.3 ps after two rounds at FF on the global-route
# database, among them SRAM write-data pins whose clock leaf runs 95 ps behind
# the launching flop, and thirteen endpoints missed hold at FF after routing.
# Here each endpoint under the margin gets a buffer of its own in front of
# its pin, the timing is updated, and the loop goes on until none is left or
# a pin has taken its share. An endpoint without the setup slack for another
# buffer is left and reported.

proc waterton_hold_last {margin {cell BUFx2_ASAP7_75t_R} {per_pin 6} {setup_room 150.0}} {
  set added 0
  set left {}
  set taken [dict create]
  for {set round 0} {$round < $per_pin} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $ends] == 0} break
    # The path ends die with the first insertion, so their pins are taken first.
    set found [lmap end $ends {get_full_name [get_property $end endpoint]}]
    set count [llength $found]
    set inserted 0
    foreach name $found {
      if {[dict exists $taken $name] && [dict get $taken $name] >= $per_pin} continue
      if {[llength [get_ports -quiet $name]] > 0} {
        dict set left $name "an output port, left to its budget"
        continue
      }
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {$setup eq "INF" || $setup < $setup_room} {
        dict set left $name [format "setup slack %s ps" $setup]
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_last -net_name hold_last_net
      dict incr taken $name
      incr added
      incr inserted
    }
    puts [format "hold_last: round %d, %d endpoints under %.1f ps, %d buffers added" \
      $round $count $margin $inserted]
    if {$inserted == 0} break
  }
  dict for {name reason} $left {
    puts "hold_last: $name left, $reason"
  }
  return $added
}
