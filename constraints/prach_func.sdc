# prach functional mode

# Clocks
create_clock -name core_clk -period 813.8 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins are tied off in this mode, so every test multiplexer passes its functional input.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in this mode, so no scan input or chain path is live.
set_case_analysis 0 [get_ports scan_en]
# The tester's clock is stopped in this mode.
set_case_analysis 0 [get_ports scan_clk]
# Scan inputs are held by the tester in this mode and reach only scan data pins that scan_en shuts off.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64}]

source /opt/signoff/sdc.tcl

# Sample interface
set core_outside [at_mean_arrival core_clk]
set sample_inputs [get_ports {smp_i[*] smp_q[*] smp_stream[*] smp_valid smp_occasion}]
set_input_delay {*}$core_outside -max 360 $sample_inputs
set_input_delay {*}$core_outside -min 40 $sample_inputs

# Report interface
set_input_delay {*}$core_outside -max 360 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 40 [get_ports rpt_ready]
set report_outputs [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$core_outside -max 330 $report_outputs
set_output_delay {*}$core_outside -min 0 $report_outputs

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Asynchronous resets
# Each reset pin is asserted at any time and reaches only its two-stage synchronizer: the flip-flops' asynchronous clears up to release 1.4.1, the first stage's data pin from release 1.5, which takes the assertion at a clock edge too. The path from the pin is bounded by the domain period.
set_max_delay -ignore_clock_latency 813.8 -from [get_ports core_rst_n]
# Hold does not apply to an asynchronous assertion.
set_false_path -hold -from [get_ports core_rst_n]
# Same bound for the ring reset, at the ring period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
# Hold does not apply to an asynchronous assertion.
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# Ring to core: synchronizer first stages and the configuration hold register, which is loaded at the edge at which the acknowledge rises and then holds for at least one ring period, longer than the acknowledge takes through its synchronizer to the core's load. Bounded to one core period to keep the skew between bus bits below a sampling cycle.
set_max_delay -ignore_clock_latency 813.8 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring: the request and the Gray-coded status counters, bounded to one core period so that a Gray word changes by at most one bit per sample. A core reset clears every bit of a counter at one edge, and a read near it may return any value.
set_max_delay -ignore_clock_latency 813.8 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
