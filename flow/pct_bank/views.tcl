# pct_bank views for the top level: abstract and timing model of one corner

source [file dirname [info script]]/setup.tcl
set stage $::env(BANK_VIEW_STAGE)
set views $::env(BANK_VIEWS)
read_db $build/$stage.odb
set bank [[ord::get_db_block] getName]

# Clocks are ideal until the bank has its tree.
if {![string match {[23]_*} $stage]} {
    set ::clock_tree_built 1
}
prepare_design

# Parasitics
# Extracted wires reach the timer only once they are read back.
if {[string match {[56]_*} $stage]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${bank}_$corner.spef
    read_spef $views/${bank}_$corner.spef
} else {
    estimate_parasitics -placement
}

# The constraints carry no driving cell, which the model would add to every arc.
write_timing_model -library_name ${bank}_$corner -cell_name $bank $views/${bank}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$bank.lef
}
