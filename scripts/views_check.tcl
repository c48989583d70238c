# Port slacks at the block boundary, of the flat block or of its Liberty models in a wrapper

# Worst setup and hold slack of every port, in ps; INF where no path is timed
proc port_slacks {path} {
  set table [open $path w]
  foreach port [get_ports *] {
    puts $table "[get_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
  close $table
}

# Neither side gets the neighbour's driver, because the models were written
# without one.
proc set_driving_cell {args} {}

set side $::env(VIEWS_CHECK_SIDE)
set load $::env(VIEWS_CHECK_LOAD)

# Flat block: the clocks, derates and reset bounds of func.sdc, then the
# boundary of the integration constraints. Their multicycle paths name
# clk_800 as the port side, which only the models have, so here they match
# nothing and the generated clocks give the cycle.
if {$side eq "flat"} {
  foreach library $::env(VIEWS_CHECK_LIBS) {
    read_liberty $library
  }
  read_db $::env(VIEWS_CHECK_DATABASE)
  set ::clock_tree_built 1
  foreach command {set_input_delay set_output_delay} {
    rename $command views_check_$command
    proc $command {args} {}
  }
  read_sdc constraints/func.sdc
  foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename views_check_$command $command
  }
  rename create_clock views_check_create_clock
  proc create_clock {args} {
    if {[lsearch -exact $args clk_800] < 0} {
      views_check_create_clock {*}$args
    }
  }
  read_sdc constraints/integration_func.sdc
  set_load $load [all_outputs]
  read_spef $::env(VIEWS_CHECK_SPEF)
}

# models: the max model for late paths, the min model for early ones
if {$side eq "model"} {
  read_liberty -max $::env(VIEWS_CHECK_MODEL).lib
  read_liberty -min $::env(VIEWS_CHECK_MODEL)_min.lib
  read_verilog $::env(VIEWS_CHECK_DIR)/wrapper.v
  link_design waterton_dtm_wrapper
  read_sdc constraints/integration_func.sdc
  set_load $load [all_outputs]
}

# the boundary as the chip sees it, with the neighbours at their insertion targets
if {$side eq "model"} {
  port_slacks $::env(VIEWS_CHECK_DIR)/boundary.tsv
}

# Uncertainty is left out on both sides. The models have no inner clock to
# take it from, and the integration constraints give it clock by clock.
foreach from [all_clocks] {
  foreach to [all_clocks] {
    set_clock_uncertainty 0 -from $from -to $to
  }
}

port_slacks $::env(VIEWS_CHECK_DIR)/$side.tsv
