# euphrates_pct routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
prepare_design
set_routing_layers -signal M2-M7 -clock M5-M7

define_corner_scenes

# Global route
# Signals stay on M2 to M7, so M8 and M9 carry only the grid. Over the banks only M7 is free,
# and horizontal wires keep to the strips. Only 5% of each layer is held back for the
# detailed router. At 25%, as in the bank, and still at 10%, the strip's top row below the bank
# pins and the gcells beside the M7 straps, where the straps drop to the rails, overflowed.
set adjustment 0.05
set_global_routing_layer_adjustment M2-M7 $adjustment
# The router writes the congestion report only where there is congestion, so an old one goes first.
file delete -force $build/5_1_congestion.rpt
global_route -guide_file $build/5_1_route.guide -congestion_report_file $build/5_1_congestion.rpt \
    -congestion_iterations 100 -verbose

# Timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# Repair
# Hold gets a margin just under zero here, so that ends which meet narrowly get no padding.
# With a margin of zero or more the repair added about 1,900 buffers for 119 failing ends, all
# in the south strip, which overflowed beside the straps. The ECO stage repairs what is left on
# the extracted wires.
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin -1
detailed_placement
global_route -end_incremental

# Reports
estimate_parasitics -global_routing
report_stage $build/5_1_grt_paths.rpt

# Overflow and a setup miss of more than 3% of the clock are left to placement and the tree,
# not to the detailed router. The congestion report lists each gcell edge that is over the
# derated capacity, with its usage and that derated capacity, and overflow here counts the
# tracks beyond the whole capacity: the most tracks that the adjustment derates to the
# reported figure. The report was first read as giving the whole capacity, until a gcell
# edge at 2 of 1 tracks came with the router's word that every such edge still had free
# tracks, and edges at 8 of 5 did so at an adjustment of 0.4.
set overflow 0
if {[file exists $build/5_1_congestion.rpt]} {
    set report [open $build/5_1_congestion.rpt]
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $report]] {
        set whole [expr {int(ceil(($capacity + 1) / (1 - $adjustment))) - 1}]
        if {$usage > $whole} { incr overflow [expr {$usage - $whole}] }
    }
    close $report
}
puts "routing: $overflow tracks of overflow at global routing"
if {$overflow} {
    error "routing: $overflow tracks of overflow at global routing, see $build/5_1_congestion.rpt"
}
with_output_to_variable text { report_worst_slack -max -digits 1 }
set slack [lindex $text end]
set period [get_property [get_clocks clk] period]
if {$slack < -0.03 * $period} {
    error "routing: worst setup slack $slack ps at global routing, more than 3% of $period ps"
}

write_db $build/5_1_grt.odb

# Detailed route
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $build/5_route.odb
write_def $build/5_route.def
