# pct_bank clock tree

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../common/scan.tcl
read_db $build/3_place.odb
prepare_design

define_corner_scenes

# Port buffers
# Hold buffers are put in before some loads of an input, and the port then drives logic too.
# Each port gets a buffer of its own first, which later repair keeps.
buffer_ports -inputs -outputs
detailed_placement

# Clock wires go on M5, whose resistance is a third of the platform's average.
set_wire_rc -clock -layer M5

# Tree
# The skew bound keeps the builder from spending skew on timing, and the port registers
# within reach of the mean arrival that the budgets count from. Each memory's clock pin hangs
# on the clock gate beside it, so the builder sees only the gate and balances the memories
# with the registers rather than on a tree of their own.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30

# Scan chains by leaf
# Most flops now sit behind the group gates, so chains stitched by place would link leaves of
# different latency at nearly every step. They are stitched again leaf by leaf, north through
# the west half and back south through the east half.
set block [ord::get_db_block]
set chain_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend chain_flops [$inst getName]
    }
}
restitch_scan_chains_by_leaf {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} $chain_flops {} x

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
estimate_parasitics -placement

# Tree before repair
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# Repair
# The memories' inputs need about 50 ps of hold at every corner, which takes a few buffers
# per pin.
set cells_before [llength [$block getInsts]]
repair_timing -setup -skip_pin_swap
set cells_after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
# Hold buffers in front of the memories' inputs can be left driving more than their slew
# allows, so slew and capacitance are repaired after them.
repair_design
puts "repair: [expr {$cells_after_setup - $cells_before}] cells from setup repair,\
    [expr {[llength [$block getInsts]] - $cells_after_setup}] from hold repair"
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage $build/4_cts_paths.rpt

write_db $build/4_cts.odb
write_def $build/4_cts.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/4_cts.v
