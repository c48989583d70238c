# Ahead of global routing: clock nets on their own layers, the upper tree at double width and spacing

# Left to the router in run 013 the clock nets took the thin lower layers, and
# routed skew came out 2.4 to 4 times the estimate after the tree. Every clock
# net now routes on M4 to M7. With all of them at double width and spacing
# too, global routing kept 28 overflowing gcells over the payload macros after
# 30 extra iterations (run 014's trial), so only the nets above the leaves,
# where the long wires are, get the rule.
set_routing_layers -clock M4-M7
create_ndr -name clock_double -width {M4:M7 *2} -spacing {M4:M7 *2}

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
puts "grt_pre: $upper clock nets above the leaves at double width and spacing"
