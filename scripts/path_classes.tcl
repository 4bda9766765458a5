# Setup or hold paths of one level, or of both levels flat, grouped by the part of the design they cross

set platform $::env(PLATFORM_DIR)
set level $::env(PATHS_LEVEL)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set side $::env(PATHS_SIDE)
set report $::env(PATHS_REPORT)

set inputs {PATHS_SDC PATHS_BANK_NETLIST PATHS_BANK_SPEF}
if {$level eq "flat"} {
    lappend inputs PATHS_TOP_NETLIST PATHS_TOP_SPEF
}
foreach name $inputs {
    if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        puts "path classes: FAIL: no input file for $name"
        exit 1
    }
}
if {$level ni {bank flat} || $mode ni {func shift} || $corner ni {SS TT FF} || $side ni {max min}} {
    puts "path classes: FAIL: no level $level, mode $mode, corner $corner or side $side"
    exit 1
}

# Levels and memories as the netlists name them: each netlist's module, and the memory masters
# that the bank instantiates
source [file dirname [info script]]/netlist.tcl
lassign [read_netlist $::env(PATHS_BANK_NETLIST)] bank memories
set top ""
if {$level eq "flat"} {
    lassign [read_netlist $::env(PATHS_TOP_NETLIST)] top
}
if {$bank eq "" || ![llength $memories] || ($level eq "flat" && $top eq "")} {
    puts "path classes: FAIL: no bank module, bank memory or top module in the netlists"
    exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}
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

# Design and parasitics
if {$level eq "flat"} {
    read_verilog $::env(PATHS_TOP_NETLIST)
    read_verilog $::env(PATHS_BANK_NETLIST)
    link_design -hier $top
    read_spef $::env(PATHS_TOP_SPEF)
    for {set index 0} {$index < 8} {incr index} {
        read_spef -path u_bank_$index $::env(PATHS_BANK_SPEF)
    }
} else {
    read_verilog $::env(PATHS_BANK_NETLIST)
    link_design $bank
    read_spef $::env(PATHS_BANK_SPEF)
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(PATHS_SDC)
# The memories have a typical view only. Sign-off derates them by 10%; a larger late derate
# shows how much slower they could be before a class fails.
set memory_derate [expr {[info exists ::env(PATHS_MEMORY_DERATE)] ? $::env(PATHS_MEMORY_DERATE) : 1.10}]
foreach memory $memories {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
    set_timing_derate -late -cell_delay $memory_derate [get_lib_cells */$memory]
}

# Classes, first match wins. A pattern is matched against "start > end", each the cell name
# or the port, with any bank instance as "bank/" and the start and end cells' masters after "|".
set classes {
    "clock-gate enables"          {\|\S* ICG}
    "bank ports"                  {(^port:|> port:)}
    "scan ports"                  {(^top:scan_|> top:scan_)}
    "spine, top to bank"          {^top:.* > bank/}
    "spine, bank to top"          {^bank/.* > top:}
    "record merge, memories to row" {^bank/[^>]*u_(data|tag)_ram[^>]* > }
    "flowlet memory to decision"  {^bank/[^>]*u_flowlet_ram[^>]* > }
    "issue logic to memory pins"  {> bank/[^|]*u_(data|tag|flowlet)_ram}
    "scorers' multipliers"        {(^bank/g_scorer|> bank/g_scorer)}
    "minimum tree and path choice" {(^bank/u_min_tree|> bank/u_min_tree)}
    "record update and write register" {(> bank/(u_|w_|row_pending|tag_pending|flowlet_pending)|^bank/u_)}
    "flowlet decision"            {(^bank/[^>]*flowlet|> bank/[^>]*flowlet)}
    "bank queues and issue"       {(^bank/u_(lkp|ack)_queue|^bank/u_issue|> bank/u_(lkp|ack)_queue|> bank/u_issue)}
    "row and tag registers"       {> bank/(row|u_tag_words|m_)}
    "bank, other"                 {^bank/.* > bank/}
    "egress and response"         {(^top:(u_egress|rsp_)|> top:(u_egress|rsp_))}
    "register port and crossing"  {(^top:(u_reg|reg_)|> top:(u_reg|reg_)|u_config)}
    "ingress"                     {(^top:(u_ack_ingress|u_lkp_ingress|ack_|lkp_)|> top:(u_ack_ingress|u_lkp_ingress|ack_|lkp_))}
    "dispatch"                    {(^top:u_dispatch|> top:u_dispatch)}
    "top, other"                  {^top:}
}

# Ends of a path as the classes see them
proc path_end {pin} {
    set name [get_full_name $pin]
    set master ""
    if {[get_property $pin is_port]} {
        if {$::level eq "bank"} {
            return [list "port:$name" ""]
        }
        set cell $name
    } else {
        set instance [get_property $pin instance]
        set cell [get_full_name $instance]
        set master [get_property $instance ref_name]
    }
    if {[regexp {^u_bank_\d+/(.*)$} $cell -> inner]} {
        set cell "bank/$inner"
    } elseif {$::level eq "bank"} {
        set cell "bank/$cell"
    } else {
        set cell "top:$cell"
    }
    return [list $cell $master]
}

# Every endpoint within this slack (ns) is classed, so that a class that meets shows its margin.
set slack_max [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 0.1}]
set scale [sta::time_sta_ui 1e-9]
set paths [find_timing_paths -path_delay $side -slack_max [expr {$slack_max * $scale}] \
    -group_path_count 1000000 -endpoint_path_count 1]
