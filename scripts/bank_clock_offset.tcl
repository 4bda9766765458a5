# A bank's clock-pin offset for the top's tree, from the bank's own routed layout and view of
# one corner (BANK_CORNER, SS by default).
# The top's tree balances a bank's clock pin against the largest clock-tree path of the bank's
# timing model, which is that of its latest registers. The registers at the bank's ports, which
# exchange data with the top's registers, are reached sooner by the difference written here.
# Environment: BANK_BUILD, BANK_VIEWS, BANK_DESIGN (default pct_bank), OFFSET_FILE.

source [file dirname [info script]]/../flow/pct_bank/setup.tcl
set design [expr {[info exists ::env(BANK_DESIGN)] ? $::env(BANK_DESIGN) : "pct_bank"}]
set views $::env(BANK_VIEWS)
read_db $build/6_final.odb
set ::clock_tree_built 1
prepare_design
read_spef $views/${design}_$corner.spef

# Registers at the ports
# Clock, reset and scan ports reach every register or none that matters here.
set inputs [get_ports -filter "direction == input" {ack_* lkp_* rsp_* cfg_* tick* stat_*}]
set outputs [get_ports -filter "direction == output" {ack_* lkp_* rsp_* stat_* ready}]
set registers [concat \
    [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]]
set names [lsort -unique [lsearch -all -inline -not -exact [lmap cell $registers { get_full_name $cell }] ""]]

# Mean clock arrival at their clock pins, midway between early and late
set head "(clk ^) r "
set sum 0.0
set count 0
foreach name $names {
    set cell [get_cells $name]
    if {![get_property $cell is_sequential] || [get_property $cell is_macro]} continue
    set pin [get_pins -of_objects $cell -filter "is_register_clock"]
    if {![llength $pin]} continue
    with_output_to_variable text {report_arrival -digits 6 [lindex $pin 0]}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "offset: no clock arrival at [get_full_name [lindex $pin 0]]"
    }
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
}
if {!$count} { error "offset: no register at the bank's ports" }
set mean [expr {$sum / $count}]

# Largest clock-tree path of the model, at its smallest input slew
set handle [open $views/${design}_$corner.lib]
set text [read $handle]
close $handle
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> model]} {
    error "offset: $views/${design}_$corner.lib has no max_clock_tree_path"
}
set offset [expr {$model - $mean}]
puts [format "offset: %s: model's latest clock-tree path %.1f ps, mean arrival at %d port registers %.1f ps, offset %.1f ps" \
    $corner $model $count $mean $offset]
set handle [open $::env(OFFSET_FILE) w]
puts $handle [format %.1f $offset]
close $handle
