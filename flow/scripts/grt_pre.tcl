# Ahead of global routing: clock nets on their own layers, the upper tree at double spacing

# Left to the router in run 013 the clock nets took the thin lower layers, and
# routed skew came out 2.4 to 4 times the estimate after the tree. Every clock
# net now routes on M4 to M7. With all of them at double width and spacing
# too, global routing kept 28 overflowing gcells over the payload macros after
# 30 extra iterations (run 014's trial), so only the nets above the leaves,
# where the long wires are, get the rule.
#
# The rule widens no wire. The technology LEF allows only the widths of its
# LEF58_WIDTHTABLE on M4 to M7 (0.024, 0.12, ... um on M4 and M5; 0.032, 0.16,
# ... um on M6 and M7), so a double width of 0.048 or 0.064 um is no legal
# wire: in run 018 the router left 480 Rect Only markers on M4 and M5 on the
# 106 nets that had it, and its violations stalled at 469. Double spacing keeps
# the coupling off the tree, and the wire keeps the layer's own resistance,
# which is what cts_pre.tcl estimates the tree with.
set_routing_layers -clock M4-M7

# The macros block M1 to M4, so a net crosses a macro column east to west on
# M6 alone, beside the signal nets that cross over the queue macros to reach
# their pins on the far edge. With the platform's derate of 25% on every
# layer, the global router led tree nets around the ends of the columns: in
# run 026 clknet_5_17__leaf_clk_fast ran 162.5 um for 67.8 um of pin box (85.0
# um over g_wl[2]'s macro on M6 in run 025), its leaf buffers saw 238 ps of
# slew at SS and a port register 72 ps of port skew; six tree nets had over
# 150 ps at their loads. Global routing of run 026's tree database alone,
# timed on its parasitics at SS, gave 14 tree nets over 100 ps and 6 over 150
# ps with that derate, 6 and none with 10% on M6 and M7 (7 and none with 0%;
# 7 and none with 10% on M5 to M7; 24 and 9 without the spacing rule). M6
# carried 22% and M7 6% of their capacity in run 026's global route, and
# their straps are counted as blockages already.
set_global_routing_layer_adjustment M6-M7 0.10
create_ndr -name clock_double -spacing {M4:M7 *2}

set upper 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {![regexp {^(BUF|INV|CLKBUF|AO22)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_double -net [$net getName]
    incr upper
  }
}
puts "grt_pre: $upper clock nets above the leaves at double spacing"
