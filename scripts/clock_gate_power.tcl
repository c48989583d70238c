# Workload power of one synthesized netlist at TT, ideal clocks, no tree and no wires

# typical libraries and SRAM models
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach threshold {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $library_folder/asap7sc7p5t_${family}_${threshold}_TT_nldm_*.lib*]
  }
}

# The SRAM read arcs are made combinational in a copy. As clocked arcs they
# stop the power engine at the SRAM outputs, and the cells behind them come
# out at no power at all, although their activity is set.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  set file [open $library_folder/$macro.lib]
  set text [read $file]
  close $file
  set file [open $::env(REPORT_DIR)/$macro.lib w]
  puts -nonewline $file [string map {"timing_type : rising_edge;" "timing_type : combinational;"} $text]
  close $file
  read_liberty $::env(REPORT_DIR)/$macro.lib
}
read_verilog $::env(NETLIST)
link_design waterton_dtm

# Functional mode with ideal clocks. The copies' read arcs would carry each
# clock on into the read data, so the clocks stop at the SRAM outputs.
source constraints/func.sdc
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == output"]
set_sense -type clock -stop_propagation -clocks [all_clocks] $sram_outputs

# Every pin of the clock network gets an ideal edge. Without a tree the root
# muxes drive about 19,600 clock pins at slews over 1 ns (22 ns on clk_400),
# and the power engine caps each pin's toggle rate at one per slew.
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_property $pin clocks]]} { lappend clock_pins $pin }
}
set_assigned_transition -rise -fall 0 $clock_pins
puts "CLOCK PINS [llength $clock_pins]"

# activity of every net from the workload run
array set activity {}
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  set activity([lindex $line 0]) [lrange $line 1 2]
}
close $file
proc plain {object} { string map {\\ {}} [get_full_name $object] }

foreach port [get_ports *] {
  if {[info exists activity([plain $port])]} {
    sta::set_power_input_port_activity $port {*}$activity([plain $port])
  }
}
set annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  set net [$pin net]
  if {$net eq "NULL"} continue
  if {[info exists activity([plain $net])]} {
    sta::set_power_pin_activity $pin {*}$activity([plain $net])
    incr annotated
  } else {
    lappend missing [plain $pin]
  }
}

# The origin and rate of each pin's activity as the power engine uses it.
# Pins on a clock port's own net take the clock's rate, which is the run's
# rate there too. Any other pin must keep the run's figures.
array set origins {}
set capped 0
set foreign 0
set report [open $::env(REPORT_DIR)/unannotated.txt w]
foreach pin [get_pins -hierarchical *] {
  set net [$pin net]
  if {$net eq "NULL"} continue
  lassign [get_property $pin activity] density duty origin
  incr origins($origin)
  if {$origin eq "clock" && [llength [get_ports -quiet [plain $net]]]} {
    puts $report "[plain $pin] clock"
  } elseif {$origin ne "user"} {
    puts $report "[plain $pin] $origin"
    incr foreign
  } elseif {$density < 0.99 * [lindex $activity([plain $net]) 0]} {
    puts $report "[plain $pin] capped $density"
    incr capped
  }
}
foreach name $missing { puts $report "$name missing" }
close $report
puts "PINS annotated $annotated, without a net in the run [llength $missing], capped below the run's rate $capped"
foreach origin [lsort [array names origins]] {
  puts "ORIGIN $origin $origins($origin)"
}
if {[llength $missing] || $capped || $foreign} {
  puts "Error: activity not applied as run, see $::env(REPORT_DIR)/unannotated.txt"
  exit 1
}

# Instance groups: drivers of a clock first, then registers, then SRAMs and
# the rest. A clock gate drives a clock, so it counts with the clock network.
array set group {}
foreach instance [sta::network_leaf_instances] {
  set name [plain $instance]
  if {[string match fake* [get_property $instance ref_name]]} {
    set group($name) macro
  } else {
    set group($name) combinational
  }
}
foreach instance [all_registers -cells] {
  set group([plain $instance]) sequential
}
foreach pin $clock_pins {
  if {[get_property $pin direction] eq "output"} {
    set group([plain [$pin instance]]) clock
  }
}

