# euphrates_pct timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
prepare_design
set_routing_layers -signal M2-M7 -clock M5-M7
define_corner_scenes

set eco_top_layer M7
source [file dirname [info script]]/../common/timing_eco.tcl
