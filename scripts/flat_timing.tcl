# Flat timing of a top level with every bank copy, one mode and one corner a session

set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set figures $::env(FLAT_FIGURES)

# The 60 ps limit on the skew between the top's clock tree and the bank's is the project's
# own secondary check. The slacks with both trees are the check that binds (doc/plan.rst,
# "Budgets at 1.000 ns"). On the router's own extraction a layout is held to less, and to
# slack margins, for what sign-off's extraction reads otherwise (doc/plan.rst, "Correlation").
set boundary_skew_limit [expr {[info exists ::env(FLAT_SKEW_LIMIT)] ? $::env(FLAT_SKEW_LIMIT) : 0.060}]
set setup_margin [expr {[info exists ::env(FLAT_SETUP_MARGIN)] ? $::env(FLAT_SETUP_MARGIN) : 0.0}]
set hold_margin [expr {[info exists ::env(FLAT_HOLD_MARGIN)] ? $::env(FLAT_HOLD_MARGIN) : 0.0}]

# Inputs
file delete -force $report $figures
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_BANK_NETLIST FLAT_BANK_SPEF FLAT_SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        puts "flat timing: FAIL $mode $corner: no input file for $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
        exit 1
    }
}
if {$mode ni {func shift} || $corner ni {SS TT FF}} {
    puts "flat timing: FAIL: no mode $mode or no corner $corner"
    exit 1
}

# Levels and memories as the netlists name them: each netlist's module, and the memory masters
# that the bank instantiates
source [file dirname [info script]]/netlist.tcl
lassign [read_netlist $::env(FLAT_TOP_NETLIST)] top
lassign [read_netlist $::env(FLAT_BANK_NETLIST)] bank memories
if {$top eq "" || $bank eq "" || ![llength $memories]} {
    puts "flat timing: FAIL $mode $corner: no top module, bank module or bank memory in the netlists"
    exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}

# One corner's libraries only, since a session with several mixes their clock latencies
foreach vt {LVT RVT SLVT} {
    foreach library [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                         OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                         SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
}
foreach memory $memories {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# Both levels, with each bank copy as a module of the top
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
link_design -hier $top

# Linking gives each copy a module of its own (pct_bank, pct_bank_u_bank_1 and so on).
set banks {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] && [regexp "^${bank}(_.*)?\$" [get_property $cell ref_name]]} {
        lappend banks [get_full_name $cell]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
    puts "flat timing: FAIL $mode $corner: the top holds [llength $banks] $bank instances, not 8"
    exit 1
}

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# Constraints
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLAT_SDC)

# The memories have a typical view only, so they get twice the derate, as inside the bank.
foreach memory $memories {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

set scale [sta::time_sta_ui 1e-9]
set faults {}
set results {}

# A figure in ns, or from a report's text in the session's time unit where a pattern is given.
# A line that the pattern does not find is a fault.
proc figure {name value {text ""} {pattern ""}} {
    if {$pattern ne ""} {
        if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
            lappend ::faults "no line for $name in the report"
            return ""
        }
        set value [expr {$value / $::scale}]
    }
    lappend ::results [format "%-6s %-3s %-34s %.4f" $::mode $::corner $name $value]
    return $value
}

set out [open $report w]
puts $out "Flat timing of $top, mode $mode, corner $corner"
puts $out "top netlist $::env(FLAT_TOP_NETLIST), parasitics $::env(FLAT_TOP_SPEF)"
puts $out "bank netlist $::env(FLAT_BANK_NETLIST), parasitics $::env(FLAT_BANK_SPEF), read for [join $banks {, }]"
puts $out ""

# Annotation. Open outputs (spare gates, unused memory and flop outputs) and unused input bits
# drive no wire and have no parasitics, so only drivers with a load count.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp -line {^Found (\d+) unannotated drivers} $text -> count]
    || ![regexp -line {^Found (\d+) partially unannotated drivers} $text -> partial]} {
    lappend faults "no line for the annotation in the report"
} else {
    set loaded {}
    foreach line [split [lindex [split [string map {"\nFound " \x01} $text] \x01] 0] \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $driver]
        if {![llength $driver]
            || ([llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1)} {
            lappend loaded $name
        }
    }
    puts $out "Found $count unannotated drivers, [llength $loaded] of them with a load, and $partial partially unannotated drivers"
    puts $out [join [lrange $loaded 0 19] \n]
    puts $out ""
    figure unannotated_drivers $count
    figure unannotated_loaded_drivers [llength $loaded]
    figure partially_annotated_drivers $partial
    if {[llength $loaded] || $partial} {
        lappend faults "[llength $loaded] loaded drivers without parasitics and $partial with part of them, such as [lindex $loaded 0]"
    }
}

