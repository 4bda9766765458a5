# Reports and final steps that both levels share

# Timing at both corners, with the worst paths written to a file
proc report_stage {paths} {
    foreach scene {SS FF} {
        puts "scene $scene"
        report_clock_skew -scenes $scene -setup -digits 1
        report_clock_skew -scenes $scene -hold -digits 1
        report_clock_latency -scenes $scene -include_internal_latency -digits 1
        report_checks -scenes $scene -path_delay max -format end -group_path_count 3 -digits 1
        report_checks -scenes $scene -path_delay min -format end -group_path_count 3 -digits 1
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
}

# Antennas, fill and the final database, DEF and netlist
proc write_final_layout {} {
    # The kit's LEF has no antenna rules, so this counts nothing today and stands for a kit
    # that has.
    check_antennas -report_file $::build/6_antenna.rpt

    # Decap cells placed after routing can break spacing to the wires, so only plain fillers go
    # in, in each threshold flavour, since a gap takes the implant of the cells beside it.
    set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    filler_placement $fillers
    global_connect
    check_placement -verbose

    # Both are written before extraction, which drops the router's patches.
    write_db $::build/6_final.odb
    write_def $::build/6_final.def
    write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $::build/6_final.v

    # Wire length of the signal and clock nets
    set length 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { incr length [$wire getLength] }
    }
    puts [format "wire length: %.0f um" [ord::dbu_to_microns $length]]
}

# Whether a clock net reaches its port through buffers and inverters alone, with no clock gate
proc on_free_clock {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 0 }
        set input "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        set net $input
    }
    return 0
}
