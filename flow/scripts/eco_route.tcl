# Post-route ECO, detailed routing of the changed nets after every repair
#
# The repair sessions removed the wires of the nets whose pins changed or
# moved, and the incremental global route gave them guides; every other net
# keeps its wires, patches included, since no session that writes a database
# extracts (eco_extract.tcl). Run 021's ECO removed every signal wire and
# routed the block again (64.7 minutes), because its repair sessions had
# extracted and dropped the patches, and the router then took the routed
# nets for millions of violations.
#
# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the repair did not change, 10 to 60 minutes into a start (runs
# 021, 024, 026, 031 and 033). The stop's message reaches the log alone, so
# flow.mk reads the pin there and starts this session again with that net's
# wires removed as well (ECO_RIP_PINS); the later rounds start with the wires
# of every pin named so far removed. The last of ECO_ROUTE_STARTS removes
# every signal wire (ECO_ROUTE_ALL), which took 82 minutes in run 031.
# Wires that no repair changed, the scan_en tree's among them, keep the
# place where the sessions timed them.
set ::env(ECO_DATABASE) $::env(ECO_INPUT)
set ::env(ECO_PARASITICS) ""
source [file join [file dirname [info script]] eco_common.tcl]

set block [ord::get_db_block]
if {$::env(ECO_ROUTE_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: every signal wire removed"
}
# Pins named by the stops of this round and of earlier ones
foreach pin $::env(ECO_RIP_PINS) {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 927 "eco: instance of $pin, which had no access point, not found"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: wires of [$net getName] removed, since $pin had no access point"
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"

detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before extraction. In run 021 it was written
# after, sign-off found no patch on any wire and notes that extract_parasitics
# drops them, and its checks found 26,431 Min_Area markers on M2, 32,458 V1
# enclosure markers and 19 shapes missing from the GDS in that routing. The
# parasitics written here serve the next round's first sessions.
write_db $::env(ECO_OUTPUT)
puts "eco: routed database written"
eco_extract
puts "eco: parasitics of the routed database written"
