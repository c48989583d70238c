# Functional mode for the Liberty views: every data port against clk_800 at its pin

# write_timing_model adds the driving cell's delay to every arc, the clock
# pin's too, and the top then counts it again with its own driver. The top
# also brings its own uncertainty and port budgets. We read func.sdc with
# those commands turned into no-ops, and keep its clocks, case analysis,
# derates and reset bounds.
set views_dropped {set_driving_cell set_clock_uncertainty set_input_delay set_output_delay}
foreach command $views_dropped {
  proc $command {args} {}
}
source constraints/func.sdc
foreach command $views_dropped {
  rename $command {}
  namespace import ::sta::$command
}

# data ports, launched and captured at the clk_800 pin
set views_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_clk scan_mode scan_en}} {
    lappend views_inputs $port
  }
}
set_input_delay 0 -clock clk_800 $views_inputs
set_output_delay 0 -clock clk_800 [all_outputs]
