# pct_bank fill, final database and timing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl
read_db $build/5_2_eco.odb
set ::clock_tree_built 1
prepare_design

define_corner_scenes

# Antennas, fill and the final database
write_final_layout

# Timing on the extracted wires
# ASAP7 has one set of extraction rules, so both scenes read the same parasitics. Shorts that
# the router leaves are counted in its own report, so extraction goes on past them and timing
# is still read.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage $build/6_final_paths.rpt
