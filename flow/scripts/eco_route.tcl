# Post-route ECO, detailed routing of the changed nets after every repair
#
# The repair sessions removed the wires of the nets whose pins changed or
# moved, and the incremental global route gave them guides; every other net
# but the scan_en tree (below) keeps its wires, patches included, since no
# session that writes a database extracts (eco_extract.tcl). Run 021's ECO removed every signal wire and
# routed the block again (64.7 minutes), because its repair sessions had
# extracted and dropped the patches, and the router then took the routed
# nets for millions of violations.
#
# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the repair did not change (a trial on run 021's database stopped
# so 7 minutes into its first pass, and run 024 twice, 10 and 13 minutes
# into its sessions; no cell next to those flops was new or had moved). The stop's message reaches the log
# alone, so flow.mk reads the pin there and starts this session again. Up
# to run 026 the new start removed that pin's net's wires as well
# (ECO_RIP_PINS), up to three times, but the stops came on other untouched
# nets in 5 of 7 starts (runs 024 and 026 and a trial), 10 to 60 minutes in,
# so the second start now removes every signal wire (ECO_ROUTE_ALL), the way
# runs 021 and 022 routed clean in about 65 minutes.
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
# Every stop so far was at the SE pin of a scan flop, on a branch of the
# scan_en tree that no repair had changed: once in the trial on run 021's
# database and twice in run 024. So the wires of the whole scan_en tree are
# removed and routed again with the changed nets; in func mode scan_en is
# held at 0, and in shift mode its ports have 2 ns of budget.
set scan_enable_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [$iterm isInputSignal]} {
      odb::dbWire_destroy [$net getWire]
      incr scan_enable_nets
      break
    }
  }
}
puts "eco: wires of $scan_enable_nets scan_en tree nets removed"
foreach pin $::env(ECO_RIP_PINS) {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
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
