# pct_bank fill, final database and timing

source [file dirname [info script]]/setup.tcl
read_db $build/5_2_eco.odb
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

# Antennas
# The kit's LEF has no antenna rules, so this counts nothing today and stands for a kit that has.
check_antennas -report_file $build/6_antenna.rpt

# Fill
# Decap cells placed after routing can break spacing to the wires, so only plain fillers go in,
# in each threshold flavour, since a gap takes the implant of the cells beside it.
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

# Final database
# Both are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/6_final.v

# Wire length of the signal and clock nets
set length 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { incr length [$wire getLength] }
}
puts [format "wire length: %.0f um" [ord::dbu_to_microns $length]]

# Timing on the extracted wires
# ASAP7 has one set of extraction rules, so both scenes read the same parasitics. Shorts that
# the router leaves are counted in its own report, so extraction goes on past them and timing
# is still read.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
foreach scene {SS FF} {
    puts "scene $scene"
    report_checks -scenes $scene -path_delay max -format end -group_path_count 3 -digits 1
    report_checks -scenes $scene -path_delay min -format end -group_path_count 3 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
