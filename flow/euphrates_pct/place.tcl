# euphrates_pct global placement, scan stitching and repair at the slow corner

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
read_db $build/2_2_pdn.odb
prepare_design

# Placement
# The strips are about 6% full. A target density well below 1 keeps the ingress and egress
# logic together at the middle of the die rather than spread along the strips. At 0.6 the first
# route overflowed M2 and M3 by a few tracks at the middle of the south strip, where cells
# stood closest, so the cells there are spread with a lower target and a site of padding on
# each side.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density 0.5

# Scan chains by place
# The banks' chains run straight to their own ports. The top's clk flops make two chains
# and its reg_clk flops a third, so that no chain changes clock.
set core_flops {}
foreach cell [all_registers -clock clk -cells] {
    lappend core_flops [get_full_name $cell]
}
set register_port_flops {}
foreach cell [all_registers -clock reg_clk -cells] {
    lappend register_port_flops [get_full_name $cell]
}
set synchronizers {*_sync.stages*}
stitch_scan_chains {scan_in[16] scan_in[17]} {scan_out[16] scan_out[17]} -members $core_flops -no_end $synchronizers
stitch_scan_chains {scan_in[18]} {scan_out[18]} -members $register_port_flops -no_end $synchronizers

# Repair
# The spine's wires cross up to half the die, so they are buffered for timing here already.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# Legalize
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/3_place_paths.rpt
report_checks -path_delay max -format end -group_path_count 20 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/3_place.v
