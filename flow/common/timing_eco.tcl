# Timing ECO on a routed database, sourced by each level's timing_eco.tcl once the design and
# its scenes are loaded. eco_top_layer names the level's highest signal layer, and
# eco_setup_margin and eco_hold_margin the setup and hold slack in ps that the level keeps on
# the router's extraction, so that the sign-off extraction finds none of it missing.

proc worst_slack {kind} {
    with_output_to_variable text { report_worst_slack -$kind -digits 1 }
    return [lindex $text end]
}

proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc read_routed_parasitics {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -allow_connection_faults
    write_spef $::build/$name.spef
    read_spef $::build/$name.spef
}

# Pins of each signal net, with the place, orientation and cell of their instances
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set items {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend items [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

# Rounds of repair on the extracted wires
# Hold buffers on a path that is short for hold and long for setup, such as a bank's scan
# output to a top port, can cost it its setup slack once routed, so a second round repairs
# what the first left; a round with nothing to repair ends the stage.
set block [ord::get_db_block]
read_routed_parasitics 5_2_eco_before
for {set round 1} {$round <= 2} {incr round} {
    set setup_slack [worst_slack max]
    set hold_slack [worst_slack min]
    set electrical [electrical_violations]
    puts [format "eco: round %d, before, worst setup %.1f ps, worst hold %.1f ps, %d slew or capacitance violations" \
        $round $setup_slack $hold_slack $electrical]
    if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && $electrical == 0} {
        puts "eco: no violation, the routed database is kept as it is"
        break
    }

    # Repair
    # Cells that keep their place, cell and pins keep their wires. Every other net loses its
    # wires and is routed again from the updated guides.
    set before [net_pins $block]
    set count [llength [$block getInsts]]
    # Each repair runs only for violations of its own. Buffering for wire length alone added
    # about 500 cells at the top and took 45 ps of its setup slack. Hold buffers can leave
    # slew faults of their own, so slew and capacitance come last.
    global_route -start_incremental
    if {$setup_slack < $eco_setup_margin} {
        repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
    }
    if {$hold_slack < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    if {[electrical_violations]} {
        repair_design
    }
    detailed_placement
    check_placement -verbose
    puts "eco: round $round, [expr {[llength [$block getInsts]] - $count}] cells added"

    set touched 0
    dict for {name pins} [net_pins $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    puts "eco: round $round, $touched nets routed again"
    global_route -end_incremental

    if {$touched} {
        detailed_route -output_drc $build/5_2_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $eco_top_layer \
            -verbose 1
        read_routed_parasitics 5_2_eco_after
    }
    puts [format "eco: round %d, after, worst setup %.1f ps, worst hold %.1f ps, %d slew or capacitance violations" \
        $round [worst_slack max] [worst_slack min] [electrical_violations]]
}

# Reports
report_stage $build/5_2_eco_paths.rpt
write_db $build/5_2_eco.odb
write_def $build/5_2_eco.def
