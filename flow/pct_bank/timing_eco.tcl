# pct_bank timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
prepare_design
define_corner_scenes

set eco_top_layer M6
source [file dirname [info script]]/../common/timing_eco.tcl
