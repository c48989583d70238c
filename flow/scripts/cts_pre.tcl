# Ahead of the clock tree: clock wire estimates, and the SRAM clock pins taken
# off their nets, so that the tree builder does not put the macros on a tree of
# their own that runs early against the registers. cts_post.tcl hangs each pin
# on the nearest leaf of its own clock's tree.

# Clock nets route on M4 to M7 (grt_pre.tcl), and the leaves, most of the
# wire, take the lower two. So the tree is estimated on M5 up and down and M4
# across, with the platform's figures for those layers.
set_wire_rc -clock -v_resistance 1.93005e-02 -v_capacitance 1.71593e-01 \
  -h_resistance 2.03083e-02 -h_capacitance 1.89434e-01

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

# Clock drivers ahead of the trees. Each tree's first buffer stands at the
# middle of its sinks, away from the root mux, and in a trial on run 013's
# netlist the AO22x2 muxes drove 13 to 20 fF of trunk at 76 to 98 ps, and the
# clk_800 pin drove 25 fF to the divider's row at 59 ps. So a BUFx16f stands
# at the clk_800 pin, and one at each root mux drives its trunk. The tree
# builder takes a net that a buffer of its own list drives as built, so these
# are not its BUFx12.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx16f_ASAP7_75t_SL

set pin_box [[lindex [[$block findBTerm clk_800] getBPins] 0] getBBox]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu - 2.0}]
insert_buffer -buffer_cell $trunk_cell -net clk_800 -location [list $pin_x $pin_y] -buffer_name clk_800_pin_buffer \
  -net_name clk_800_trunk

# The pin buffer's 100 um of wire reached the divider with 156 ps of slew, so
# a second one at the row drives the divider and the muxes.
set row_x 0.0
set row_y 0.0
set divider [$block findInst u_clocks.u_divider.u_div2_buf]
lassign [$divider getLocation] row_x row_y
set trunk_net ""
foreach iterm [[[$block findBTerm clk_800] getNet] getITerms] {
  if {[string match clk_800_pin_buffer* [[$iterm getInst] getName]]} {
    set trunk_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$trunk_net eq ""} {
  utl::error FLW 916 "no buffer at the clk_800 pin after insertion"
}
insert_buffer -buffer_cell $trunk_cell -net [$trunk_net getName] \
  -location [list [expr {double($row_x) / $dbu}] [expr {double($row_y) / $dbu + 0.27}]] \
  -buffer_name clk_800_row_buffer -net_name clk_800_row

foreach mux {u_clocks.u_mux_fast.u_mux u_clocks.u_mux_mid.u_mux u_clocks.u_mux_slow.u_mux} {
  set driver [$block findInst $mux]
  if {$driver eq "NULL"} {
    utl::error FLW 914 "root mux $mux not found"
  }
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $trunk_cell -net [[[$driver findITerm Y] getNet] getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name [string map {. _} $mux]_trunk
}
detailed_placement
