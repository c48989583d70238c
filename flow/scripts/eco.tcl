# Post-route ECO at one corner: repair on extracted parasitics, then incremental routing
source $::env(ECO_VARIABLES)

# One corner a session. With both loaded, the divided clocks take their SS
# latency up to the divider at FF too, and hold repair then sees misses that
# a single corner does not have.
set corner $::env(ECO_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# scan_en free, so that shift paths are repaired in the same pass
set ::clock_tree_built 1
read_sdc $::env(WATERTON_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# extraction
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
}

# Setup counts at SS; hold, slew and capacitance at both corners, as sign-off
# judges them. Run 013's database read here as sign-off read it: at SS setup
# -37.6 ps, hold -306.3 ps, 2,509 slew and 57 capacitance misses, at FF hold
# -202.2 ps.
proc eco_report {label corner} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco: %s at %s, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    $label $corner $setup $hold $slew $capacitance]
  set misses [expr {$hold < 0 || $slew > 0 || $capacitance > 0}]
  if {$corner eq "slow" && $setup < 0} {
    set misses 1
  }
  return $misses
}

eco_extract
if {![eco_report "routed" $corner]} {
  puts "eco: nothing to repair at $corner"
  write_db $::env(ECO_OUTPUT)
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

remove_fillers
global_route -start_incremental
set before [eco_net_signatures]

repair_design -slew_margin 10 -cap_margin 10
if {$corner eq "slow"} {
  repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
detailed_placement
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

detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_extract
eco_report "after the ECO" $corner
write_db $::env(ECO_OUTPUT)
