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
