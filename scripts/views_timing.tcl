# Liberty models of the routed block at one corner, every port timed at the clk_800 pin
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DATABASE)

# OpenSTA keeps the port loads it saw when it read the parasitics, so the SDC
# comes first and the parasitics are read again after every change of load.
set ::clock_tree_built 1
read_sdc constraints/views.sdc
set parasitics $::env(VIEWS_DIR)/waterton_dtm.spef
read_spef $parasitics

# The tool's own model gives the pins, their capacitance and the clock pin.
# Its arcs are replaced below, because it writes arcs only for clocks defined
# on ports, without the derates.
set library $::env(VIEWS_LIBRARY)
set tool_model $::env(VIEWS_LOGS)/${library}_tool.lib
write_timing_model -library_name $library -cell_name waterton_dtm $tool_model

# Every port path starts or ends at the clk_800 pin with no delay there, so a
# setup or output path has one clk_800 period and a hold path none, whichever
# domain the register inside is on. The reset pins' bound is one period too.
set period [get_property [get_clocks clk_800] period]
set measured $::env(VIEWS_LOGS)/${library}_ports.tsv
set table [open $measured w]

# input checks, with the block's own derates
foreach port $views_inputs {
  set name [get_name $port]
  foreach transition {rise fall} {
    set setup [get_property $port slack_max_$transition]
    set hold [get_property $port slack_min_$transition]
    if {$setup ne "INF"} {
      puts $table "$name setup $transition [expr {$period - $setup}]"
    }
    if {$hold ne "INF"} {
      puts $table "$name hold $transition [expr {-$hold}]"
    }
  }
}

# Output delays are nominal, because the top derates the model's delay arcs
# like any other cell. The check arcs above cannot be derated there, so they
# keep the block's own.
unset_timing_derate
foreach load {2.0 5.0 10.0 20.0 40.0} {
  set_load $load [all_outputs]
  read_spef $parasitics
  foreach port [all_outputs] {
    set name [get_name $port]
    foreach transition {rise fall} {
      set late [get_property $port slack_max_$transition]
      set early [get_property $port slack_min_$transition]
      if {$late ne "INF"} {
        puts $table "$name max $transition $load [expr {$period - $late}] [get_property $port slew_max_$transition]"
      }
      if {$early ne "INF"} {
        puts $table "$name min $transition $load $early [get_property $port slew_min_$transition]"
      }
    }
  }
}
close $table

# Liberty area is the footprint, as in the LEF.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
puts [exec python3 scripts/views_liberty.py $tool_model $measured $area $::env(VIEWS_DIR)/$library.lib \
  $::env(VIEWS_DIR)/${library}_min.lib "written by scripts/views_timing.tcl from $::env(VIEWS_DATABASE)"]
