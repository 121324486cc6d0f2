run,stage reached,synthesized cells,placed cells,WNS core_clk (ps),TNS (ps),hold,overflow,DRC,standard-cell area (um2),utilization (%),result
01_equivalence_setup,synthesis,30827,,,,,,,4768,,eqcheck equivalent after the job and script fixes
02_grid_m7,power grid,,,,,,,,,,grid connected after M7 straps were added
03_pin_channels,detailed placement,,,,,,,,,,check_placement clean with soft pin-channel blockages
04_whole_rtl,detailed placement,80091,83699,26.1,0,not run,not run,not run,11620,55.98,first placement of the whole RTL
05_early_constraints,early sign-off,80091,83699,,,,,,11620,55.98,early sign-off passing after three constraint fixes
06_current,detailed placement,85534,90215,24.6,0,not run,not run,not run,12645,55.99,placed netlist equivalent to the RTL and CI passing
07_reset_crossing,crossing check,85534,,,,,,,,,reset/core_rst_n fails; dont_touch on the reset nets taken back
08_committed_flow,detailed placement,85765,90612,28.6,0,not run,not run,not run,,55.93,whole RTL at commit 8f18b9e with the AND-form reset bypass
