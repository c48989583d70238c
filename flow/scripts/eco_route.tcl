# Post-route ECO, detailed routing after the repairs of both corners
#
# Every signal net is routed again on its guides, those of the incremental
# global route for the nets that the repairs changed. The detailed router
# does not take a routed database as routed: started after the incremental
# global route in the same session, run 019's ECO ended in a segmentation
# fault, and rerun on that database it had 2.7 million violations and 26 GB
# at 70% of its first pass, in the same session and in one of its own, with
# the guides of the unchanged nets kept or cleared alike. With every wire
# removed it starts as the flow's own detailed routing does.
set ::env(ECO_DATABASE) $::env(ECO_INPUT)
source [file join [file dirname [info script]] eco_common.tcl]

set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: wires removed from $removed nets, routed again on their guides"

detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before extraction. In run 021 it was written
# after, sign-off found no patch on any wire and notes that extract_parasitics
# drops them, and its checks found 26,431 Min_Area markers on M2, 32,458 V1
# enclosure markers and 19 shapes missing from the GDS in that routing.
write_db $::env(ECO_OUTPUT)
eco_extract
eco_report "after the ECO" $corner $mode