set totals {}
set worst_ends {}
foreach path $paths {
    set slack [expr {[get_property $path slack] / $scale}]
    lassign [path_end [get_property $path startpoint]] start start_master
    lassign [path_end [get_property $path endpoint]] end end_master
    set key "$start > $end |$start_master $end_master"
    set class unclassified
    foreach {name pattern} $classes {
        if {[regexp $pattern $key]} {
            set class $name
            break
        }
    }
    if {![dict exists $totals $class]} {
        dict set totals $class [list 0 0.0 0.0 ""]
    }
    lassign [dict get $totals $class] count tns worst example
    if {$slack < 0} {
        incr count
        set tns [expr {$tns + $slack}]
    }
    if {$slack < $worst || $example eq ""} {
        set worst $slack
        set example "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        dict set worst_ends $class [list [get_property $path startpoint] [get_property $path endpoint]]
    }
    dict set totals $class [list $count $tns $worst $example]
}

set out [open $report w]
puts $out "# path classes: $level $mode $corner $side, sdc $::env(PATHS_SDC), memory late derate $memory_derate"
puts $out "# bank $::env(PATHS_BANK_NETLIST) $::env(PATHS_BANK_SPEF)"
if {$level eq "flat"} {
    puts $out "# top $::env(PATHS_TOP_NETLIST) $::env(PATHS_TOP_SPEF)"
}
with_output_to_variable text {
    report_worst_slack -$side -digits 4
    report_tns -$side -digits 4
}
puts $out [string trim $text]
puts $out "# endpoints within $slack_max ns, of which those under 0 are counted and summed"
puts $out [format "%-36s %8s %10s %10s  %s" class failing "worst ns" "tns ns" "worst path"]
foreach class [lsort [dict keys $totals]] {
    lassign [dict get $totals $class] count tns worst example
    puts $out [format "%-36s %8d %10.4f %10.4f  %s" $class $count $worst $tns $example]
}

# The worst path of each class in full
foreach class [lsort [dict keys $worst_ends]] {
    lassign [dict get $worst_ends $class] from to
    with_output_to_variable text {
        report_checks -path_delay $side -from $from -to $to -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
    puts $out "\nWorst path, $class"
    puts $out $text
}
close $out
puts [exec sed -n {1,/^Worst path/p} $report]
