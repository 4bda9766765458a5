# pct_bank metal-only respin on the base's final database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl
read_db $::env(BANK_RESPIN_BASE)
set ::clock_tree_built 1
prepare_design
define_corner_scenes

# Edits
# Only spare cells are wired in, so every cell keeps its place and master and the fill stays.
global_route -start_incremental
set touched [source [file dirname [info script]]/respin_edits.tcl]
if {[info exists ::env(BANK_RESPIN_TRIAL)]} { exit }
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Routing of the touched nets
# New wires start on M2, so that M1 and the layers below stay as in the base.
detailed_route -output_drc $build/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 0
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $build/6_final.v

# Timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage $build/6_final_paths.rpt
foreach scene {SS FF} {
    puts "respin paths through the new gates, scene $scene"
    report_checks -scenes $scene -path_delay max -through [get_pins spare_*/*] -group_path_count 5 -format end -digits 1
    report_checks -scenes $scene -path_delay min -through [get_pins spare_*/*] -group_path_count 5 -format end -digits 1
}
