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

# The port delays count from the register clock pin nearest the mean
# arrival (at_mean_arrival in the SDC), which the SDC picks on whatever
# parasitics it finds. So a session that times reads its SPEF ahead of the
# constraints, as sign-off does, and again after them, because a load set
# after a SPEF is timed wrongly until it is read again. With the SPEF read
# after the SDC, run 031's routed block took for scan_en in shift at FF a
# clock pin 20.6 ps later than sign-off's, and read +15.6 ps of hold on the
# path where sign-off read -5.0 ps.
if {$::env(ECO_PARASITICS) ne ""} {
  read_spef $::env(ECO_PARASITICS)
}

# One mode a session. In func, scan_en is free, so that the scan inputs'
# paths are repaired in the same pass. Shift mode takes scan_clk through the
# root muxes without the divider, so its crossings between the trees stand
# apart otherwise than in func: run 021's sign-off found hold misses there
# (-46.2 ps, 51 endpoints at FF, the queues' Gray pointers into their
# synchronizers) that no func session sees.
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(WATERTON_SDC)
  unset_case_analysis [get_ports scan_en]
} elseif {$mode eq "shift"} {
  read_sdc [file join [file dirname $::env(WATERTON_SDC)] shift.sdc]
} else {
  error "eco: unknown mode $mode"
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(ECO_PARASITICS) ne ""} {
  read_spef $::env(ECO_PARASITICS)
}

# extraction
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
}

# Every mode and corner counts setup, hold, slew and capacitance, as
# sign-off judges them. Run 013's database read here as sign-off read it: at
# SS setup -37.6 ps, hold -306.3 ps, 2,509 slew and 57 capacitance misses, at
# FF hold -202.2 ps. The line after the report names what misses, and flow.mk
# goes on to another round while any session prints one.
proc eco_report {label corner mode} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco: %s at %s in %s, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    $label $corner $mode $setup $hold $slew $capacitance]
  set misses {}
  if {$setup < 0} {
    lappend misses setup
  }
  if {$hold < 0} {
    lappend misses hold
  }
  if {$slew > 0} {
    lappend misses slew
  }
  if {$capacitance > 0} {
    lappend misses capacitance
  }
  if {[llength $misses] > 0} {
    puts "eco: misses at $corner in $mode: [join $misses {, }]"
  }
  return $misses
}
