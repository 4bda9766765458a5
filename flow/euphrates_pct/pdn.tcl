# euphrates_pct power grid: M1 rails in the strips, M7 to M9 straps, banks fed on their M6 pins

source [file dirname [info script]]/setup.tcl
read_db $build/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Strips and straps
# Over the banks the top owns M7 and up, so M7 carries the current from M8 down onto the
# banks' M6 straps, and in the strips onto the rails. A pair every 10.88 um (170 tracks)
# takes a tenth of M7 and lands about 250 via arrays a net on each bank. M8 and M9 carry
# no signals and are laid wide and dense.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.88 -offset 2.72 -extend_to_core_ring
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0 -extend_to_core_ring
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 3.0 -extend_to_core_ring
# The stack starts on the M2 rails, since one from the M1 rail breaks the V1 corner spacing.
# Its V6 cuts need the same wider pitch as the arrays onto the banks below.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# At the default pitch the V8 arrays fail the GDS check, so their cuts stand 114 nm apart.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks
# The M7 straps cross the banks' M6 supply pins. V6 cuts at the default pitch stand 34 nm
# apart where the rule asks 45, so the arrays are drawn at 78 nm.
set bank [[[[ord::get_db_block] findInst u_bank_0] getMaster] getName]
define_pdn_grid -name banks -macro -cells $bank
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $build/2_2_pdn.odb
