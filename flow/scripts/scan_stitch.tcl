# Scan chains stitched by location after global placement, one clock domain per chain
source [file join [file dirname [info script]] scan_common.tcl]

# ORFS sources hooks inside a procedure, and the procedures below share the block.
global block
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc location {inst} {
  return [$inst getLocation]
}

# The flop whose D input a flop's output reaches, through inverters and buffers
# only, or "" when there is none.
proc next_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
      return $inst
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      return ""
    }
    set net [$output getNet]
  }
  return ""
}

# Scan flops by domain. A synchronizer's first stage (the "stage" register of
# dtm_sync) travels with its second stage, so that no chain ends on it and its
# output still reaches only the next flop.
set units [dict create clk_800 {} clk_400 {} clk_200 {}]
set paired [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  if {![regexp {sync[^.]*\.stage} [$inst getName]]} continue
  set second [next_stage $inst]
  if {$second eq ""} {
    utl::error FLW 903 "no second stage found after synchronizer flop [$inst getName]"
  }
  dict set paired [$inst getName] [list $inst $second]
  dict set paired [$second getName] {}
}
foreach inst $flops {
  set domain [scan_clock_domain $inst]
  if {![dict exists $units $domain]} {
    utl::error FLW 904 "scan flop [$inst getName] has no functional clock domain ($domain)"
  }
  if {[dict exists $paired [$inst getName]]} {
    set members [dict get $paired [$inst getName]]
    if {$members eq {}} continue
  } else {
    set members [list $inst]
  }
  lassign [location $inst] x y
  dict lappend units $domain [list $x $y $members]
}

# Chains per domain in proportion to its flops, at least one each.
set total [llength $flops]
set shares [dict create]
set given 0
dict for {domain list} $units {
  set flop_count 0
  foreach unit $list {
    incr flop_count [llength [lindex $unit 2]]
  }
  set share [expr {max(1, int(round(double($chain_count) * $flop_count / $total)))}]
  dict set shares $domain $share
  incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$chain_count - $given}]

# Each domain's units split into vertical strips of equal count, one chain per
# strip, walked north to south in 5 um bands that alternate direction.
set band [expr {5.0 * [$block getDbUnitsPerMicron]}]
set chains {}
dict for {domain list} $units {
  set strips [dict get $shares $domain]
  set list [lsort -integer -index 0 $list]
  set size [expr {int(ceil(double([llength $list]) / $strips))}]
  for {set s 0} {$s < $strips} {incr s} {
    set strip [lrange $list [expr {$s * $size}] [expr {($s + 1) * $size - 1}]]
    set keyed {}
    foreach unit $strip {
      lassign $unit x y members
      set row [expr {int(-$y / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $members]
    }
    set order {}
    foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order {*}[lindex $unit 2]
    }
    lappend chains [list $domain $order]
  }
}

# Net that a scan input port feeds, past its port buffer if it has one.
proc input_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# Removes a tie cell that no longer drives anything.
proc drop_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# Connects a scan output port, or its port buffer, to the chain's last net.
proc drive_output {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  set driver ""
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
    drop_idle_tie $tie
    return
  }
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    drop_idle_tie $old
  }
}

proc output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# stitch
set index 0
foreach chain $chains {
  lassign $chain domain order
  set net [input_net "scan_in\[$index\]"]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  drive_output "scan_out\[$index\]" $net
  puts "scan chain $index: $domain, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr index
}

# supplies of the port and repair buffers that global placement added
global_connect
