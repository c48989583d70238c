# Post-route ECO at one corner in one mode: repair on the parasitics that
# eco_extract.tcl or the last routing wrote for this database, then the
# incremental global route of the changed nets. The detailed routing of the
# changed nets follows in eco_route.tcl, once after every session. Without
# ECO_OUTPUT the session only times the database.
set ::env(ECO_DATABASE) $::env(ECO_INPUT)
set ::env(ECO_PARASITICS) $::env(ECO_SPEF)
source [file join [file dirname [info script]] eco_common.tcl]

set misses [eco_report "routed" $corner $mode]
if {$::env(ECO_OUTPUT) eq ""} {
  exit
}

# Shift mode repairs hold alone. Its slew and capacitance are those of func
# on the same wires, and shift setup has the 10 ns scan_clk period.
if {$mode eq "shift" && "hold" ni $misses} {
  set misses {}
}
if {[llength $misses] == 0} {
  puts "eco: nothing to repair at $corner in $mode"
  exit
}

# Signature of every net, to find the wires that the repair invalidates
proc eco_net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@$x,$y"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Master of every placed cell, to tell the new and resized cells afterwards
proc eco_cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# repair_design judges a net by its own estimate of the wire, not by the
# extracted one. In run 024 its ECO left 14 pins over the slew limit at SS,
# up to 363 ps against 320: nets of 30 to 76 um between their pins with 18 to
# 42 fF of routed wire, which the router had led around the queue macros
# (_096003_, driven by an AOI21x1 at x 158 um, loads at x 186 to 188 um), and
# a second round's repair_design put no buffer on them (a trial on run 024's
# database). So each net with a pin over the limit on the extracted
# parasitics gets a buffer halfway between its driver and its loads, which
# drives the loads: each half then has about half the wire.
#
# This runs ahead of repair_design and with a margin. In run 026 the second
# round's repair_design mended place15885/A (326.5 ps at SS) by resizing its
# driver on its own wire estimate, this step then saw no miss, and the pin
# was at 326.5 ps again after routing. Run 026's routed block had 18 pins
# over 90% of the 320 ps limit at SS (1 over the limit, 7 over 300 ps): the
# margin takes the nets that the ECO's routing may lead longer. The limit is
# the SS Liberty's default_max_transition; the SDC sets none, and OpenSTA
# takes the lower of the Liberty's and the one set here, so the macros keep
# their 227 ps. A limit on the design reaches the output ports too, which
# the Liberty's does not (run 028's first start stopped on scan_out[1] at 402
# ps), so ports are left out here, and the limit is then set far above the
# Liberty's, which keeps the Liberty's on every pin and none on the ports.
#
# No other repair touches a clock net, so a clock pin over the limit gets its
# own buffer, the tree's BUFx12, halfway to that pin alone, and the net's
# other loads keep their wire and their arrival. In run 031
# clkbuf_leaf_443_clk_slow/A read 342.9 ps at SS: its parent net
# clknet_5_18_0_clk_slow has a BUFx12 driver (41 ps at its output) and 8 leaf
# buffers and a load inverter, 47.7 fF of wire, and leaf 443 stands 91 um
# west and 23 um north of the driver, where the other leaves are within 40
# um. Its sinks arrived at 588 ps, its siblings' at 472 to 531 ps. The slew
# is the wire's, so a larger driver would not mend it, and halving a long
# branch saves more wire delay than the buffer adds, which brings that leaf
# nearer its siblings rather than further away.
proc eco_slew_buffers {limit margin} {
  set report [file rootname $::env(ECO_OUTPUT)]_slew.rpt
  set_max_transition [expr {$limit * (100.0 - $margin) / 100.0}] [current_design]
  report_check_types -max_slew -violators > $report
  set_max_transition [expr {$limit * 100.0}] [current_design]
  set block [ord::get_db_block]
  set nets [dict create]
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> name]} continue
    if {[string first / $name] < 0} continue
    # the report prints names without the escapes that get_pins wants
    set pin [get_pins -quiet [string map {[ {\[} ] {\]}} $name]]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $pin] == 0 || [llength $net] == 0} {
      utl::error FLW 926 "eco: slew report pin $name not found on a net"
    }
    dict lappend nets [get_full_name $net] $pin
  }
  close $stream
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set clock_added 0
  dict for {name over} $nets {
    set db_net [$block findNet $name]
    if {$db_net eq "NULL"} continue
    set clock [expr {[$db_net getSigType] eq "CLOCK"}]
    # A clock net's buffer takes only the pins over the limit. Places come
    # from the database's instances, whose names keep the escapes that
    # STA's names drop.
    set over_names [lmap pin $over {get_full_name $pin}]
    set driver ""
    set loads {}
    set load_x 0.0
    set load_y 0.0
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getLocation]
      } elseif {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$clock && [get_full_name $pin] ni $over_names} continue
        lappend loads $pin
        lassign [[$iterm getInst] getLocation] x y
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      puts "eco: $name over the slew limit, without a cell driver or loads, left"
      continue
    }
    set count [llength $loads]
    set x [expr {([lindex $driver 0] + $load_x / $count) / 2.0 / $dbu}]
    set y [expr {([lindex $driver 1] + $load_y / $count) / 2.0 / $dbu}]
    if {!$clock} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
        -buffer_name eco_slew -net_name eco_slew_net
      incr added
      continue
    }
    set names [lmap load $loads {get_full_name $load}]
    set others {}
    foreach iterm [$db_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_full_name $pin] in $names} continue
      lappend others [get_property $pin arrival_max_rise]
    }
    set others [lsort -real $others]
    foreach load $loads {
      puts [format "eco: clock pin %s at %.1f ps of slew, arrival %.1f ps, the net's other loads %.1f to %.1f ps" \
        [get_full_name $load] [get_property $load slew_max] [get_property $load arrival_max_rise] \
        [lindex $others 0] [lindex $others end]]
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins $loads -location [list $x $y] \
      -buffer_name eco_clock -net_name eco_clock_net
    set output [get_nets -of_objects [lindex $loads 0]]
    [$block findNet [get_full_name $output]] setSigType CLOCK
    set buffer [get_cells -of_objects [get_pins -of_objects $output -filter "direction == output"]]
    puts [format "eco: clock buffer %s at (%.1f %.1f) um on %s" [get_full_name $buffer] $x $y $name]
    incr clock_added
  }
  puts "eco: [dict size $nets] nets over the slew limit less ${margin}% on the extracted parasitics, $added buffers halfway, $clock_added on clock nets"
}

