# Post-route ECO, shared by its sessions: the corner's libraries, the
# database, the constraints, extraction and the report line
source $::env(ECO_VARIABLES)

# One corner a session. With both loaded, the divided clocks take their SS
# latency up to the divider at FF too, and hold repair then sees misses that
# a single corner does not have.
set corner $::env(ECO_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_DATABASE)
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

