# pct_bank timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
prepare_design
define_corner_scenes

set eco_top_layer M6
# The bank's sign-off extraction reads hold within 1 ps of the router's.
set eco_hold_margin 5
# Its setup came out between 8.1 ps above and 1.7 ps under the router's on three layouts.
set eco_setup_margin 5
source [file dirname [info script]]/../common/timing_eco.tcl
