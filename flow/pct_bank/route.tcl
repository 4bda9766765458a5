# pct_bank routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
prepare_design

define_corner_scenes

# Global route
# Signals stay on M2 to M6 and the clock on M4 to M6, so that M7 over the bank is left to
# the top. A quarter of each layer is held back for the detailed router.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -guide_file $build/5_1_route.guide -congestion_report_file $build/5_1_congestion.rpt -verbose

# Timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# Repair
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
repair_design
detailed_placement
global_route -end_incremental

# Reports
estimate_parasitics -global_routing
report_stage $build/5_1_grt_paths.rpt

# A setup miss of more than 5% of the clock is left to the placement, not to the router.
with_output_to_variable text { report_worst_slack -max -digits 1 }
set slack [lindex $text end]
set period [get_property [get_clocks clk] period]
if {$slack < -0.05 * $period} {
    error "routing: worst setup slack $slack ps at global routing, more than 5% of $period ps"
}

write_db $build/5_1_grt.odb

# Detailed route
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
write_db $build/5_route.odb
write_def $build/5_route.def
