# Scan shift: every chain on scan_clk through the root muxes, dividers bypassed

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift mode selects scan_clk at the three root muxes.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds clk_800 low in shift mode, which stops the divider, the only logic clocked ahead of the root muxes.
set_case_analysis 0 [get_ports clk_800]

source constraints/environment.sdc

# scan ports
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# functional ports, held by the tester while it shifts
set functional_inputs [get_ports {in_tvalid in_tlast in_tuser* in_tdata* eg*_tready rsp_tready frame_tick align}]
set functional_outputs [get_ports {in_tready eg*_tvalid eg*_tlast eg*_tuser* eg*_tkeep* eg*_tdata* rsp_tvalid rsp_tlast rsp_tdata*}]
set_input_delay {*}$scan_outside -max 2000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 2000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# resets
set rst_800_first [reset_first_stages rst_800_n]
set rst_400_first [reset_first_stages rst_400_n]
set rst_200_first [reset_first_stages rst_200_n]

# rst_800_n is asserted asynchronously and only meets its synchronizer, so we bound the wire to one clk_800 cycle as in functional mode.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_800_n] -to $rst_800_first
# rst_800_n has no clock, so there is no hold relation at its synchronizer.
set_false_path -hold -from [get_ports rst_800_n] -to $rst_800_first
# rst_400_n is asserted asynchronously and only meets its synchronizer, so we bound the wire to one clk_800 cycle as in functional mode.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_400_n] -to $rst_400_first
# rst_400_n has no clock, so there is no hold relation at its synchronizer.
set_false_path -hold -from [get_ports rst_400_n] -to $rst_400_first
# rst_200_n is asserted asynchronously and only meets its synchronizer, so we bound the wire to one clk_800 cycle as in functional mode.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_200_n] -to $rst_200_first
# rst_200_n has no clock, so there is no hold relation at its synchronizer.
set_false_path -hold -from [get_ports rst_200_n] -to $rst_200_first
