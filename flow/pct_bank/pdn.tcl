# pct_bank power grid

source [file dirname [info script]]/setup.tcl
read_db $build/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cells
# Each rail is doubled on M2 and the stack to M5 starts there. A stack straight from the
# 18 nm M1 rail puts V1 cuts closer than the 30 nm corner spacing that the deck asks.
# The M5 straps repeat every 2.7 um, so that a 64x28 memory, 14.6 um wide and fed only
# where straps cross its M4 bars, gets five VDD and five VSS straps rather than two. The
# top meets the bank on its M6 straps.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories
# Their supply pins are M4 bars across the whole width; the M5 straps pass over them.
define_pdn_grid -name memories -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/2_2_pdn.odb
