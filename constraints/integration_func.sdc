# waterton_dtm at its ports in functional mode, for the chip with the Liberty models

# clk_800 at the block pin
create_clock -name clk_800 -period 1250 [get_ports clk_800]
set_clock_uncertainty -setup 30 [get_clocks clk_800]
set_clock_uncertainty -hold 8 [get_clocks clk_800]

# The models carry the block's insertion in their arcs. With an ideal clock
# OpenSTA takes the pin's clock tree path off every arc, so clk_800 must be
# propagated, also before the chip has a tree.
set_propagated_clock [get_clocks clk_800]

# Neighbours on the same clk_800 root, at the insertion targets: 350 ps for
# clk_800 registers, 420 ps for registers behind a divider. Time 0 is a
# clk_800 edge on which both divided clocks rise, which align sets up in every
# block that divides.
create_clock -name clk_800_neighbour -period 1250
set_clock_latency 350 [get_clocks clk_800_neighbour]
set_clock_uncertainty -setup 30 [get_clocks clk_800_neighbour]
set_clock_uncertainty -hold 8 [get_clocks clk_800_neighbour]

# clk_400 of the neighbours, rising on every second clk_800 edge
create_clock -name clk_400_neighbour -period 2500 -waveform {0 1250}
set_clock_latency 420 [get_clocks clk_400_neighbour]
set_clock_uncertainty -setup 60 [get_clocks clk_400_neighbour]
set_clock_uncertainty -hold 8 [get_clocks clk_400_neighbour]
set_clock_uncertainty -setup 60 -from [get_clocks clk_400_neighbour] -to [get_clocks clk_800]
set_clock_uncertainty -hold 8 -from [get_clocks clk_400_neighbour] -to [get_clocks clk_800]

# clk_200 of the neighbours, rising on every fourth clk_800 edge
create_clock -name clk_200_neighbour -period 5000 -waveform {0 2500}
set_clock_latency 420 [get_clocks clk_200_neighbour]
set_clock_uncertainty -setup 120 [get_clocks clk_200_neighbour]
set_clock_uncertainty -hold 8 [get_clocks clk_200_neighbour]
set_clock_uncertainty -setup 120 -from [get_clocks clk_200_neighbour] -to [get_clocks clk_800]
set_clock_uncertainty -hold 8 -from [get_clocks clk_200_neighbour] -to [get_clocks clk_800]

# Functional mode selects the divider outputs at the three root muxes.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode keeps every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

# neighbour's driver and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The models' delay arcs are nominal and take these derates like any cell.
# Their setup and hold arcs already hold the block's own.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ingress, clk_400
set ingress_inputs [get_ports {in_tvalid in_tlast in_tuser* in_tdata*}]
set_input_delay -clock clk_400_neighbour -max 1100 $ingress_inputs
set_input_delay -clock clk_400_neighbour -min 0 $ingress_inputs
set_output_delay -clock clk_400_neighbour -max 1250 [get_ports in_tready]
set_output_delay -clock clk_400_neighbour -min 0 [get_ports in_tready]

# The models check a clk_400 input at every clk_800 edge, where the block
# samples it only on the clk_800 edges that are also clk_400 edges, so setup
# is captured two clk_800 cycles after the launch.
set_multicycle_path -setup -end 2 -from $ingress_inputs -to [get_clocks clk_800]
# Hold of those inputs stays on the launch edge, one cycle before the setup capture.
set_multicycle_path -hold -end 1 -from $ingress_inputs -to [get_clocks clk_800]

# The models launch in_tready at every clk_800 edge, where the block changes
# it only on clk_400 edges, so setup launches two clk_800 cycles before the
# capture.
set_multicycle_path -setup -start 2 -from [get_clocks clk_800] -to [get_ports in_tready]
# Hold of in_tready stays on the capture edge, one cycle after the setup launch.
set_multicycle_path -hold -start 1 -from [get_clocks clk_800] -to [get_ports in_tready]

# egress, responses and frame tick, clk_200
set ready_inputs [get_ports {eg*_tready rsp_tready frame_tick}]
set stream_outputs [get_ports {eg*_tvalid eg*_tlast eg*_tuser* eg*_tkeep* eg*_tdata* rsp_tvalid rsp_tlast rsp_tdata*}]
set_input_delay -clock clk_200_neighbour -max 2250 $ready_inputs
set_input_delay -clock clk_200_neighbour -min 0 $ready_inputs
set_output_delay -clock clk_200_neighbour -max 2000 $stream_outputs
set_output_delay -clock clk_200_neighbour -min 0 $stream_outputs

# The models check a clk_200 input at every clk_800 edge, where the block
# samples it only on every fourth, so setup is captured four clk_800 cycles
# after the launch.
set_multicycle_path -setup -end 4 -from $ready_inputs -to [get_clocks clk_800]
# Hold of those inputs stays on the launch edge, three cycles before the setup capture.
set_multicycle_path -hold -end 3 -from $ready_inputs -to [get_clocks clk_800]
# The models launch a clk_200 output at every clk_800 edge, where the block
# changes it only on every fourth, so setup launches four clk_800 cycles
# before the capture.
set_multicycle_path -setup -start 4 -from [get_clocks clk_800] -to $stream_outputs
# Hold of those outputs stays on the capture edge, three cycles after the setup launch.
set_multicycle_path -hold -start 3 -from [get_clocks clk_800] -to $stream_outputs

# align, clk_800
set_input_delay -clock clk_800_neighbour -max 600 [get_ports align]
set_input_delay -clock clk_800_neighbour -min 0 [get_ports align]

# Test ports, held quiet in functional mode and timed on clk_800. The chains
# that start at scan_in end in all three domains, which the models cannot
# tell apart, so every scan input takes the 120 ps of clk_200 as its setup
# uncertainty.
create_clock -name clk_800_test -period 1250
set_clock_latency 350 [get_clocks clk_800_test]
set_clock_uncertainty -setup 30 [get_clocks clk_800_test]
set_clock_uncertainty -hold 8 [get_clocks clk_800_test]
set_clock_uncertainty -setup 120 -from [get_clocks clk_800_test] -to [get_clocks clk_800]
set_clock_uncertainty -hold 8 -from [get_clocks clk_800_test] -to [get_clocks clk_800]
set_input_delay -clock clk_800_test -max 500 [get_ports scan_in*]
set_input_delay -clock clk_800_test -min 0 [get_ports scan_in*]
set_output_delay -clock clk_800_test -max 500 [get_ports scan_out*]
set_output_delay -clock clk_800_test -min 0 [get_ports scan_out*]

# resets
set reset_pins [get_ports {rst_800_n rst_400_n rst_200_n}]

# The reset pins get an input delay only so that their paths start on a
# clock. The bound below replaces its cycle.
set_input_delay -clock clk_800_neighbour 0 $reset_pins

# The reset pins are asserted asynchronously and meet only the block's
# synchronizers, so we bound the wire to one clk_800 cycle instead of a
# clocked budget. The models' arcs on these pins are written for this bound.
set_max_delay 1250 -ignore_clock_latency -from $reset_pins
# The reset pins have no clock, so there is no hold relation.
set_false_path -hold -from $reset_pins
