# Short checks on a placed database in one mode: constraints, macros, supplies.
# Inputs: CHECK_VARIABLES (the flow's vars.tcl), CHECK_DATABASE, CHECK_SDC, CHECK_REPORT (a scratch file).
# Failures print as lines that start with FAIL; check_log.py reads them and the tool's warnings.
set database $::env(CHECK_DATABASE)
source $::env(CHECK_VARIABLES)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints: every name found, every register clocked, every output timed
puts "mode $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
check_setup -verbose -no_output_delay -multiple_clock -loops -generated_clocks

# Every register clocked and every endpoint timed. Two kinds are left out: the
# reset synchronizers' first stages, timed by their set_max_delay alone, which
# check_setup does not count, and registers whose clock this mode holds
# constant by case analysis (the divider in shift mode).
check_setup -verbose -no_clock -unconstrained_endpoints > $::env(CHECK_REPORT)
set bounded [dict create]
foreach reset {rst_800_n rst_400_n rst_200_n} {
  foreach pin [reset_first_stages $reset] {
    dict set bounded [get_full_name $pin] 1
  }
}
set stream [open $::env(CHECK_REPORT)]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name] || [dict exists $bounded $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    if {$clock ne "" && [sta::pin_sim_logic_value $clock] in {0 1}} continue
  }
  puts "FAIL not clocked or not timed: $name"
}
close $stream

# macros: placed and fixed inside the core, on the placement grid, apart
set core [$block getCoreArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    puts "FAIL macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "FAIL macro [$inst getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros checked: [llength $macros]"

# supplies: every supply pin on its net, and each net's grid connected
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 20} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
puts "supply pins not connected: $open"
# Before detailed placement the cells are off their rows, so only the grid
# itself is checked then; a legal placement is checked down to every cell.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ([lindex [$inst getLocation] 1] - [$core yMin]) % $row_height} {
    incr illegal
  }
}
set scope [expr {$illegal ? "-floorplanning" : ""}]
puts "cells off their rows: $illegal, supply check [expr {$illegal ? {of the grid alone} : {down to every cell}}]"
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$scope
}
