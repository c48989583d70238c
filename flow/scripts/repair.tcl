# Timing repair after the clock tree and after global routing

# This replaces the ORFS helper of the same name. With SETUP_REPAIR_MOVES at 0
# setup repair is skipped: at 110,000 cells with both corners loaded each move
# took about 15 s, -max_iterations did not stop it (103 moves against a cap of
# 60), and the misses sit in one RTL path that resizing does not close. Hold
# repair always runs to the end.
proc ::repair_timing_helper {args} {
  if {$::env(SETUP_REPAIR_MOVES) > 0} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
      -max_iterations $::env(SETUP_REPAIR_MOVES) -verbose
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
