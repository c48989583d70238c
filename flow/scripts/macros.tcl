# Macro placement from the data flow, macros found by master and instance name

# ORFS sources hooks inside a procedure, and the procedures below share these.
global block dbu core_lx core_ly site_width row_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set site_width 0.054
set row_height 0.270

# Places a macro with its lower left corner on the next site and row of the
# grid, and returns its east edge.
proc put {inst x y orientation} {
  set x [expr {$::core_lx + ceil(($x - $::core_lx) / $::site_width - 1e-6) * $::site_width}]
  set y [expr {$::core_ly + ceil(($y - $::core_ly) / $::row_height - 1e-6) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  return [expr {double([[$inst getBBox] xMax]) / $::dbu}]
}

# instances of one master, keyed by the index that a pattern takes from the name
proc macros_by {master pattern} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp $pattern [$inst getName] -> index]} {
      dict lappend found $index $inst
    }
  }
  return $found
}

proc width_of {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / $::dbu}]
}

proc height_of {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
}

# Payload row, flush with the south and west core edges. Each bank is a facing
# pair around its channel, where its address, write and read registers sit:
# the low half mirrored so that its pins face east, the high half unmirrored
# with its pins facing west. Neighbouring banks stand back to back.
set bank_channel 20.0
set channels {}
set banks [macros_by fakeram_256x128 {g_bank\W+(\d+)}]
set x $core_lx
foreach bank [lsort -integer [dict keys $banks]] {
  set pair [dict get $banks $bank]
  set low [lsearch -inline -glob [lmap inst $pair {$inst getName}] *u_low*]
  set high [lsearch -inline -glob [lmap inst $pair {$inst getName}] *u_high*]
  set low [$block findInst $low]
  set high [$block findInst $high]
  set x [put $low $x $core_ly MY]
  set x [put $high [expr {$x + $bank_channel}] $core_ly R0]
}
set payload_east $x
set payload_top [expr {$core_ly + [height_of $low]}]

# Channel widths from the pins that face a channel. A macro's pins leave its
# edge on M4, and each one turns onto an M5 track of its own in the channel, so
# the pins of one height need their count times the M5 pitch. A channel that
# also holds the registers at the pins is twice that (the 14 um queue channels
# of run 013, against 10 um of M5, left the router's markers on M4 and V4 to V6
# there). A soft blockage keeps other logic out of the link and channel-map
# channels, so those take the bare figure.
proc facing_pins {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}
set m5_pitch [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / $dbu}]

# Middle band, north of the payload row: the link macros and the channel map
# as facing pairs, links below, next to the west strip of ingress logic.
set band_gap 8.0
set west_strip 45.0
set pair_gap 6.0
set band_y [expr {$payload_top + $band_gap}]
set links [macros_by fakeram7_256x32 {u_links.*g_bank\W+(\d+)}]
set chmap [macros_by fakeram7_256x32 {u_chmap.*g_bank\W+(\d+)}]
set pair_pins [facing_pins [lindex [dict get $links 0] 0]]
set pair_channel [expr {max(8.0, 2 * $pair_pins * $m5_pitch)}]
set y $band_y
set band_east 0.0
foreach group [list $links $chmap] {
  set x [expr {$core_lx + $west_strip}]
  set order [lsort -integer [dict keys $group]]
  foreach {first second} $order {
    set west [dict get $group $first]
    set east [dict get $group $second]
    set x [put $west $x $y MY]
    set channel_west $x
    set x [put $east [expr {$x + $pair_channel}] $y R0]
    lappend channels [list $channel_west $y [expr {$x - [width_of $east]}] [expr {$y + [height_of $east]}]]
    set band_east [expr {max($band_east, $x)}]
    set x [expr {$x + $pair_gap}]
  }
  set y [expr {$y + [height_of $west] + $band_gap}]
}

# Queue macros as four columns of two east of the pairs, pins facing east
# toward the egress engines. The last column's pins face the east strip, and
# each column's write registers sit in the channel on its pin side.
set queues [macros_by fakeregfile_64x64 {g_wl\W+(\d+)}]
set order [lsort -integer [dict keys $queues]]
set first_queue [lindex [dict get $queues [lindex $order 0]] 0]
set column_width [width_of $first_queue]
set queue_channel [expr {2 * [facing_pins $first_queue] * $m5_pitch}]
set x [expr {$band_east + $band_gap}]
foreach {lower upper} $order {
  set bottom [lindex [dict get $queues $lower] 0]
  set top [lindex [dict get $queues $upper] 0]
  put $top $x [expr {$band_y + [height_of $bottom]}] MY
  set x [expr {[put $bottom $x $band_y MY] + $queue_channel}]
}
puts [format "macros: pair channels %.1f um (%d pins a macro), queue channels %.1f um, queue columns end at %.1f um" \
  $pair_channel $pair_pins $queue_channel [expr {$x - $queue_channel}]]

# The channels of the link and channel-map pairs hold the registers at their
# pins and the hold buffers those pins need, and every bus to the pins enters
# through the channel's ends. A soft blockage keeps global placement from
# filling them with other logic, and lets the legalizer use them. A partial
# blockage does not do here: the legalizer takes it as hard and finds the
# channel's own tap cells off their rows. The bank and queue channels stay
# open, because their own registers and the logic at their read pins need the
# whole channel.
foreach channel $channels {
  create_blockage -region $channel -soft
}

# Every macro stays where we put it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      utl::error FLW 902 "macro [$inst getName] was not placed by the floorplan"
    }
    $inst setPlacementStatus FIRM
  }
}
