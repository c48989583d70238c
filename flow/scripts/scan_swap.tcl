# Scan flops for every flop behind a root mux, and clock gates that pass shift clocks
source [file join [file dirname [info script]] scan_common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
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

# Flops become their scan twins under the same name, with the enable on
# scan_en and the scan input open until stitching. swapMaster refuses masters
# with other pins, so each flop is rebuilt.
set swapped 0
foreach inst [scan_swap_candidates $block] {
  set name [$inst getName]
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates leave synthesis with SE tied low. On scan_en they stay open
# while the chains shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tie [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  drop_idle_tie $tie
  incr gates
}

set left {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend left "[$inst getName] ([scan_clock_domain $inst])"
  }
}
puts "scan swap: $swapped flops to scan flops, $gates clock gates on scan_en"
puts "scan swap: [llength $left] flops kept: [join $left {, }]"
