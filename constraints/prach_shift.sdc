# prach scan shift mode

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode selects scan_clk at both clock roots and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high for the whole shift, so every chain is a shift register.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are deselected at both clock roots during the shift.
set_case_analysis 0 [get_ports {core_clk ring_clk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64}]

source /opt/signoff/sdc.tcl

# Tester ports
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in[*] core_rst_n ring_rst_n smp_* rpt_ready ring_in_*}]
set_input_delay {*}$scan_outside -max 3000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
