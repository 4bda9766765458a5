# pct_bank placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/spares.tcl
read_db $build/2_2_pdn.odb
prepare_design

# Placement
# Cells take about half of the free rows; a target density a little above that keeps each
# stage's logic together without crowding the channels beside the memory pins.
global_placement -timing_driven -routability_driven -density 0.62

# Memory clock gates
# Each gate goes beside its memory's clock pin, just past the halo on the logic side, so that
# the gated clock net stays a stub and the gate sits at the end of the tree branch feeding it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set gap [ord::microns_to_dbu 2.5]
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    set pin [$memory findITerm clk]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "placement: [$memory getName] has no clock gate of its own"
    }
    set gate [$driver getInst]
    lassign [$pin getAvgXY] found x y
    set box [$memory getBBox]
    set width [[$gate getMaster] getWidth]
    if {[$box xMax] < $middle_x} {
        set x [expr {[$box xMax] + $gap}]
    } else {
        set x [expr {[$box xMin] - $gap - $width}]
    }
    $gate setLocation $x $y
    puts [format "placement: %s beside %s" [$gate getName] [$memory getName]]
}

# Scan chains by place
# The logic stands in a tall column between the memories, and the scan pins at its south-west
# corner. Each chain goes north and comes back, so that neither end is far from its pin.
stitch_scan_chains {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} -columns 1

# Respin provisions
# The metal-only respin wires spare gates to the chosen ECN fraction, so repair may neither
# rebuild nor rename its nets (doc/plan.rst, "Respin").
set_dont_touch [get_nets {chosen_ecn[*]}]

# Repair
estimate_parasitics -placement
repair_design

# Spares
# A cluster every 25 um leaves no point of the logic more than 18 um from one. Clusters moved
# off the memories leave gaps, which more clusters fill to 15 um, so that every cell keeps
# 20 um once legalization has spread them. One more sits in the middle of the minimum tree,
# whose path choice the respin changes. They take 2.5% of the cell area now, so that they
# still hold 2% once the tree and repair have added their cells. A cluster holds one buffer
# and one OAI22 fewer than of the other gates: the respin's trial (doc/plan.rst, "Respin")
# used neither, and their area keeps the bank at its 54% utilization.
set count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_min_tree.* [$inst getName]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr count
}
if {!$count} { error "spares: no cell of the minimum tree matches u_min_tree.*" }
set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
puts [format "spares: minimum tree of %d cells centred at %.1f %.1f" $count {*}$middle]
add_spare_clusters 25.0 15.0 {INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L} [list $middle] 0.025 \
    {BUFx2_ASAP7_75t_L -1 OAI22x1_ASAP7_75t_L -1}

# Legalize
detailed_placement

# Checks
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/3_place_paths.rpt
report_checks -path_delay max -format end -group_path_count 20 -digits 1
# The minimum tree's paths, against their bound 200 ps inside the clock
report_checks -to [get_cells u_min_tree.*] -format end -group_path_count 3 -digits 1
report_checks -from [get_cells u_min_tree.*] -format end -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/3_place.v
