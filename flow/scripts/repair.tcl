# Timing repair after the clock tree

# This replaces the ORFS helper of the same name. SETUP_REPAIR_MOVES and
# HOLD_REPAIR at 0 skip setup and hold repair. At 110,000 cells with both
# corners loaded a setup move took about 15 s and -max_iterations did not stop
# it (103 moves against a cap of 60), and hold repair on 6,380 endpoints had
# taken TNS only from -198 to -177 ns in 15 minutes.
proc ::repair_timing_helper {args} {
  if {$::env(SETUP_REPAIR_MOVES) > 0} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
      -max_iterations $::env(SETUP_REPAIR_MOVES) -verbose
  }
  if {$::env(HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
}