# Worst and total negative slack
foreach {side check} {max setup min hold} {
    with_output_to_variable text {
        report_worst_slack -$side -digits 4
        report_tns -$side -digits 4
    }
    puts $out $text
    set worst [figure ${check}_wns_ns 0 $text "^worst slack $side (\\S+)"]
    figure ${check}_tns_ns 0 $text "^tns $side (\\S+)"
    set margin [expr {$check eq "setup" ? $setup_margin : $hold_margin}]
    if {$worst ne "" && $worst < $margin} {
        lappend faults [format "%s slack %.4f ns, under %.4f" $check $worst $margin]
    }
}

# Registers of each level on clk and their clock arrival, midway between early and late. The
# spare flops have their clock tied off and are no sinks.
set top_registers {}
set bank_registers {}
set latency {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell ref_name] in $memories} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        lappend faults "no clock arrival at [get_full_name $pin]"
        continue
    }
    set path [get_full_name $cell]
    dict set latency $path [expr {($early + $late) / 2 / $scale}]
    if {[string first / $path] < 0} {
        lappend top_registers $cell
    } else {
        lappend bank_registers $cell
    }
}
if {![llength $top_registers] || ![llength $bank_registers]} {
    lappend faults "no clocked register at one of the levels"
}

# Paths between the levels. The two registers of each path give the skew between the trees.
set pairs {}
foreach {from to label} [list $top_registers $bank_registers top_to_banks $bank_registers $top_registers banks_to_top] {
    foreach {side check} {max setup min hold} {
        with_output_to_variable text {
            report_checks -path_delay $side -from $from -to $to -format full_clock -digits 4
        }
        puts $out "Worst $check path, $label"
        puts $out $text
        figure ${check}_slack_${label}_ns 0 $text {^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)}
        foreach end [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
            if {[get_name [get_property $end startpoint_clock]] ne "clk" || [get_name [get_property $end endpoint_clock]] ne "clk"} continue
            set launch [get_full_name [get_property [get_property $end startpoint] instance]]
            set capture [get_full_name [get_property [get_property $end endpoint] instance]]
            if {[dict exists $latency $launch] && [dict exists $latency $capture]} {
                lappend pairs [list $launch $capture]
            }
        }
    }
}

# Clock insertion delay and skew at the bank boundary
set pairs [lsort -unique $pairs]
set top_times {}
set bank_times {}
set worst 0.0
set worst_pair ""
foreach pair $pairs {
    lassign $pair launch capture
    set skew [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
    if {abs($skew) >= abs($worst)} {
        set worst $skew
        set worst_pair "$launch to $capture"
    }
    foreach register $pair {
        if {[string first / $register] < 0} {
            dict set top_times $register [dict get $latency $register]
        } else {
            dict set bank_times $register [dict get $latency $register]
        }
    }
}
if {![llength $pairs]} {
    lappend faults "no path on clk between the levels"
} else {
    puts $out "Clock clk on the [llength $pairs] register pairs between the levels (ns, midway between early and late)"
    puts $out [format "%-26s %7s %8s %8s" registers count min max]
    set top_times [dict values $top_times]
    set bank_times [dict values $bank_times]
    foreach {label times} [list "top, at the banks" $top_times "banks, at their ports" $bank_times] {
        puts $out [format "%-26s %7d %8.4f %8.4f" $label [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    puts $out [format "worst skew %.4f ns, %s (capture less launch)" $worst $worst_pair]
    puts $out ""
    figure clk_latency_top_min_ns [tcl::mathfunc::min {*}$top_times]
    figure clk_latency_top_max_ns [tcl::mathfunc::max {*}$top_times]
    figure clk_latency_banks_min_ns [tcl::mathfunc::min {*}$bank_times]
    figure clk_latency_banks_max_ns [tcl::mathfunc::max {*}$bank_times]
    figure clk_boundary_skew_ns [expr {abs($worst)}]
    figure clk_boundary_skew_limit_ns $boundary_skew_limit
    if {abs($worst) > $boundary_skew_limit} {
        lappend faults [format "clock skew %.4f ns between the levels, %s, over %.3f ns" $worst $worst_pair $boundary_skew_limit]
    }
}

# Worst paths and endpoints
foreach side {max min} {
    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 20 -format end -digits 4
        report_checks -path_delay $side -group_path_count 3 -format full_clock -fields {slew cap fanout} -digits 4
    }
    puts $out $text
}
close $out

set file [open $figures w]
puts $file [join $results \n]
foreach fault $faults {
    puts $file "$mode $corner FAIL $fault"
}
close $file
puts [join $results \n]
if {[llength $faults]} {
    foreach fault $faults {
        puts "flat timing: FAIL $mode $corner: $fault"
    }
    exit 1
}
puts "flat timing: PASS $mode $corner"