remove_fillers
global_route -start_incremental
set before [eco_net_signatures]
set cells_before [eco_cell_masters]

if {$mode eq "shift"} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} else {
  # The ECO routes every net again after its repairs, and run 021 then read
  # 19 pins over the slew limit at SS, on nets of 79 to 90 um with 40 to 43
  # fF of wire, up to 470 ps, after a repair with a slew margin of 10%. The
  # margin is now that of the repair after global routing. A bound on wire
  # length was not taken: 4,108 of run 021's signal nets span more than 60
  # um, and the ECO would have buffered them all.
  if {$corner eq "slow"} {
    eco_slew_buffers $::env(ECO_SLEW_LIMIT) $::env(ECO_SLEW_MARGIN)
  }
  repair_design -slew_margin 20 -cap_margin 10
  if {$corner eq "slow"} {
    repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  } else {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
}
source [file join [file dirname [info script]] hold_last.tcl]
waterton_hold_last $::env(ECO_HOLD_MARGIN)

# Only the new and resized cells move. Legalized all together, run 024's
# trial of a second round moved enough neighbours of its 14 slew buffers to
# take the wires of 489 nets, and the next session, extracting those nets
# without wires, read hold at FF 48 ps worse than the routed block had.
set locked {}
set moving 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr moving
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: $moving new or resized cells legalized, [llength $locked] held"
check_placement -verbose

# new nets have no wires; changed or moved ones lose theirs
set after [eco_net_signatures]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr changed
  }
}
puts "eco: wires removed from $changed changed nets"
global_route -end_incremental

# Nets that an earlier corner's repair changed have no wires here and are
# extracted without them: their delays are short, which errs on the side of
# more hold repair.
write_db $::env(ECO_OUTPUT)
puts "eco: repaired database written"
