# Timing repair after the clock tree and after global routing

# This replaces the ORFS helper of the same name. Setup repair stops after a
# fixed number of moves, because at 110,000 cells with both corners loaded each
# move took about 15 s, and the misses that remain sit in RTL paths that
# resizing does not close. Hold repair then runs to the end.
proc ::repair_timing_helper {args} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -max_iterations $::env(SETUP_REPAIR_MOVES) -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
