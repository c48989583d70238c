# Divider and root muxes at the centroid of the registers, fixed ahead of global placement

# The three trees start at the root muxes, and the divided ones behind the
# divider. Placed by their data nets alone, these cells sat at the north edge
# and every tree began with a trunk to the middle of its sinks. Moved after
# global placement, the divider left its synthesized gates behind: in a trial
# on run 013's placement an INVx1 drove 22 fF of wire to the clock buffer with
# 374 ps of slew, and clk_400 reached its root mux 570 ps after the clk_800
# pin. So ahead of global placement we fix the divider's registers, the gates
# from them to the two clock buffers, the buffers and the root muxes in one
# row at the centroid of the registers, and global placement then draws the
# rest of the divider's logic to them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nothing is placed yet at this point: the pins are placed by the footprint,
# so ORFS skips its placement without pins. We take the spot where the
# registers' centroid fell in run 013's placement, as a share of the core.
set core [$block getCoreArea]
set root_x [expr {[$core xMin] + int(0.61 * [$core dx])}]
set root_y [expr {[$core yMin] + int(0.55 * [$core dy])}]

# cluster: divider and mux cells by name, and the gates between the divider's
# registers and its clock buffers, found backwards from the buffers
set cluster [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks\.(u_divider\.|u_mux_)} [$inst getName]]} {
    dict set cluster [$inst getName] $inst
  }
}
set queue {}
foreach name {u_clocks.u_divider.u_div2_buf u_clocks.u_divider.u_div4_buf} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 921 "clock buffer $name not found"
  }
  lappend queue $inst
}
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[[$inst getMaster] isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {![dict exists $cluster [$source getName]]} {
        dict set cluster [$source getName] $source
        lappend queue $source
      }
    }
  }
}

# The registers and gates that drive the divided clocks become strong SLVT
# cells: repair skips clock nets, and the synthesized x1 cells gave 210 to 374
# ps of slew. The divider's two clock buffers become the tree's own BUFx12
# here, since the row is fixed from now on.
set drivers 0
foreach inst [dict values $cluster] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFFHQNx|INVx|BUFx|AO22x)(\d+)_ASAP7_75t_\w+$} $name -> family size]} {
    set strong [dict get {DFFHQNx 3 INVx 4 BUFx 4 AO22x 2} $family]
    if {[regexp {u_div[24]_buf$} [$inst getName]]} {
      set strong 12
    }
    set master [[ord::get_db] findMaster ${family}[expr {max($size, $strong)}]_ASAP7_75t_SL]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
      utl::error FLW 923 "cannot make [$inst getName] a strong SLVT cell"
    }
    incr drivers
  }
}

# one row, left to right from that spot, on the site grid, clear of the
# macros with their halo and of the tap cells
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set halo [expr {3 * $dbu}]
set width 0
foreach inst [dict values $cluster] {
  incr width [[$inst getMaster] getWidth]
}
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc clock_root_clear {obstacles x0 y0 x1 y1} {
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}
set found 0
for {set step 0} {$step < 100 && !$found} {incr step} {
  set reach [expr {$step * $dbu}]
  foreach {dx dy} [list $reach 0 -$reach 0 0 $reach 0 -$reach] {
    set x [expr {[$core xMin] + (($root_x + $dx - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($root_y + $dy - [$core yMin]) / $row_height) * $row_height}]
    if {$x >= [$core xMin] && $x + $width <= [$core xMax] && $y >= [$core yMin] && $y + $row_height <= [$core yMax]
        && [clock_root_clear $obstacles $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} {
      set found 1
      break
    }
  }
}
if {!$found} {
  utl::error FLW 922 "no room for a row of [expr {double($width) / $dbu}] um within 100 um of [expr {double($root_x) / $dbu}], [expr {double($root_y) / $dbu}] um ([llength $obstacles] obstacles)"
}
set orientation R0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $y} {
    set orientation [$row getOrient]
  }
}

set start_x $x
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict values $cluster]] {
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr x [[$inst getMaster] getWidth]
}
puts [format "clock root: %d cells (%d as strong SLVT cells) in a row at %.2f, %.2f um, aimed at %.1f, %.1f um" \
  [dict size $cluster] $drivers [expr {double($start_x) / $dbu}] [expr {double($y) / $dbu}] \
  [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
