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

# Spine bus registers
# Each register of the dispatch buses drives bank pins on one edge of the bank row: lookups on
# the south edge, acknowledgments on the north. The placer left the lookup bus's tick word in
# the north strip, beside its source, so that the bus's clock gate fed both strips through a
# channel; its north branch then arrived about 30 ps after the south one at SS, and those
# registers set the boundary skew (66 ps at sign-off, run 20). A bus register found in the
# other strip moves to its bus's mean height in the right strip, at its own x, and is held
# there while the placer moves the logic around it once more.
set block [ord::get_db_block]
set bank_box [[$block findInst u_bank_0] getBBox]
set row_middle [expr {([$bank_box yMin] + [$bank_box yMax]) / 2}]
set moved {}
foreach {bus strip} {lkp south ack north} {
    set home {}
    set away {}
    foreach inst [$block getInsts] {
        if {![string match "u_dispatch.${bus}_*" [$inst getName]]} continue
        set y [lindex [$inst getLocation] 1]
        if {($y < $row_middle) == ($strip eq "south")} {
            lappend home $y
        } else {
            lappend away $inst
        }
    }
    if {![llength $home]} {
        error "place: no register of the $bus bus in the $strip strip"
    }
    set y [expr {round([tcl::mathop::+ {*}$home] / double([llength $home]))}]
    foreach inst $away {
        $inst setLocation [lindex [$inst getLocation] 0] $y
        $inst setPlacementStatus FIRM
        lappend moved $inst
    }
    puts "place: [llength $away] registers of the $bus bus moved to the $strip strip"
}
global_placement -incremental -timing_driven -density 0.5
foreach inst $moved {
    $inst setPlacementStatus PLACED
}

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
