# pct_bank metal-only ECO

source [file dirname [info script]]/setup.tcl
read_db $build/5_route.odb
prepare_design
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)

# Edits
# The edit script rewires spare cells in place and returns the nets it touched. No cell moves
# or changes master, so M1 and the layers below stay as in the base.
global_route -start_incremental
set touched [source $::env(BANK_ECO_EDITS)]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Routing of the touched nets
detailed_route -output_drc $build/7_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
global_connect

# Reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/7_eco.odb
write_def $build/7_eco.def
