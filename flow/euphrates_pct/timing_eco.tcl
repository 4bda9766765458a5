# euphrates_pct timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
prepare_design
set_routing_layers -signal M2-M7 -clock M5-M7
define_corner_scenes

set eco_top_layer M7
# The top's sign-off extraction read hold on a scan input path 8.7 ps lower than the router's
# (+5.0 against -3.7 ps), so the top keeps 10 ps.
set eco_hold_margin 10
# At 1.000 ns the sign-off extraction read the top's setup 10.2 ps under the router's (+1.7
# against +11.9 ps, on a bank strobe across half the die), so the top keeps 15 ps.
set eco_setup_margin 15
source [file dirname [info script]]/../common/timing_eco.tcl
