# Ahead of the clock tree: clock wires estimated on M5, and the SRAM clock pins
# taken off their nets, so that the tree builder does not put the macros on a
# tree of their own that runs early against the registers. cts_post.tcl hangs
# each pin on the nearest leaf of its own clock's tree.

set_wire_rc -clock -layer M5

global waterton_macro_clocks
set waterton_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend waterton_macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $waterton_macro_clocks] macro clock pins taken off the tree"

# The divider's BUFx2 drives the mid and slow root muxes across the clock
# block, with 140 ps slews at SS, so it gets the clock tree's buffer.
set tree_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach name {u_clocks.u_divider.u_div2_buf u_clocks.u_divider.u_div4_buf} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![$inst swapMaster $tree_buffer]} {
    utl::error FLW 911 "cannot resize $name"
  }
}
