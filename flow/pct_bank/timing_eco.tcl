# pct_bank timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
prepare_design

# Fast corner
set scene_libraries {}
foreach scene {SS FF} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach library [list AO_${vt}_${scene}_nldm_211120.lib.gz INVBUF_${vt}_${scene}_nldm_220122.lib.gz \
                             OA_${vt}_${scene}_nldm_211120.lib.gz SIMPLE_${vt}_${scene}_nldm_211120.lib.gz \
                             SEQ_${vt}_${scene}_nldm_220123.lib] {
            lappend files $platform/lib/NLDM/asap7sc7p5t_$library
        }
    }
    if {$scene ne $corner} {
        foreach file $files { read_liberty $file }
    }
    foreach memory $memories { lappend files $platform/lib/NLDM/$memory.lib }
    dict set scene_libraries $scene $files
}
dict for {scene files} $scene_libraries {
    define_scene $scene -liberty $files
}

# Timing on the extracted wires
proc worst_slack {kind} {
    with_output_to_variable text { report_worst_slack -$kind -digits 1 }
    return [lindex $text end]
}
proc read_routed_parasitics {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -allow_connection_faults
    write_spef $::build/$name.spef
    read_spef $::build/$name.spef
}
read_routed_parasitics 5_2_eco_before
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: before, worst setup %.1f ps, worst hold %.1f ps, %d slew or capacitance violations" \
    $setup_slack $hold_slack $electrical]

set block [ord::get_db_block]
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
    puts "eco: no violation, the routed database is kept as it is"
} else {
    # Repair
    # Places are kept so that only the nets of new or moved cells lose their wires.
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -hold_margin 5
    detailed_placement

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $touched] nets rerouted"
    global_route -end_incremental

    detailed_route -output_drc $build/5_2_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
    read_routed_parasitics 5_2_eco_after
    puts [format "eco: after, worst setup %.1f ps, worst hold %.1f ps, %d slew or capacitance violations" \
        [worst_slack max] [worst_slack min] \
        [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}

# Reports
foreach scene {SS FF} {
    puts "scene $scene"
    report_checks -scenes $scene -path_delay max -format end -group_path_count 3 -digits 1
    report_checks -scenes $scene -path_delay min -format end -group_path_count 3 -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1

write_db $build/5_2_eco.odb
