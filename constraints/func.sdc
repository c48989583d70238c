# Functional mode: clk_800 from its pin, clk_400 and clk_200 from the divider in u_clocks

# clk_800
create_clock -name clk_800 -period 1250 [get_ports clk_800]
set_clock_uncertainty -setup 30 [get_clocks clk_800]
set_clock_uncertainty -hold 8 [get_clocks clk_800]

# We define the divided clocks on the buffers after the divider registers, because a generated clock on the register's own output stops the tree builder.
set div2_buffer [get_cells -hierarchical *u_div2_buf]
set div4_buffer [get_cells -hierarchical *u_div4_buf]

# clk_400
create_generated_clock -name clk_400 -source [get_ports clk_800] -divide_by 2 [get_pins -of_objects $div2_buffer -filter "direction == output"]
set_clock_uncertainty -setup 60 [get_clocks clk_400]
set_clock_uncertainty -hold 8 [get_clocks clk_400]

# clk_200
create_generated_clock -name clk_200 -source [get_ports clk_800] -divide_by 4 [get_pins -of_objects $div4_buffer -filter "direction == output"]
set_clock_uncertainty -setup 120 [get_clocks clk_200]
set_clock_uncertainty -hold 8 [get_clocks clk_200]

# Functional mode selects the divider outputs at the three root muxes.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode keeps every scan flop and clock gate on its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

# ingress, clk_400
set clk_400_outside [at_mean_arrival clk_400]
set ingress_inputs [get_ports {in_tvalid in_tlast in_tuser* in_tdata*}]
set_input_delay {*}$clk_400_outside -max 1100 $ingress_inputs
set_input_delay {*}$clk_400_outside -min 0 $ingress_inputs
set_output_delay {*}$clk_400_outside -max 1250 [get_ports in_tready]
set_output_delay {*}$clk_400_outside -min 0 [get_ports in_tready]

# egress, responses and frame tick, clk_200
set clk_200_outside [at_mean_arrival clk_200]
set ready_inputs [get_ports {eg*_tready rsp_tready frame_tick}]
set stream_outputs [get_ports {eg*_tvalid eg*_tlast eg*_tuser* eg*_tkeep* eg*_tdata* rsp_tvalid rsp_tlast rsp_tdata*}]
set_input_delay {*}$clk_200_outside -max 2250 $ready_inputs
set_input_delay {*}$clk_200_outside -min 0 $ready_inputs
set_output_delay {*}$clk_200_outside -max 2000 $stream_outputs
set_output_delay {*}$clk_200_outside -min 0 $stream_outputs

# align and test ports, clk_800
set clk_800_outside [at_mean_arrival clk_800]
set_input_delay {*}$clk_800_outside -max 600 [get_ports align]
set_input_delay {*}$clk_800_outside -min 0 [get_ports align]
set_input_delay {*}$clk_800_outside -max 500 [get_ports scan_in*]
set_input_delay {*}$clk_800_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_800_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$clk_800_outside -min 0 [get_ports scan_out*]

# resets
set rst_800_first [reset_first_stages rst_800_n]
set rst_400_first [reset_first_stages rst_400_n]
set rst_200_first [reset_first_stages rst_200_n]

# rst_800_n is asserted asynchronously and only meets its synchronizer, so we bound the wire to one clk_800 cycle instead of a clocked budget.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_800_n] -to $rst_800_first
# rst_800_n has no clock, so there is no hold relation at its synchronizer.
set_false_path -hold -from [get_ports rst_800_n] -to $rst_800_first
# rst_400_n is asserted asynchronously and only meets its synchronizer, so we bound the wire to one clk_800 cycle instead of a clocked budget.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_400_n] -to $rst_400_first
# rst_400_n has no clock, so there is no hold relation at its synchronizer.
set_false_path -hold -from [get_ports rst_400_n] -to $rst_400_first
# rst_200_n is asserted asynchronously and only meets its synchronizer, so we bound the wire to one clk_800 cycle instead of a clocked budget.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_200_n] -to $rst_200_first
# rst_200_n has no clock, so there is no hold relation at its synchronizer.
set_false_path -hold -from [get_ports rst_200_n] -to $rst_200_first
