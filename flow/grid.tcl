# prach power grid

source [file dirname [info script]]/kit.tcl
load_stage $::env(FLOW_DIR)/scan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6 straps over cells and macros, M8 and M9 straps with the pins on M9
# M6 and M8 both run east to west, so sparse M7 straps carry the supply between them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
# M8 and M9 carry no signals, so their straps are the widest the kit allows at half the M7 pitch. At 1.6 um
# every 21.6 um, the 0.4 ohm per square of these layers left 3.4% of static drop on VDD between the bumps.
add_pdn_stripe -grid core_grid -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, and the deck wants 45.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core_grid -layers {M7 M8}
# Without this pitch the M8 to M9 via arrays break the deck's spacing.
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Drop the M5 straps onto the macros' M4 supply pins
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
