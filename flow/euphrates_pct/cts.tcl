# euphrates_pct clock tree

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../common/scan.tcl
read_db $build/3_place.odb
prepare_design
set_routing_layers -signal M2-M7 -clock M5-M7
define_corner_scenes

set block [ord::get_db_block]
set count [llength [$block getInsts]]

# Port buffers
buffer_ports -inputs -outputs
detailed_placement
set added [expr {[llength [$block getInsts]] - $count}]
set count [llength [$block getInsts]]
puts "ports: $added buffers"

# Clock wires run on M6 along the strips and on M5 across them.
set_wire_rc -clock -layers {M6 M5}
# Estimates from the extraction rules. With the wire values alone the tree's estimate put the
# bank clock pins about 33 ps later than extraction did and the top's registers about 12 ps
# later, so the routed top clocked its registers some 20 ps after the bank registers they
# talk to. With the rules the estimates follow extraction, and the tree is balanced on them.
# The request is the layout tool's own, so it stands in tools/.
source [file dirname [info script]]/../../tools/estimates.tcl

# Trees
# clk is balanced against the latency inside the banks, which their models give at the clock
# pin (about 150 ps at SS), so the strip registers come out about that much later than the
# bank pins. reg_clk gets a tree of its own. The builder's default for blocks this large gives
# the nets into the bank pins double width and spacing too, which overflowed the gcells at the
# bank's pin rows, so only the upper half of the tree gets the rule.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30 -apply_ndr half
set added [expr {[llength [$block getInsts]] - $count}]
set count [llength [$block getInsts]]
puts "tree: $added buffers"

# Bank clock pins
# The tree balances each bank's clock pin against the insertion delay in the bank's model,
# which is that of the bank's latest registers. The bank's boundary registers, which exchange
# data with the top's, are reached sooner, so on the first routed layouts at 1.000 ns the
# top's registers were clocked 34 ps later than the bank registers they talk to on average,
# and 63 ps on the worst path. Each bank pin is therefore moved 30 ps later by sizing down
# the buffers that drive it alone, which leaves every cell in its place. Inserting a buffer
# instead overflowed the south strip at global routing. The derivative's taller bank gives its
# own offset in ps, which make derives from the routed bank with its views (BANK_CLOCK_OFFSET).
set bank_pin_delay 30
if {[info exists ::env(BANK_CLOCK_OFFSET)]} {
    set file [open $::env(BANK_CLOCK_OFFSET)]
    set bank_pin_delay [string trim [read $file]]
    close $file
    if {![string is double -strict $bank_pin_delay]} {
        error "clock: $::env(BANK_CLOCK_OFFSET) holds no offset in ps"
    }
}
estimate_parasitics -placement
set sizes {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
foreach pin [get_pins u_bank_*/clk] {
    set before [get_property $pin arrival_max_rise]
    set target [expr {$before + $bank_pin_delay}]
    set net [get_nets -of_objects $pin]

    # A pin that shares its driver with the top's registers gets a buffer of its own first,
    # just south of the bank's pin band, since sizing that driver would move them too.
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
        set bank [$block findInst [get_property [get_property $pin instance] full_name]]
        lassign [[$bank findITerm clk] getAvgXY] found x y
        set below [expr {[ord::dbu_to_microns [[$bank getBBox] yMin]] - 3.0}]
        set name [string map {/ _} [get_full_name $pin]]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] $below] -buffer_name ${name}_delay -net_name ${name}_delay
        estimate_parasitics -placement
        set net [get_nets -of_objects $pin]
    }
    for {set step 0} {$step < 2} {incr step} {
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        set cell [get_property $driver instance]
        if {![string match BUF* [get_property $cell ref_name]]
            || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
        set best [get_property $cell ref_name]
        set best_error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
        foreach size $sizes {
            replace_cell $cell $size
            set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
            if {$error < $best_error} {
                set best $size
                set best_error $error
            }
        }
        replace_cell $cell $best
        if {$best_error < 3} break
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    puts [format "clock: %s from %.1f to %.1f ps at SS" [get_full_name $pin] $before [get_property $pin arrival_max_rise]]
}

# Scan chains by leaf
# Stitched by place, links between leaves of the egress queues' gated branches and the rest
# took most of the hold buffers. The chains keep their ports and clocks and are stitched
# again leaf by leaf, out along the south strip and back along the north one.
set core_flops {}
foreach cell [all_registers -clock clk -cells] {
    lappend core_flops [get_full_name $cell]
}
set register_port_flops {}
foreach cell [all_registers -clock reg_clk -cells] {
    lappend register_port_flops [get_full_name $cell]
}
set synchronizers {*_sync.stages*}
restitch_scan_chains_by_leaf {scan_in[16] scan_in[17]} {scan_out[16] scan_out[17]} $core_flops $synchronizers y
restitch_scan_chains_by_leaf {scan_in[18]} {scan_out[18]} $register_port_flops $synchronizers y

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Bank clock pins against the top's registers
proc report_tree {} {
    set banks {}
    foreach pin [get_pins u_bank_*/clk] {
        lappend banks [get_property $pin arrival_max_rise]
    }
    puts [format "clock: bank pins at %.1f to %.1f ps at SS, registers at %.1f ps mean at SS and %.1f ps at FF" \
        [tcl::mathfunc::min {*}$banks] [tcl::mathfunc::max {*}$banks] \
        [mean_clock_arrival clk SS] [mean_clock_arrival clk FF]]
}
report_tree

# Repair
repair_timing -setup -skip_pin_swap
set added [expr {[llength [$block getInsts]] - $count}]
set count [llength [$block getInsts]]
puts "setup repair: $added cells"
repair_timing -hold -hold_margin 10
set added [expr {[llength [$block getInsts]] - $count}]
puts "hold repair: $added cells"
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_tree
report_stage $build/4_cts_paths.rpt

write_db $build/4_cts.odb
write_def $build/4_cts.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/4_cts.v
