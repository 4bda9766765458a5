# pct_bank clock tree

source [file dirname [info script]]/setup.tcl
read_db $build/3_place.odb
prepare_design

# Clock wires go on M5, whose resistance is a third of the platform's average.
set_wire_rc -clock -layer M5

# Tree
# The skew bound keeps the builder from spending skew on timing, and the port registers
# within reach of the mean arrival that the budgets count from.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -max_skew 30
repair_clock_nets

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
# The memories' inputs need about 50 ps of hold, which takes a few buffers per pin.
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build/4_cts_paths.rpt
report_design_area

write_db $build/4_cts.odb
write_def $build/4_cts.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/4_cts.v