# cells, flops, clock gates and area
set flops [get_cells [all_registers -cells] -filter "ref_name !~ ICG*"]
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set gated_flops 0
foreach instance $clock_gates {
  set output [get_pins -of_objects $instance -filter "direction == output"]
  incr gated_flops [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
}
set area(cells) 0.0
set area(macro) 0.0
foreach instance [sta::network_leaf_instances] {
  set kind [expr {$group([plain $instance]) eq "macro" ? "macro" : "cells"}]
  set area($kind) [expr {$area($kind) + [get_property [$instance liberty_cell] area]}]
}
puts "FIGURE cells [llength [sta::network_leaf_instances]]"
puts "FIGURE flops [llength $flops]"
puts "FIGURE clock_gates [llength $clock_gates]"
puts "FIGURE gated_flops $gated_flops"
puts "FIGURE cell_area_um2 [format %.1f $area(cells)]"
puts "FIGURE macro_area_um2 [format %.1f $area(macro)]"

# power by group
array set sum {}
foreach kind {clock sequential combinational macro} {
  foreach part {internal switching leakage total} { set sum($kind,$part) 0.0 }
  set count($kind) 0
}
set table [open $::env(REPORT_DIR)/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
  set name [plain $instance]
  set power [sta::instance_power $instance [sta::cmd_scene]]
  puts $table [join [list $name [get_property $instance ref_name] $group($name) {*}$power] \t]
  incr count($group($name))
  foreach part {internal switching leakage total} value $power {
    set sum($group($name),$part) [expr {$sum($group($name),$part) + $value}]
  }
}
close $table

foreach kind {clock sequential combinational macro} {
  puts [format "GROUP %-13s %6d instances  internal %8.3f  switching %8.3f  leakage %8.3f  total %8.3f mW" $kind $count($kind) \
    [expr {$sum($kind,internal) * 1e3}] [expr {$sum($kind,switching) * 1e3}] [expr {$sum($kind,leakage) * 1e3}] [expr {$sum($kind,total) * 1e3}]]
}
foreach part {internal switching leakage total} {
  set all 0.0
  foreach kind {clock sequential combinational macro} { set all [expr {$all + $sum($kind,$part)}] }
  puts "FIGURE ${part}_mw [format %.4f [expr {$all * 1e3}]]"
  set logic 0.0
  foreach kind {clock sequential combinational} { set logic [expr {$logic + $sum($kind,$part)}] }
  puts "FIGURE cells_${part}_mw [format %.4f [expr {$logic * 1e3}]]"
}
foreach kind {clock sequential combinational macro} {
  puts "FIGURE ${kind}_mw [format %.4f [expr {$sum($kind,total) * 1e3}]]"
}

# The flops' internal power from their clock pins alone is what is left with
# every other flop pin held still at its own duty.
array set clock_pin {}
foreach pin $clock_pins { set clock_pin([plain $pin]) 1 }
foreach instance $flops {
  foreach pin [get_pins -of_objects $instance] {
    set net [$pin net]
    if {$net eq "NULL" || [info exists clock_pin([plain $pin])] || ![info exists activity([plain $net])]} continue
    sta::set_power_pin_activity $pin 0.0 [lindex $activity([plain $net]) 1]
  }
}
set flop_clock 0.0
foreach instance $flops {
  set flop_clock [expr {$flop_clock + [lindex [sta::instance_power $instance [sta::cmd_scene]] 0]}]
}
puts "FIGURE flop_clock_pin_mw [format %.4f [expr {$flop_clock * 1e3}]]"
puts "FIGURE clock_network_mw [format %.4f [expr {($sum(clock,total) + $flop_clock) * 1e3}]]"
